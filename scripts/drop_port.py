#!/usr/bin/env python3
# ==========================================================================
# drop_port.py  Copy of a netlist with output ports turned into wires
# ==========================================================================
"""Usage: drop_port.py IN.v OUT.v PORT [PORT ...]"""

import re
import sys


def main(source, target, ports):
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"drop_port: not all of {' '.join(ports)} are ports of {source}")
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]
    for port in ports:
        text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
