#!/usr/bin/env python3
"""Copies an RTL file with one reset assignment taken out.

Usage: break_rtl.py RTL COPY LINE, where LINE is the exact text of the line to
drop (its first occurrence, which must lie in a reset branch).
"""

import sys

source, copy, line = sys.argv[1:4]
with open(source) as handle:
    lines = handle.read().split("\n")
matches = [index for index, text in enumerate(lines) if text.strip() == line.strip()]
if not matches:
    sys.exit(f"break_rtl: '{line}' not found in {source}")
del lines[matches[0]]
with open(copy, "w") as handle:
    handle.write("\n".join(lines))
