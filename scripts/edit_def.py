#!/usr/bin/env python3
"""Faulty DEF copies for the project checks' failing runs."""

import argparse
import re
import sys

PLACED = re.compile(r"^(\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")


def read(path):
    with open(path) as source:
        return source.read().split("\n")


def die_height(lines):
    for line in lines:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return int(match.group(2)), int(match.group(4))
    sys.exit("no DIEAREA in the DEF")


def retire_spares(lines):
    """Rename the spare clusters in the northern half of the die so that they
    are no spares, and open the scan enable of the first spare flop left."""
    low, high = die_height(lines)
    middle = (low + high) / 2
    retired = set()
    kept = []
    for line in lines:
        match = PLACED.match(line)
        if not match:
            continue
        cluster = re.match(r"spare_(\d+)_flop$", match.group(2))
        if cluster:
            if int(match.group(4)) > middle:
                retired.add(cluster.group(1))
            else:
                kept.append(cluster.group(1))
    if not retired or not kept:
        sys.exit(f"{len(retired)} spare clusters north of the middle and {len(kept)} south of it")
    pattern = re.compile(r"\bspare_(" + "|".join(sorted(retired)) + r")_")
    opened = f"( spare_{kept[0]}_flop SE )"
    edited = [pattern.sub(r"retired_\1_", line).replace(opened, "") for line in lines]
    print(f"retired {len(retired)} spare clusters north of y = {middle / 1000:.1f} um, opened spare_{kept[0]}_flop/SE")
    return edited


def move(lines, instance, shift_um):
    """Move one instance east by the given distance."""
    units = 1000
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    shift = round(shift_um * units)
    edited = []
    moved = False
    for line in lines:
        match = PLACED.match(line)
        if match and match.group(2) == instance:
            line = f"{match.group(1)}{int(match.group(3)) + shift} {match.group(4)}{match.group(5)}"
            moved = True
        edited.append(line)
    if not moved:
        sys.exit(f"no placed instance {instance} in the DEF")
    print(f"moved {instance} {shift_um} um east")
    return edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--retire-spares", action="store_true")
    parser.add_argument("--move", nargs=2, metavar=("INSTANCE", "MICRONS"))
    arguments = parser.parse_args()

    lines = read(arguments.source)
    if arguments.retire_spares:
        lines = retire_spares(lines)
    if arguments.move:
        lines = move(lines, arguments.move[0], float(arguments.move[1]))
    with open(arguments.target, "w") as target:
        target.write("\n".join(lines))


if __name__ == "__main__":
    main()
