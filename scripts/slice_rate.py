#!/usr/bin/env python3
"""Rate runs of the slice's testbench with an input word offered every cycle and the output always ready.
'check' holds each listed layer to 95% of the ideal between its first and last band, and fails on a miss, a
mismatch, a crash, a time-out or a missing figure; with --pending, a miss passes while that list holds the
row of its test and LANES. 'finish' holds each layer only to finishing with every word
right, its share given as a figure. 'sweep' prints figures only, over K, B and strip width."""

import argparse
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rate_checks import pending_keys, pending_row, run_test, write_files  # noqa: E402

GOAL = 0.95

# name: K, B, S, W, H, G
TESTS = {
    "slice_k3_b6": (3, 6, 4, 8, 24, 1),
    "slice_k3_b6_long": (3, 6, 4, 16, 48, 1),
    "slice_k3_b6_g2": (3, 6, 4, 8, 24, 2),
    "slice_k8_b1": (8, 1, 40, 80, 24, 1),
    "slice_k31_b1": (31, 1, 32, 64, 24, 1),
    "slice_k17_b2": (17, 2, 50, 100, 24, 1),
    "slice_short": (3, 6, 6, 24, 48, 1),
    "slice_k4_b1": (4, 1, 72, 144, 24, 1),
    "slice_k9_b1": (9, 1, 40, 80, 24, 1),
    "slice_k5_b2": (5, 2, 40, 80, 24, 1),
    "slice_k7_b3": (7, 3, 60, 120, 24, 1),
    "slice_k3_b10": (3, 10, 18, 36, 30, 1),
    # narrow strips
    "slice_k7_b1_s8": (7, 1, 8, 16, 24, 1),
    "slice_k6_b2_s8": (6, 2, 8, 16, 24, 1),
    "slice_k7_b2_s12": (7, 2, 12, 24, 24, 1),
    # one-row last bands, a group change and four-cycle bands, run at LANES 2
    "slice_k8_h3": (8, 1, 40, 80, 3, 1),
    "slice_k16_h3": (16, 1, 20, 40, 3, 1),
    "slice_k24_h3": (24, 1, 20, 40, 3, 1),
    "slice_k3_g2_s10": (3, 1, 10, 10, 3, 2),
    "slice_k3_s4": (3, 1, 4, 8, 24, 1),
    # two or three tall bands a strip, the last one short
    "slice_k3_b4_h9": (3, 4, 12, 24, 9, 1),
    "slice_k3_b6_h9": (3, 6, 12, 24, 9, 1),
    "slice_k3_b6_h13": (3, 6, 12, 24, 13, 1),
    "slice_k5_b6_h13": (5, 6, 20, 40, 13, 1),
}

# layers of 'finish', named k7_b1_s10_w9_h17_g1
LAYER_NAME = re.compile(r"^k(\d+)_b(\d+)_s(\d+)_w(\d+)_h(\d+)_g(\d+)$")

SWEEP_KLENS = "3 4 5 6 7 8 9 10 11 16 17 24 31"
SWEEP_BANDS = "1 2 3 4 6 10 16"
MAX_JOBS = 4


def ring_rows(klen, band):
    return 4 * -(-(2 * band + klen - 1) // 4)


def cost(klen):
    return -(-klen // 8)


def widest_strip(klen, band):
    width = min(1024 // ring_rows(klen, band), 256)
    return width - width % 2


def narrowest_strip(klen, band, floor=8):
    """Narrowest even strip from floor up whose inner rows need at most 90% of one word a cycle."""
    for strip in range(floor, widest_strip(klen, band) + 1, 2):
        if -(-(strip + klen - 1) // 2) <= 0.9 * strip * cost(klen):
            return strip
    return None


def sweep_strips(klen, band, steps):
    low = narrowest_strip(klen, band)
    high = widest_strip(klen, band)
    if low is None:
        return []
    if steps <= 1 or high == low:
        return [low]
    strips = []
    for step in range(steps):
        strip = low + (high - low) * step // (steps - 1)
        strip -= strip % 2
        if strip not in strips:
            strips.append(strip)
    return strips


def layer_plusargs(name, klen, band, strip, width, height, groups):
    return (f"+name={name} +klen={klen} +band={band} +strip={strip} +width={width} +height={height} "
            f"+groups={groups}")


def read_run(name, text, code):
    """(share or None, bench passed, miss reported, problem or '') of one run's log."""
    lines = text.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        return None, False, False, f"crashed: exit {code} without a bench verdict"

    errors = [match.group(1) for match in (re.search(r"\] ERROR (.*)$", line) for line in lines) if match]
    miss = [error for error in errors if error.startswith(f"{name}: rate ") and "below the goal" in error]
    others = [error for error in errors if error not in miss]
    if others:
        kind = "result mismatch" if any("mismatch" in error or "unexpected output" in error for error in others) \
            else "bench error"
        return None, False, bool(miss), f"{kind}: {others[0]}"

    figures = [match.group(1) for match in map(re.compile(rf"^FIGURE {re.escape(name)}_share (\S+)$").match, lines)
               if match]
    if not figures:
        return None, False, bool(miss), f"no FIGURE {name}_share line"
    try:
        share = float(figures[-1])
    except ValueError:
        return None, False, bool(miss), f"cannot read figure '{figures[-1]}'"
    passed = verdicts[-1].startswith("BENCH PASS") and code == 0
    return share, passed, bool(miss), ""


def slice_row(test, lanes):
    return pending_row(f"{test}_lanes{lanes}")


def judge(name, text, code, keys=None, row=""):
    """(state PASS, MISS or FAIL, message) of one check run; a miss passes only with row among keys."""
    share, passed, miss, problem = read_run(name, text, code)
    if problem:
        return "FAIL", problem
    shown = f"{100 * share:.1f}% of the ideal, goal {100 * GOAL:.0f}%"
    if share >= GOAL:
        if passed and not miss:
            return "PASS", shown
        return "FAIL", f"{shown}, but the bench failed with exit {code}"
    if passed or not miss:
        return "FAIL", f"{shown}, but the bench reported no miss"
    if keys is None:
        return "FAIL", f"{shown}, below the goal"
    if row in keys:
        return "MISS", f"{shown}, row {row}"
    return "FAIL", f"{shown}, below the goal, no row {row}"


def judge_finish(name, text, code):
    """(state PASS or FAIL, message) of one run that must only finish with every word right."""
    share, passed, miss, problem = read_run(name, text, code)
    if problem:
        return "FAIL", problem
    if miss or not passed:
        return "FAIL", f"the bench failed with exit {code}"
    return "PASS", f"every word right, {100 * share:.1f}% of the ideal"


def prepare(args):
    if args.files:
        replacements = dict(item.split("=", 1) for item in args.replace)
        write_files(args.design, args.bench_files.split(), replacements, args.files)
    os.makedirs(args.work, exist_ok=True)


def run_one(args, name, plusargs):
    command = args.run.replace("{plusargs}", plusargs).replace("{test}", name)
    log = os.path.join(args.work, f"{name}.log")
    code, note = run_test(command, log, args.timeout)
    if code is None:
        return None, note, log
    with open(log, errors="replace") as handle:
        return code, handle.read(), log


def check(args):
    tests = args.tests.split()
    unknown = [test for test in tests if test not in TESTS]
    if unknown or not tests:
        print(f"slice rate checks: FAIL (unknown tests: {' '.join(unknown)})" if unknown
              else "slice rate checks: FAIL (no tests)")
        return 1
    if args.pending and not os.path.isfile(args.pending):
        print(f"slice rate checks: FAIL (no pending list {args.pending})")
        return 1
    try:
        keys = pending_keys(args.pending) if args.pending else None
    except OSError as error:
        print(f"slice rate checks: FAIL (cannot read the pending list: {error})")
        return 1

    def one(test):
        code, text, log = run_one(args, test, layer_plusargs(test, *TESTS[test]))
        if code is None:
            return "FAIL", text, log
        state, message = judge(test, text, code, keys, slice_row(test, args.lanes))
        return state, message, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, tests))

    failed = []
    misses = []
    for test, (state, message, log) in zip(tests, results):
        klen, band, strip, width, height, groups = TESTS[test]
        label = {"PASS": "PASS", "MISS": "listed miss", "FAIL": "FAIL"}[state]
        print(f"{test} (K = {klen}, B = {band}, S = {strip}, W = {width}, H = {height}, G = {groups}): "
              f"{label} {message} (log {log})")
        if state == "FAIL":
            failed.append(test)
        elif state == "MISS":
            misses.append(test)
    if failed:
        print(f"slice rate checks: FAIL ({len(failed)} of {len(tests)}: {' '.join(failed)})")
        return 1
    extra = f", listed misses at LANES {args.lanes}: {' '.join(misses)}" if misses else ""
    print(f"slice rate checks: PASS ({len(tests) - len(misses)} of {len(tests)} reach their goal{extra})")
    return 0


def finish(args):
    tests = args.tests.split()
    layers = {test: LAYER_NAME.match(test) for test in tests}
    unknown = [test for test, match in layers.items() if not match]
    if unknown or not tests:
        print(f"slice finish checks: FAIL (not a layer name: {' '.join(unknown)})" if unknown
              else "slice finish checks: FAIL (no tests)")
        return 1

    def one(test):
        klen, band, strip, width, height, groups = map(int, layers[test].groups())
        plusargs = layer_plusargs(test, klen, band, strip, width, height, groups) + " +goal=0"
        code, text, log = run_one(args, test, plusargs)
        if code is None:
            return "FAIL", text, log
        state, message = judge_finish(test, text, code)
        return state, message, log

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, tests))

    failed = []
    for test, (state, message, log) in zip(tests, results):
        print(f"{test} at LANES {args.lanes}: {state} {message} (log {log})")
        if state != "PASS":
            failed.append(test)
    if failed:
        print(f"slice finish checks, LANES {args.lanes}: FAIL ({len(failed)} of {len(tests)}: {' '.join(failed)})")
        return 1
    print(f"slice finish checks, LANES {args.lanes}: PASS ({len(tests)} of {len(tests)} finish)")
    return 0


def sweep(args):
    klens = [int(word) for word in args.klens.split()]
    bands = [int(word) for word in args.bands.split()]
    grid = [(klen, band) for klen in klens for band in bands]
    runs = [(klen, band, strip) for klen, band in grid for strip in sweep_strips(klen, band, args.steps)]

    def one(run):
        klen, band, strip = run
        name = f"k{klen}_b{band}_s{strip}"
        height = 24 if band <= 8 else 3 * band
        code, text, log = run_one(args, name, layer_plusargs(name, klen, band, strip, 2 * strip, height, 1))
        if code is None:
            return None, f"{text} (log {log})"
        share, _, _, problem = read_run(name, text, code)
        return share, f"{problem} (log {log})" if problem else ""

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(one, runs)))

    broken = []
    lines = [f"share of the ideal at the slice, LANES {args.lanes}, W = 2S, H = 24 (3B where B > 8), G = 1",
             f"{'K':>3} {'B':>3}  {'low':>6} {'high':>6}  S: share"]
    for klen, band in grid:
        strips = sweep_strips(klen, band, args.steps)
        if not strips:
            lines.append(f"{klen:>3} {band:>3}  no strip of 8 or more that one word a cycle feeds")
            continue
        shares = []
        cells = []
        for strip in strips:
            share, note = results[(klen, band, strip)]
            if share is None:
                broken.append(f"K = {klen}, B = {band}, S = {strip}: {note}")
                cells.append(f"{strip}: FAIL")
            else:
                shares.append(share)
                cells.append(f"{strip}: {100 * share:.1f}%")
        low = f"{100 * min(shares):5.1f}%" if shares else "     -"
        high = f"{100 * max(shares):5.1f}%" if shares else "     -"
        lines.append(f"{klen:>3} {band:>3}  {low} {high}  {', '.join(cells)}")
    lines += [f"no figure: {note}" for note in broken]
    if broken:
        lines.append(f"slice rate sweep: FAIL ({len(broken)} of {len(runs)} runs gave no figure)")
    else:
        lines.append(f"slice rate sweep: {len(runs)} runs")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if broken else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["check", "finish", "sweep"])
    parser.add_argument("--design", default="designs/dwe_slice.json")
    parser.add_argument("--bench-files", default="tb/dwe_model_pkg.sv tb/slice_rate_tb.sv")
    parser.add_argument("--files", help="file list to write, read by the run command")
    parser.add_argument("--replace", action="append", default=[], help="RTL=COPY, a file taken in place of another")
    parser.add_argument("--run", required=True, help="command of one run; {plusargs} and {test} are filled in")
    parser.add_argument("--work", required=True, help="folder of the logs")
    parser.add_argument("--tests", default=" ".join(TESTS))
    parser.add_argument("--klens", default=SWEEP_KLENS)
    parser.add_argument("--bands", default=SWEEP_BANDS)
    parser.add_argument("--steps", type=int, default=3, help="strip widths a K and B, narrowest to widest")
    parser.add_argument("--lanes", default="4", help="LANES of the runs, for the table's heading and the verdicts")
    parser.add_argument("--table", help="file that the sweep's table is also written to")
    parser.add_argument("--pending", help="pending list whose open:rate- rows let a check's miss pass")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    args = parser.parse_args()
    name = {"check": "slice rate checks", "finish": "slice finish checks", "sweep": "slice rate sweep"}[args.mode]

    # each run is a simulator of its own, so the machine's share caps them
    if not 1 <= args.jobs <= MAX_JOBS:
        print(f"{name}: FAIL (--jobs {args.jobs}, allowed 1 to {MAX_JOBS})")
        return 1
    try:
        prepare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"{name}: FAIL (cannot run: {error})")
        return 1
    return {"check": check, "finish": finish, "sweep": sweep}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
