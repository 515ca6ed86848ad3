#!/usr/bin/env python3
"""Steady rate of the top's testbench on a grid of layers (+test=rate_layer), as a table of figures
against each layer's peak. A figure, not a check: a run that breaks or prints no figure fails the table."""

import argparse
import concurrent.futures
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rate_checks import run_test, write_files  # noqa: E402

# K, B and strip width S; each layer is two strips wide and 24 rows high, G = 1
LAYERS = [(k, b) for k in (3, 8, 9, 16, 17, 24, 25, 31) for b in (1, 2, 3, 4)]


def ring_rows(klen, band):
    return 4 * -(-(2 * band + klen - 1) // 4)


def strip_width(klen, band):
    width = min(1024 // ring_rows(klen, band), 64)
    return width - width % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/dwe_top.json")
    parser.add_argument("--files", required=True)
    parser.add_argument("--run", required=True, help="command of one run; {plusargs} is filled in")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", default="0.703")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    write_files(args.design, design["bench"]["files"], {}, args.files)
    os.makedirs(args.work, exist_ok=True)

    def one(layer):
        klen, band = layer
        strip = strip_width(klen, band)
        plusargs = (f"+test=rate_layer +width={2 * strip} +height=24 +klen={klen} +band={band} "
                    f"+strip={strip} +period_ns={args.period}")
        log = os.path.join(args.work, f"k{klen}_b{band}.log")
        code, note = run_test(args.run.replace("{plusargs}", plusargs), log, args.timeout)
        if code is None:
            return strip, None, note
        with open(log, errors="replace") as handle:
            text = handle.read()
        if re.search(r"\] ERROR (?!rate_layer: rate )", text) or "BENCH" not in text:
            return strip, None, f"bench error (log {log})"
        figure = re.search(r"^FIGURE rate_layer_pixels_per_cycle (\S+)$", text, re.M)
        if not figure:
            return strip, None, f"no figure (log {log})"
        return strip, float(figure.group(1)), ""

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(one, LAYERS))

    broken = 0
    print(f"steady rate at {args.period} ns, W = 2S, H = 24, G = 1")
    print(f"{'K':>3} {'B':>3} {'S':>4} {'figure':>8} {'peak':>6} {'share':>7}")
    for (klen, band), (strip, figure, note) in zip(LAYERS, results):
        peak = 16.0 / -(-klen // 8)
        if figure is None:
            broken += 1
            print(f"{klen:>3} {band:>3} {strip:>4}  FAIL {note}")
        else:
            print(f"{klen:>3} {band:>3} {strip:>4} {figure:8.3f} {peak:6.2f} {100 * figure / peak:6.1f}%")
    if broken:
        print(f"rate table: FAIL ({broken} of {len(LAYERS)} runs gave no figure)")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
