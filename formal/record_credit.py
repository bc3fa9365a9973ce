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
    print(f"record credit: FAIL at wait limit {limit}, {text}")
    sys.exit(1)


def run_sby(task):
    directory = work / task
    log = work / (task + ".log")
    start = time.monotonic()
    with log.open("w") as out:
        try:
            status = subprocess.run(["sby", "-f", "-d", str(directory), "formal/record_credit.sby", task],
                                    stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
        except OSError as error:
            fail(f"sby did not start: {error}")
    seconds = time.monotonic() - start
    text = log.read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if status == 0 and done == [("PASS", "0")]:
        return text, seconds
    failed = re.search(r"failed assertion record_credit\.(\w+) at \S+ step (\d+)", text)
    trace = directory / "engine_0" / "trace.vcd"
    if status == 2 and done == [("FAIL", "2")] and failed and trace.exists():
        fail(f"{task}: {failed.group(1)} fails in step {failed.group(2)}, trace {trace} ({seconds:.0f} s)")
    result = done[-1][0] if done else "no result"
    fail(f"{task}: sby {result} with exit status {status}, see {log} ({seconds:.0f} s)")


if not 1 <= limit <= 200:
    fail("the limit must lie from 1 to 200")

# the chip's template length is the default of atrium_core
match = re.search(r"parameter int TEMPLATE_LENGTH = (\d+)", Path("rtl/atrium_core.sv").read_text())
if not match:
    fail("no TEMPLATE_LENGTH default in atrium_core")
length = match.group(1)

work.mkdir(parents=True, exist_ok=True)
environment = dict(os.environ, WAIT_LIMIT=str(limit), TEMPLATE_LENGTH=length)

# sequencing facts, the credit rule that assumes them, and a reachable take
text, facts_seconds = run_sby("facts")
if "summary: engine_0 (abc pdr) returned PASS" not in text:
    fail(f"facts: no pass from abc pdr in {work / 'facts.log'}")

text, credit_seconds = run_sby("credit")
if "summary: successful proof by k-induction." not in text:
    fail(f"credit: no k-induction proof in {work / 'credit.log'}")

text, reach_seconds = run_sby("reach")
reached = re.search(r"reached cover statement record_credit\.record_taken at \S+ step (\d+)", text)
if not reached:
    fail(f"reach: no take reached in {work / 'reach.log'}")

print(f"record credit: proved at wait limit {limit}, template length {length}: facts by abc pdr "
      f"({facts_seconds:.0f} s), credit rule by k-induction, smtbmc z3 ({credit_seconds:.0f} s), "
      f"a take reached in step {reached.group(1)} ({reach_seconds:.0f} s)")
