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
started = time.monotonic()

INDUCTION_DEPTH = 6
TRACE_DEPTH = 12


def elapsed():
    return f"{time.monotonic() - started:.0f} s"


def fail(text):
    print(f"record wait: FAIL at wait limit {limit}, {text}")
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


def run_sby(task, depth, settings):
    directory = work / task
    log = work / (task + ".log")
    environment = dict(os.environ, WAIT_LIMIT=str(limit), DEPTH=str(depth), **settings)
    with log.open("w") as out:
        try:
            status = subprocess.run(["sby", "-f", "-d", str(directory), "formal/record_wait.sby", task],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
        except OSError as error:
            fail(f"sby did not start: {error}")
    text = log.read_text()
    return status, re.findall(r"DONE \((\w+), rc=(\d+)\)", text), text, directory, log


if not 1 <= limit <= 200:
    fail("the limit must lie from 1 to 200")
work.mkdir(parents=True, exist_ok=True)

# induction at the limit; it closes only with the bound at the least limit as a lemma
status, done, text, directory, log = run_sby("induction", INDUCTION_DEPTH, {})
if (status == 0 and done == [("PASS", "0")] and "summary: successful proof by k-induction." in text
        and "engine_0 (smtbmc z3) returned pass for induction" in text):
    print(f"record wait: proved at wait limit {limit} by k-induction, depth {INDUCTION_DEPTH}, smtbmc z3 ({elapsed()})")
    sys.exit(0)
if not (status == 4 and done == [("UNKNOWN", "4")]) and not (status == 2 and done == [("FAIL", "2")]):
    result = done[-1][0] if done else "no result"
    fail(f"induction: sby {result} with exit status {status}, see {log} ({elapsed()})")

# an unproved bound is searched for a trace, with the builder's no-overwrite rule so that it is legal
status, done, text, directory, log = run_sby("bounded", TRACE_DEPTH, {"NO_OVERWRITE": "1"})
trace = directory / "engine_0" / "trace.vcd"
if status == 0 and done == [("PASS", "0")]:
    fail(f"induction fails and no trace within {TRACE_DEPTH} steps, see {work / 'induction.log'} ({elapsed()})")
failed = re.search(r"failed assertion record_wait\.\\(\w+)\[(\d)\]\.(\w+) at \S+ step (\d+)", text)
if status == 2 and done == [("FAIL", "2")] and failed and trace.exists():
    group, channel, name, step = failed.groups()
    if name != "wait_held":
        fail(f"lemma {name} of channel {channel} fails in step {step}, trace {trace} ({elapsed()})")
    waited = last_value(trace, "record_wait", "waited")
    if waited is None:
        fail(f"the wait is missing from {trace} ({elapsed()})")
    cycles = (waited >> (8 * int(channel))) & 0xFF
    fail(f"channel {channel} not taken after {cycles} cycles in step {step}, trace {trace} ({elapsed()})")

result = done[-1][0] if done else "no result"
fail(f"bounded: sby {result} with exit status {status}, see {log} ({elapsed()})")
