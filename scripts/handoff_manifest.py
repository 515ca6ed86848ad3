#!/usr/bin/env python3
"""Manifest of each bin's hand-off folder: what each file is, its size and
SHA-256, and the run and commit that made it.

Usage: handoff_manifest.py [--pending PENDING] HANDOFF INDEX BIN...

INDEX is signoff/reports/index.csv (scripts/report_index.py writes it): for
each bin and level, the whole sign-off run whose summary and report.json the
hand-off carries, the commit it ran on, the layout run it signed off, and
the digests of that run's GDS files. The built layout's files count as that
layout run only when the report's digest of the level's final.def equals the
handed-off DEF, and the GDS (and, at the top, the slice's GDS) equals the
signed-off one but for the stream's time stamps: the index holds each
signed-off GDS's SHA-256, which must be the report's, and its digest with the
time stamps of its library and structure headers set to zero, which must be
the handed-off file's. Writes HANDOFF/BIN/MANIFEST.txt; fails if a level's folder
lacks one of the expected files, a report is not a SIGNOFF PASS, or a
report belongs to another layout. A report of another layout is written down
in the manifest, and does not fail it, only while PENDING (signoff/pending)
lists the row open:handoff-signoff, which says that the built layouts are not
signed off yet.
"""

import csv
import hashlib
import json
import os
import subprocess
import sys

BINS = {
    "base": ("the 1.42 GHz base (core_clk 703 ps)", ""),
    "eco": ("the 1.47 GHz bin (core_clk 680 ps), the base after one timing ECO round a level", "_eco"),
}
LEVELS = ("dwe_slice", "dwe_top")


def expected(level, suffix):
    views = [
        (f"{level}.gds", "layout, streamed from the routed database"),
        (f"{level}.odb", "routed database (OpenDB)"),
        (f"{level}.def", "routed database as DEF, for other tools"),
        (f"{level}.lef", "abstract" + (": supply pins on M6, nothing on M7" if level == "dwe_slice" else "")),
        (f"{level}.v", "routed netlist"),
    ]
    for corner in ("SS", "TT", "FF"):
        views.append((f"{level}_{corner}.lib", f"timing view at {corner}, written in a session of its own"))
    for corner in ("SS", "TT", "FF"):
        views.append((f"{level}_{corner}.spef", f"sign-off's extraction, for {corner} (one set of rules in the kit)"))
    for mode in ("func", "shift"):
        views.append((f"{level}{suffix}_{mode}.sdc", f"stand-alone constraints of the {mode} mode"))
    return views


def gds_content_sha256(path):
    """SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset, size = 0, len(data)
    while offset + 4 <= size:
        length = (data[offset] << 8) | data[offset + 1]
        kind = data[offset + 2]
        if length < 4 or offset + length > size:
            raise ValueError(f"{path}: broken GDS record at byte {offset}")
        if kind in (0x01, 0x05):  # BGNLIB, BGNSTR: twelve 2-byte date fields
            data[offset + 4:offset + length] = bytes(length - 4)
        if kind == 0x04:  # ENDLIB
            break
        offset += length
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True)
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                               check=True)
    except (OSError, subprocess.CalledProcessError):
        return "unknown (not a git checkout)"
    return head.stdout.strip() + (" with uncommitted changes" if dirty.stdout.strip() else "")


REPORTS = (
    ("signoff_summary.txt", "summary of the whole sign-off run, as the sign-off command printed it"),
    ("signoff_report.json", "report.json of the whole sign-off run: verdict, figures, checks, input digests"),
)


def read_index(path):
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            rows[(row["bin"], row["level"])] = row
    return rows


PENDING_ROW = "open:handoff-signoff"


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def check_report(handoff, name, level, suffix, row, faults):
    """The committed report must be a pass of this layout; gives nothing back."""
    folder = os.path.join(handoff, name, level)
    try:
        with open(os.path.join(folder, f"{level}_signoff_report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        faults.append(f"{name}/{level}: sign-off report unreadable: {error}")
        return
    if report.get("verdict") != "PASS":
        faults.append(f"{name}/{level}: sign-off report {row['signoff_run']} is {report.get('verdict')}, not PASS")
    inputs = report.get("inputs", {})
    def_key = f"build/{level}{suffix}/final.def"
    gds_pairs = [(f"build/{level}{suffix}/final.gds", f"{level}.gds", "gds")]
    if level == "dwe_top":
        gds_pairs.append((f"build/dwe_slice{suffix}/final.gds", os.path.join("..", "dwe_slice", "dwe_slice.gds"),
                          "slice_gds"))
    path = os.path.join(folder, f"{level}.def")
    if def_key not in inputs:
        faults.append(f"{name}/{level}: sign-off report {row['signoff_run']} has no digest of {def_key}")
    elif not os.path.isfile(path):
        faults.append(f"{name}/{level}: {path} is missing")
    elif inputs[def_key] != sha256(path):
        faults.append(f"{name}/{level}: sign-off report {row['signoff_run']} is of another layout: "
                      f"its {def_key} differs from {path}")
    for key, file, column in gds_pairs:
        path = os.path.normpath(os.path.join(folder, file))
        if key not in inputs:
            faults.append(f"{name}/{level}: sign-off report {row['signoff_run']} has no digest of {key}")
        elif inputs[key] != row.get(f"{column}_sha256"):
            faults.append(f"{name}/{level}: the index's {column}_sha256 is not the digest of {key} "
                          f"in sign-off report {row['signoff_run']}")
        elif not os.path.isfile(path):
            faults.append(f"{name}/{level}: {path} is missing")
        else:
            try:
                content = gds_content_sha256(path)
            except (OSError, ValueError) as error:
                faults.append(f"{name}/{level}: {error}")
                continue
            if content != row.get(f"{column}_content_sha256"):
                faults.append(f"{name}/{level}: sign-off report {row['signoff_run']} is of another layout: "
                              f"its {key} differs from {path} beyond the stream's time stamps")


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        return 2
    arguments = sys.argv[1:]
    listed = False
    if arguments[0] == "--pending":
        try:
            listed = PENDING_ROW in pending_keys(arguments[1])
        except (OSError, IndexError) as error:
            print(f"views: pending list unreadable: {error}")
            return 1
        arguments = arguments[2:]
    if len(arguments) < 3:
        print(__doc__.strip())
        return 2
    handoff, index, bins = arguments[0], arguments[1], arguments[2:]
    faults = []
    stale = []
    source = commit()
    try:
        runs = read_index(index)
    except (OSError, KeyError, csv.Error) as error:
        print(f"views: index {index} unreadable: {error}")
        return 1
    for name in bins:
        if name not in BINS:
            faults.append(f"unknown bin {name}")
            continue
        about, suffix = BINS[name]
        lines = [f"# generated by scripts/handoff_manifest.py (make views); do not edit",
                 f"# hand-off of {about}",
                 f"# built by make views from commit {source}; the sign-off reports are committed copies",
                 "# file  bytes  sha256  run  commit  what"]
        for level in LEVELS:
            row = runs.get((name, level))
            if row is None:
                faults.append(f"{name}/{level}: no row in {index}")
                continue
            built = f"layout {row['layout_run']}, signed off in {row['signoff_run']}"
            for file, what in expected(level, suffix):
                path = os.path.join(handoff, name, level, file)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    faults.append(f"{path} is missing or empty")
                    continue
                lines.append(f"{level}/{file}  {os.path.getsize(path)}  {sha256(path)}  {built}  {source}  {what}")
            for file, what in REPORTS:
                file = f"{level}_{file}"
                path = os.path.join(handoff, name, level, file)
                if not os.path.isfile(path) or os.path.getsize(path) == 0:
                    faults.append(f"{path} is missing or empty")
                    continue
                lines.append(f"{level}/{file}  {os.path.getsize(path)}  {sha256(path)}  "
                             f"sign-off {row['signoff_run']} of {row['config']}  {row['commit']}  {what}")
            found = []
            check_report(handoff, name, level, suffix, row, found)
            for fault in found:
                if listed and "is of another layout" in fault:
                    stale.append(fault)
                    lines.append(f"# not signed off ({PENDING_ROW}): {fault}")
                else:
                    faults.append(fault)
        with open(os.path.join(handoff, name, "MANIFEST.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(os.path.join(handoff, name, "MANIFEST.txt"))
    for fault in stale:
        print(f"views: listed as {PENDING_ROW}: {fault}")
    for fault in faults:
        print(f"views: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
