#!/usr/bin/env python3
"""Union of the DRC windows that sign-off's draws checked on one level.

Usage: drc_windows.py --width UM --height UM [--out FILE] [--save] RUN...

Each RUN is the --out folder of a sign-off run that held the drc check. The
check cuts the die into a grid of windows of at most 10 um (ceil(W/10) by
ceil(H/10)), draws some of them and leaves each drawn window's clip in
drc/windowN.gds. A clip holds the window and a margin; this script places it
on the grid by the median centre of the layers whose extent along an axis is
that of a clipped window (half a window to a window and its margins), and
fails on a clip it cannot place, on two clips
of one run in one window, and on a count that differs from the run's own note
("the deck ran on N of the die's M windows"). It also gives each run's judged
markers (drc_violations) and the markers of the rules that stock blocks break
too (drc_stock_markers), from its report.json.

With --save, each run's placed windows go to RUN/drc/windows.txt, one
"column row" a line, so that its clips can be deleted; a later call reads
that list where the clips are gone.
"""

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def place(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    step_x, step_y = width / columns, height / rows
    centres_x, centres_y = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        # at least half a window (the last row and column hold less of the
        # core), at most a window and its margins
        if 0.5 * step_x <= box.width() <= step_x + 2.5:
            centres_x.append(box.center().x)
        if 0.5 * step_y <= box.height() <= step_y + 2.5:
            centres_y.append(box.center().y)
    if not centres_x or not centres_y:
        raise ValueError(f"{path}: no layer spans a clipped window")
    column = min(columns - 1, max(0, math.floor(statistics.median(centres_x) / step_x)))
    row = min(rows - 1, max(0, math.floor(statistics.median(centres_y) / step_y)))
    return column, row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--out", help="write the table here as well")
    parser.add_argument("--save", action="store_true", help="write each run's windows to RUN/drc/windows.txt")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    columns, rows = math.ceil(args.width / 10 - 1e-9), math.ceil(args.height / 10 - 1e-9)
    total = columns * rows
    faults, lines, union = [], [], set()
    lines.append(f"die {args.width} x {args.height} um: {columns} x {rows} = {total} windows")
    lines.append("run  windows  new  union  union share  judged markers  stock markers")
    for run in args.runs:
        name = os.path.basename(os.path.normpath(run))
        try:
            with open(os.path.join(run, "report.json")) as handle:
                check = json.load(handle)["checks"]["drc"]
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{name}: no drc check in its report.json ({error})")
            continue
        if check.get("status") != "pass":
            faults.append(f"{name}: drc {check.get('status')}")
        note = [n for n in check.get("notes", []) if "windows" in n]
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note[0]) if note else None
        if not match:
            faults.append(f"{name}: no note of the windows drawn")
            continue
        drawn, of = int(match.group(1)), int(match.group(2))
        if of != total:
            faults.append(f"{name}: the run counts {of} windows, this grid {total}")
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        saved = os.path.join(run, "drc", "windows.txt")
        seen = set()
        if clips:
            for clip in clips:
                try:
                    where = place(clip, columns, rows, args.width, args.height)
                except (ValueError, RuntimeError) as error:
                    faults.append(str(error))
                    continue
                if where in seen:
                    faults.append(f"{name}: {os.path.basename(clip)} falls in window {where} twice")
                seen.add(where)
            if args.save:
                with open(saved, "w") as handle:
                    handle.write("".join(f"{c} {r}\n" for c, r in sorted(seen)))
        elif os.path.isfile(saved):
            with open(saved) as handle:
                listed = [tuple(int(v) for v in line.split()) for line in handle if line.strip()]
            seen = set(listed)
            clips = listed
            if len(seen) != len(listed) or any(not (0 <= c < columns and 0 <= r < rows) for c, r in seen):
                faults.append(f"{name}: {saved} lists a window twice or off the grid")
        if len(clips) != drawn or len(seen) != drawn:
            faults.append(f"{name}: {len(clips)} clips placed on {len(seen)} windows, the run drew {drawn}")
        new = len(seen - union)
        union |= seen
        figures = check.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if judged is None or stock is None:
            faults.append(f"{name}: no marker figures")
        lines.append(f"{name}  {len(seen)}  {new}  {len(union)}  {100.0 * len(union) / total:.1f}%  {judged}  {stock}")
    text = "\n".join(lines + [f"fault: {fault}" for fault in faults]) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
