"""A flat gate netlist: its instances, their pin nets, and the drivers of nets."""

import re

STATEMENT_KEYWORDS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)


def _name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def _statements(text):
    """Statements of the single module, split at semicolons outside escaped names."""
    start = 0
    for match in re.finditer(r"\\\S+|;", text):
        if match.group(0) == ";":
            yield text[start:match.start()].strip()
            start = match.end()
    rest = text[start:].strip()
    if rest:
        yield rest


class Netlist:
    def __init__(self, path):
        self.path = path
        self.instances = {}
        self.ports = {}
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\b", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules where one flat module is expected")
        body = text[text.index("module"):]
        header_end = body.index(";")
        body = body[header_end + 1:]
        if "endmodule" not in body:
            raise ValueError(f"{path}: no endmodule")
        body = body[:body.rindex("endmodule")]
        for statement in _statements(body):
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in STATEMENT_KEYWORDS:
                if word in ("input", "output", "inout"):
                    for port in re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1]).split(","):
                        self.ports[_name(port)] = word
                continue
            if word == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, connections = match.group(1), _name(match.group(2)), match.group(3)
            pins = {}
            consumed = 0
            for pin in PIN.finditer(connections):
                consumed += len(pin.group(0))
                expression = pin.group(2).strip()
                if expression.startswith("{"):
                    if not expression.endswith("}"):
                        raise ValueError(f"{path}: {name}.{pin.group(1)}: unparsed bus {expression[:60]}")
                    nets = [_name(part) for part in expression[1:-1].split(",")]
                else:
                    nets = [_name(expression)] if expression else []
                pins[pin.group(1)] = nets
            leftover = re.sub(r"[\s,]", "", PIN.sub("", connections))
            if leftover:
                raise ValueError(f"{path}: {name}: unparsed connections {leftover[:80]}")
            if name in self.instances:
                raise ValueError(f"{path}: instance {name} twice")
            self.instances[name] = (cell, pins)

    def drivers(self, directions):
        """The driving instance and pin of each net, from the cells' output pins."""
        driven = {}
        for name, (cell, pins) in self.instances.items():
            # cells without Liberty (pad ring corners and fillers) drive nothing
            for pin, nets in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    for net in nets:
                        driven[net] = (name, pin)
        return driven

    def loads(self, directions):
        """Instance input pins on each net."""
        loaded = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if directions.get(cell, {}).get(pin) == "input":
                    for net in nets:
                        loaded.setdefault(net, []).append((name, pin))
        return loaded


def trace_clock(netlist, driven, functions, instance, pin="CLK"):
    """Follows a clock pin back through buffers and inverters.

    Returns (stages, inverted, source, source_pin): the buffers and inverters
    passed, whether an odd number of them invert, and the instance and pin
    where the trace stopped (a clock gate, a multiplexer, a pad or a port,
    with source None for a port)."""
    nets = netlist.instances[instance][1].get(pin)
    if not nets or len(nets) != 1:
        raise ValueError(f"{instance}.{pin} has no single net")
    net = nets[0]
    stages = []
    inverted = False
    while True:
        if net not in driven:
            return stages, inverted, None, net
        source, source_pin = driven[net]
        cell = netlist.instances[source][0]
        function = functions.get(cell, {}).get(source_pin)
        if function is None or len(stages) > 200:
            return stages, inverted, source, source_pin
        single = re.fullmatch(r"(!?)\(?(!?)([A-Za-z_][A-Za-z0-9_]*)\)?('?)", re.sub(r"\s", "", function))
        if not single:
            return stages, inverted, source, source_pin
        if (len(single.group(1)) + len(single.group(2)) + len(single.group(4))) % 2:
            inverted = not inverted
        stages.append(source)
        input_nets = netlist.instances[source][1].get(single.group(3))
        if not input_nets or len(input_nets) != 1:
            raise ValueError(f"{source}.{single.group(3)} has no single net")
        net = input_nets[0]


def functions(library_cells):
    """Output pin functions of every cell, by cell and pin."""
    from liberty import pins
    table = {}
    for name, cell in library_cells.items():
        table[name] = {}
        for pin_name, pin in pins(cell).items():
            if pin.get("direction") == "output" and pin.get("function"):
                table[name][pin_name] = pin.get("function")
    return table
