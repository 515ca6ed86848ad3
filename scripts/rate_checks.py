#!/usr/bin/env python3
"""Rate runs of the top's testbench: each must reach its goal on the steady part of its layer, or be listed
in signoff/pending unless --strict is given; a run that breaks, times out, prints no figure or mismatches fails
all the same."""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys

TESTS = ["rate_k8_b1", "rate_k31_b1", "rate_k17_b2", "rate_short", "rate_k4_b1", "rate_k9_b1", "rate_k5_b2",
         "rate_k7_b3", "rate_k3_b10"]


def pending_row(test):
    return "open:rate-" + test.removeprefix("rate_").replace("_", "-")


def pending_keys(path):
    keys = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def write_files(design, bench_files, replacements, path):
    with open(design) as handle:
        sources = json.load(handle)["files"]
    for original in replacements:
        if original not in sources:
            raise ValueError(f"{original} is not a source of {design}")
    sources = [replacements.get(source, source) for source in sources]
    models = sorted(glob.glob("tb/models/*.sv"))
    cells = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                          "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_*.v")))
    if not cells:
        raise ValueError("no ASAP7 sequential cell models under $FLOW_HOME")
    for source in sources + models + bench_files:
        if not os.path.isfile(source):
            raise ValueError(f"missing {source}")

    # the clock gate wrapper instantiates the kit's ICG cell
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        for source in sources + models + bench_files:
            handle.write(source + "\n")
        for cell in cells:
            handle.write(f"-v {cell}\n")


def run_test(command, log, timeout):
    """Run one test; returns (exit code or None, note)."""
    with open(log, "w") as handle:
        handle.write(command + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return None, f"cannot run: {error}"
        try:
            return process.wait(timeout=timeout), ""
        except subprocess.TimeoutExpired:
            # the simulator's own workers go with it
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, f"timed out after {timeout} s"


def judge(test, text, code, keys):
    """Verdict of one run: (state, message), state PASS, MISS or FAIL."""
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        return "FAIL", f"crashed: exit {code} without a bench verdict"

    # every bench error but the rate miss fails the run
    errors = [match.group(1) for match in (re.search(r"\] ERROR (.*)$", line) for line in lines) if match]
    miss = [error for error in errors if error.startswith(f"{test}: rate ") and "below the goal" in error]
    others = [error for error in errors if error not in miss]
    if others:
        kind = "result mismatch" if any("mismatch" in error or "unexpected egress" in error for error in others) \
            else "bench error"
        return "FAIL", f"{kind}: {others[0]}"

    figure_line = re.compile(rf"^FIGURE {re.escape(test)}_pixels_per_cycle (\S+)$")
    goal_line = re.compile(rf"^{re.escape(test)}: .* goal (\S+)$")
    figures = [match.group(1) for match in map(figure_line.match, lines) if match]
    goals = [match.group(1) for match in map(goal_line.match, lines) if match]
    if not figures:
        return "FAIL", f"no FIGURE {test}_pixels_per_cycle line"
    if not goals:
        return "FAIL", "no goal in the log"
    try:
        figure = float(figures[-1])
        goal = float(goals[-1])
    except ValueError:
        return "FAIL", f"cannot read figure '{figures[-1]}' or goal '{goals[-1]}'"
    shown = f"{figure:.3f} channel-pixels a cycle, goal {goal:.2f}"

    passed = verdicts[-1].startswith("BENCH PASS") and code == 0
    if figure >= goal:
        if passed and not miss:
            return "PASS", shown
        return "FAIL", f"{shown}, but the bench ended '{verdicts[-1]}' with exit {code}"
    if passed or not miss:
        return "FAIL", f"{shown}, but the bench reported no miss"
    if keys is None:
        return "FAIL", f"{shown}, below the goal, and a row in the pending list does not hold"
    row = pending_row(test)
    if row in keys:
        return "MISS", f"{shown}, row {row}"
    return "FAIL", f"{shown}, no row {row}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/dwe_top.json")
    parser.add_argument("--files", help="file list to write, read by the run command")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file taken in place of another")
    parser.add_argument("--run", required=True, help="command of one run; {plusargs} and {test} are filled in")
    parser.add_argument("--work", required=True, help="folder of the logs")
    parser.add_argument("--tests", default=" ".join(TESTS))
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--strict", action="store_true", help="a miss fails even with a row in the pending list")
    parser.add_argument("--timeout", type=int, default=120, help="seconds a run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--periods", default="", help="core clock periods in ns, each run at each; default the design's")
    args = parser.parse_args()
    tests = args.tests.split()
    name = "rate checks"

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
    keys = None if args.strict else pending_keys(args.pending)

    runs = [(test, period) for test in tests for period in periods]

    def one(run):
        test, period = run
        plusargs = f"+test={test} +period_ns={period}"
        command = args.run.replace("{plusargs}", plusargs).replace("{test}", test)
        log = os.path.join(args.work, f"{test}.log" if len(periods) == 1 else f"{test}_{period}ns.log")
        code, note = run_test(command, log, args.timeout)
        if code is None:
            return "FAIL", note, log
        with open(log, errors="replace") as handle:
            text = handle.read()
        state, message = judge(test, text, code, keys)
        return state, message, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = dict(zip(runs, pool.map(one, runs)))

    failed = []
    misses = []
    for test, period in runs:
        state, message, log = results[(test, period)]
        label = {"PASS": "PASS", "MISS": "listed miss", "FAIL": "FAIL"}[state]
        print(f"{test} at {period} ns: {label} {message} (log {log})")
        if state == "FAIL":
            failed.append(f"{test}@{period}")
        elif state == "MISS":
            misses.append(f"{test}@{period}")
    if failed:
        print(f"{name}: FAIL ({len(failed)} of {len(runs)}: {' '.join(failed)})")
        return 1
    extra = f", listed misses: {' '.join(misses)}" if misses else ""
    print(f"{name}: PASS ({len(runs) - len(misses)} of {len(runs)} reach their goal{extra})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
