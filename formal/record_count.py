#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--wait-limit", type=int, required=True)
parser.add_argument("--work", required=True)
args = parser.parse_args()
limit = args.wait_limit
work = Path(args.work)


def fail(text):
    print(f"record count: FAIL at wait limit {limit}, {text}")
    sys.exit(1)


def last_value(vcd, scope_name, name):
    scopes = []
    code = None
    value = None
    for line in vcd.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var" and fields[4] == name and scopes and scopes[-1] == scope_name:
            code = fields[3]
        elif code and fields[0].startswith("b") and len(fields) == 2 and fields[1] == code:
            value = int(fields[0][1:], 2)
    return value


if not 1 <= limit <= 200:
    fail("the limit must lie from 1 to 200")

# the chip's template length is the default of atrium_core
match = re.search(r"parameter int TEMPLATE_LENGTH = (\d+)", Path("rtl/atrium_core.sv").read_text())
if not match:
    fail("no TEMPLATE_LENGTH default in atrium_core")
length = match.group(1)

work.parent.mkdir(parents=True, exist_ok=True)
log = work.parent / (work.name + ".log")
environment = dict(os.environ, WAIT_LIMIT=str(limit), TEMPLATE_LENGTH=length)
start = time.monotonic()
with log.open("w") as out:
    try:
        status = subprocess.run(["sby", "-f", "-d", str(work), "formal/record_count.sby"],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    except OSError as error:
        fail(f"sby did not start: {error}")
seconds = time.monotonic() - start
text = log.read_text()
done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)

if status == 0 and done == [("PASS", "0")] and "summary: engine_0 (abc pdr) returned PASS" in text:
    print(f"record count: proved at wait limit {limit} by abc pdr, template length {length} ({seconds:.0f} s)")
    sys.exit(0)

failed = re.search(r"failed assertion record_count\.count_held at \S+ step (\d+)", text)
trace = work / "engine_0" / "trace.vcd"
if status == 2 and done == [("FAIL", "2")] and failed and trace.exists():
    count = last_value(trace, "u_engine", "in_engine")
    if count is None:
        fail(f"the count is missing from {trace} ({seconds:.0f} s)")
    fail(f"count of {count} in step {failed.group(1)}, trace {trace} ({seconds:.0f} s)")

result = done[-1][0] if done else "no result"
fail(f"sby {result} with exit status {status}, see {log} ({seconds:.0f} s)")
