#!/usr/bin/env python3
# ==============================================================================
# check_log.py
# Fails on SDC names that match nothing
# ==============================================================================

"""Scan OpenROAD logs for STA warnings that an SDC object was not found.

Every log named must exist and must show that the constraints were read, so a
stage that died early does not pass for a clean one.
"""

import pathlib
import re
import sys

NOT_FOUND = re.compile(r"\[WARNING STA-0\d+\].*\bnot found\b")
READ_MARK = re.compile(r"(read_sdc|CHECK timing|worst slack|create_clock|\[INFO ORD-0030\]|Design area)")


def main(paths):
    if not paths:
        print("check_log.py: no logs given", file=sys.stderr)
        return 2
    failures = []
    for name in paths:
        path = pathlib.Path(name)
        if not path.is_file():
            failures.append(f"{name}: missing")
            continue
        text = path.read_text(errors="replace")
        if not READ_MARK.search(text):
            failures.append(f"{name}: no sign that the constraints were read")
        for number, line in enumerate(text.splitlines(), 1):
            if NOT_FOUND.search(line):
                failures.append(f"{name}:{number}: {line.strip()}")
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print(f"check_log.py: {len(paths)} logs clean")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
