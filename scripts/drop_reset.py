#!/usr/bin/env python3
"""Copy an RTL file with the reset of one register taken out"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_reset.py SOURCE REGISTER OUTPUT")
    source, register, output = sys.argv[1:]
    lines = Path(source).read_text().splitlines(keepends=True)

    # Find the register's assignment inside a reset branch
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            del lines[number]
            break
    else:
        raise SystemExit(f"{source}: no reset of {register}")

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("".join(lines))
    print(f"{output}: {source} without the reset of {register} (line {number + 1})")


if __name__ == "__main__":
    main()
