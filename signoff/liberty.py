"""Groups and attributes of a Liberty file, read as a tree."""

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attributes.get(key, default)


def _unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def read(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text)
              if not token.startswith("/*") and not token.startswith("//") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    words = []
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError(f"{path}: unbalanced '}}' at token {position}")
            stack.pop()
            words = []
            position += 1
        elif token == "(":
            # a group header, a complex attribute or a statement such as define_cell_area
            close = tokens.index(")", position)
            args = [_unquote(item) for item in tokens[position + 1:close] if item not in (",", "\n")]
            key = " ".join(words)
            position = close + 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                group = Group(key, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(key, args)
                if position < count and tokens[position] in (";", "\n"):
                    position += 1
            words = []
        elif token == ":":
            # a value ends at its ';' or, where that is missing, at the end of its line
            end = position + 1
            value = []
            while end < count and tokens[end] not in (";", "}", "\n"):
                if tokens[end] == "{":
                    raise ValueError(f"{path}: '{{' in the value of {' '.join(words)}")
                value.append(tokens[end])
                end += 1
            stack[-1].attributes[" ".join(words)] = _unquote(" ".join(value))
            position = end + 1 if end < count and tokens[end] in (";", "\n") else end
            words = []
        elif token == "\n":
            position += 1
        elif token == ";":
            words = []
            position += 1
        else:
            words.append(token)
            position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def cells(library):
    return {cell.name(): cell for cell in library.children("cell")}


def pins(cell):
    """Every pin of a cell by name, bus members included, with its group."""
    found = {}
    for pin in cell.children("pin"):
        for name in pin.args:
            found[name] = pin
    for bus in cell.children("bus"):
        found[bus.name()] = bus
        for pin in bus.children("pin"):
            found[pin.name()] = pin
    return found


def directions(library):
    """Pin directions of every cell, with bus pins under the bus name."""
    table = {}
    for name, cell in cells(library).items():
        table[name] = {}
        for pin_name, pin in pins(cell).items():
            base = pin_name.split("[")[0]
            direction = pin.get("direction")
            if direction is None:
                continue
            table[name][base] = direction
    return table


def when_holds(expression, values):
    """Evaluates a Liberty 'when' string (!, &, |, ^, parentheses, juxtaposition as and)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[!&|^()*+']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced 'when': {expression}")
        elif token in ("1", "0"):
            value = token == "1"
        elif re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise ValueError(f"'when' names {token}, which has no value: {expression}")
            value = bool(values[token])
        else:
            raise ValueError(f"unexpected '{token}' in 'when': {expression}")
        while peek() == "'":
            take()
            value = not value
        return value

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("|", "+", ")", "^"):
            if peek() in ("&", "*"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = value != conjunction()
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing text in 'when': {expression}")
    return result
