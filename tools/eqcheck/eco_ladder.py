#!/usr/bin/env python3
"""Spare flops in the synthesis ladder"""

import re
import sys


def read_table(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            phrase, register = line.rstrip("\n").split("\t")
            entries.append((phrase, register))
    return entries


def find_flops(log_path, entries):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    flops = {}
    for phrase, register in entries:
        pattern = re.compile(r"^eco: %s on (\S+)$" % re.escape(phrase))
        found = [match.group(1) for match in map(pattern.match, lines) if match]
        if len(found) != 1:
            sys.exit(f"eco_ladder: '{phrase}' stands in {len(found)} lines of {log_path}, not in one")
        flops[register] = found[0]
    return flops


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: eco_ladder.py LADDER NETLIST ECO_LOG TABLE")
    ladder_path, netlist_path, log_path, table_path = sys.argv[1:]
    flops = find_flops(log_path, read_table(table_path))

    # Check the flops against the netlist
    with open(netlist_path) as handle:
        netlist = handle.read()
    for flop in flops.values():
        if not re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(flop), netlist, re.M):
            sys.exit(f"eco_ladder: no instance {flop} in {netlist_path}")

    # Name each flop in place of its register's synthesized instance
    with open(ladder_path) as handle:
        lines = handle.read().splitlines(keepends=True)
    moved = set()
    for index, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        register = fields[0]
        if register not in flops or len(fields) != 6:
            continue
        if fields[1] != "kept" or register in moved:
            sys.exit(f"eco_ladder: {register} is not kept once in {ladder_path}")
        print(f"eco_ladder: {register} from {fields[2]} to {flops[register]}")
        fields[2] = flops[register]
        lines[index] = "\t".join(fields) + "\n"
        moved.add(register)
    if moved != set(flops):
        sys.exit(f"eco_ladder: {', '.join(sorted(set(flops) - moved))} not in {ladder_path}")
    with open(ladder_path, "w") as handle:
        handle.write("".join(lines))


if __name__ == "__main__":
    main()
