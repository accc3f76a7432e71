#!/usr/bin/env python3
"""Judge one run of the extra bench with the clock gate rules.

Without --gate the run must pass: exit status 0, BENCH PASS, no error, and a
summary with gates watched and edges checked. With --gate it must fail on
the gate rules, and every gate they name must match the pattern.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("status", type=int, help="the simulator's exit status")
parser.add_argument("--gate", help="pattern of the gate path that must be reported")
args = parser.parse_args()

try:
    text = open(args.log, errors="replace").read()
except OSError as error:
    print(f"FAIL  {args.log}: {error}")
    sys.exit(1)
lines = text.splitlines()
errors = [line for line in lines if re.match(r"\s*(\[\d+\] )?(ERROR|%Error|%Fatal)", line) or "Assertion failed" in line]
summary = re.search(r"^gate rules: (\d+) gates watched, (\d+) opened, (\d+) gate edges checked", text, re.M)
named = re.findall(r"gate rules: (\S+) (?:opens|stays shut|opened|failed|never checked|watched|:)", text)

if args.gate is None:
    problems = []
    if args.status != 0:
        problems.append(f"exit status {args.status}")
    if "BENCH PASS" not in lines or "BENCH FAIL" in text:
        problems.append("no BENCH PASS")
    if errors:
        problems.append(errors[0].strip()[:200])
    if not summary:
        problems.append("no gate rules summary")
    elif int(summary[1]) == 0 or int(summary[3]) == 0:
        problems.append(summary[0])
    if problems:
        print(f"FAIL  {args.log}: " + "; ".join(problems))
        sys.exit(1)
    print(f"PASS  {args.log}: {summary[0][len('gate rules: '):]}")
    sys.exit(0)

gate = re.compile(args.gate)
right = sorted({name for name in named if gate.search(name)})
wrong = sorted({name for name in named if not gate.search(name)})
if (args.status != 0 or errors) and right and not wrong:
    print(f"PASS  {args.log}: the gate rules report " + ", ".join(right))
    sys.exit(0)
reason = f"other gates reported: {', '.join(wrong)}" if wrong else "the gate is not reported"
print(f"FAIL  {args.log}: {reason}")
sys.exit(1)
