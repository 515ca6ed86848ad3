#!/usr/bin/env python3
"""Runs of the top's testbench beyond sign-off's bench list: each must end with BENCH PASS and exit 0. A crash,
a time-out, a missing verdict, a bench error or a result mismatch fails the run."""

import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rate_checks import run_test, write_files  # noqa: E402

TESTS = ["first_layers"]


def judge(text, code):
    """Verdict of one run: (state PASS or FAIL, message)."""
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    errors = [match.group(1) for match in (re.search(r"\] ERROR (.*)$", line) for line in lines) if match]
    if errors:
        kind = "result mismatch" if any("mismatch" in error or "unexpected egress" in error for error in errors) \
            else "bench error"
        return "FAIL", f"{kind}: {errors[0]} ({len(errors)} errors in the log)"
    if not verdicts:
        return "FAIL", f"crashed: exit {code} without a bench verdict"
    if not verdicts[-1].startswith("BENCH PASS"):
        return "FAIL", f"the bench ended '{verdicts[-1]}' with exit {code}"
    if code != 0:
        return "FAIL", f"BENCH PASS, but exit {code}"
    return "PASS", "BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/dwe_top.json")
    parser.add_argument("--files", help="file list to write, read by the run command")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file taken in place of another")
    parser.add_argument("--run", required=True, help="command of one run; {plusargs} and {test} are filled in")
    parser.add_argument("--work", required=True, help="folder of the logs")
    parser.add_argument("--tests", default=" ".join(TESTS))
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--periods", default="", help="core clock periods in ns, each run at each; default the design's")
    args = parser.parse_args()
    tests = args.tests.split()
    name = "bench checks"

    if not tests:
        print(f"{name}: FAIL (no tests)")
        return 1
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        periods = args.periods.split() or [str(design["clocks"][0]["period_ns"])]
        for period in periods:
            float(period)
        if args.files:
            replacements = dict(item.split("=", 1) for item in args.replace)
            write_files(args.design, design["bench"]["files"], replacements, args.files)
        os.makedirs(args.work, exist_ok=True)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1

    runs = [(test, period) for test in tests for period in periods]

    def one(run):
        test, period = run
        command = args.run.replace("{plusargs}", f"+test={test} +period_ns={period}").replace("{test}", test)
        log = os.path.join(args.work, f"{test}.log" if len(periods) == 1 else f"{test}_{period}ns.log")
        code, note = run_test(command, log, args.timeout)
        if code is None:
            return "FAIL", note, log
        with open(log, errors="replace") as handle:
            text = handle.read()
        state, message = judge(text, code)
        return state, message, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(one, runs))

    failed = []
    for (test, period), (state, message, log) in zip(runs, results):
        print(f"{test} at {period} ns: {state} {message} (log {log})")
        if state != "PASS":
            failed.append(f"{test}@{period}")
    if failed:
        print(f"{name}: FAIL ({len(failed)} of {len(runs)}: {' '.join(failed)})")
        return 1
    print(f"{name}: PASS ({len(runs)} of {len(runs)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
