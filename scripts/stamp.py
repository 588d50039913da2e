#!/usr/bin/env python3
# ==========================================================================
# stamp.py  Content hash of a stage's inputs, rewritten only on change
# ==========================================================================
"""Usage: stamp.py STAMP [FILE ...] [-- TEXT ...]"""

import hashlib
import pathlib
import sys


def main(argv):
    stamp = pathlib.Path(argv[1])
    words = argv[2:]
    files, text = (words[: words.index("--")], words[words.index("--") + 1 :]) if "--" in words else (words, [])
    digest = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: {name} is missing")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    digest.update("\0".join(text).encode())
    line = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv)
