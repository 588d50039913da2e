#!/usr/bin/env python3
# ==========================================================================
# run_steps.py  Make targets in a row, with times and a closing count
# ==========================================================================
"""Usage: run_steps.py TARGET [TARGET ...]"""

import os
import subprocess
import sys
import time


def main(targets):
    make = os.environ.get("MAKE", "make")
    results = []
    for target in targets:
        print(f"==== {target}", flush=True)
        start = time.monotonic()
        code = subprocess.call([make, "--no-print-directory", target])
        results.append((target, code, time.monotonic() - start))
    print("==== summary")
    for target, code, seconds in results:
        print(f"{'PASS' if code == 0 else 'FAIL'}  {target:<16} {seconds:7.1f} s")
    failed = sum(1 for _, code, _ in results if code)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
