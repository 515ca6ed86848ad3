#!/usr/bin/env python3
"""Fail a level whose routed layout has router DRC markers or negative slack
that signoff/pending does not list."""
import argparse
import fnmatch
import pathlib
import sys


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def pending_keys(path):
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    wanted = f"{level}:{check}"
    return any(fnmatch.fnmatchcase(wanted, key) or fnmatch.fnmatchcase(f"{wanted}:x", key) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path)
    args = parser.parse_args()

    summary = args.reports / "final_summary.txt"
    drc = args.reports / "route_drc.txt"
    try:
        figures = read_figures(summary)
        markers = read_figures(drc)
    except (OSError, ValueError) as error:
        print(f"layout-gate {args.level}: FAIL, cannot read the routed reports: {error}")
        return 1

    needed = [f"{corner}_{kind}_wns_ps" for corner in ("slow", "fast") for kind in ("setup", "hold")]
    missing = [name for name in needed if name not in figures] + (["drc_violations"] if "drc_violations" not in markers else [])
    if missing:
        print(f"layout-gate {args.level}: FAIL, missing figures: {' '.join(missing)}")
        return 1

    keys = pending_keys(args.pending)
    misses = []
    for name in needed:
        if figures[name] < 0 and not listed(keys, args.level, "slack"):
            misses.append(f"{name} {figures[name]:g}")
    if markers["drc_violations"] > 0 and not listed(keys, args.level, "routing"):
        misses.append(f"drc_violations {markers['drc_violations']:g}")

    if misses:
        print(f"layout-gate {args.level}: FAIL, not in {args.pending}: {', '.join(misses)}")
        return 1
    shown = ", ".join(f"{name} {figures[name]:g}" for name in needed)
    print(f"layout-gate {args.level}: PASS ({shown}, drc_violations {markers['drc_violations']:g})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
