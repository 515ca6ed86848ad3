#!/usr/bin/env python3
"""Write a copy of a placed DEF with one planted fault."""

import re
import sys


def def_name(name):
    return re.escape(name.replace("[", "\\[").replace("]", "\\]"))


def turn_macro(text, name, orient):
    pattern = re.compile(r"(\n\s*- %s \S+ \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\S+)" % def_name(name))
    return pattern.subn(lambda m: m.group(1) + orient, text, count=1)


def move_pin_north(text, name):
    die_top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
    pattern = re.compile(r"(\n\s*- %s \+ NET .*?\+ PLACED \( -?\d+ )(-?\d+)" % re.escape(name), re.S)
    return pattern.subn(lambda m: m.group(1) + die_top, text, count=1)


def plain_flop(text):
    return re.subn(r"( SDFHx1_ASAP7_75t_R )", " DFFHQNx1_ASAP7_75t_R ", text, count=1)


def shift_macro(text, name, dx):
    pattern = re.compile(r"(\n\s*- %s \S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)" % def_name(name))
    return pattern.subn(lambda m: m.group(1) + str(int(m.group(2)) + dx), text, count=1)


def truncate(text):
    return text[: len(text) // 2], 1


def main():
    source, target, fault = sys.argv[1:4]
    args = sys.argv[4:]
    text = open(source).read()
    if fault == "turn_macro":
        text, count = turn_macro(text, args[0], args[1])
    elif fault == "pin_north":
        text, count = move_pin_north(text, args[0])
    elif fault == "plain_flop":
        text, count = plain_flop(text)
    elif fault == "shift_macro":
        text, count = shift_macro(text, args[0], int(args[1]))
    elif fault == "truncate":
        text, count = truncate(text)
    else:
        sys.exit(f"unknown fault {fault}")
    if count != 1:
        sys.exit(f"{fault}: nothing to change in {source}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
