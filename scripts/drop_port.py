#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys


def drop_ports(text, module, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if header is None:
        sys.exit(f"drop_port: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"drop_port: output {port} not declared once in {module}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py IN OUT MODULE PORT...")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, module, ports))
    print(f"drop_port: {', '.join(ports)} taken off {module}")


if __name__ == "__main__":
    main()
