"""Least worst spread of a balance case, by exhaustive search.

Reads the case files of tests/balance/balance_test.tcl and, for each, tries
every count of 0 to 5 buffers at each pin with at least one pin at none, on
the case's model of pins (the first buffer's extra delay included). Prints
one line a case: its name and the least worst spread over the corners, in
ps. Fails on a case file that it cannot read.
"""

import itertools
import pathlib
import re
import sys

PIN = re.compile(r"(\S+)\s+\{base \{([^}]*)\} delay \{([^}]*)\} first \{([^}]*)\}\}")
CORNERS = re.compile(r"corners \{([^}]*)\}")


def pairs(text):
    words = text.split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def optimum(path):
    text = pathlib.Path(path).read_text()
    corners = CORNERS.search(text)
    pins = PIN.findall(text)
    if not corners or not pins:
        raise SystemExit(f"FAIL {path}: no corners or pins read")
    corners = corners.group(1).split()
    model = [(pairs(base), pairs(delay), pairs(first)) for _, base, delay, first in pins]

    def arrival(pin, count, corner):
        base, delay, first = pin
        if count == 0:
            return base[corner]
        return base[corner] + first[corner] + count * delay[corner]

    tables = [[[arrival(pin, n, c) for c in corners] for n in range(6)] for pin in model]
    best = None
    for counts in itertools.product(range(6), repeat=len(model)):
        if min(counts) > 0:
            continue
        worst = 0.0
        for k in range(len(corners)):
            values = [tables[p][n][k] for p, n in enumerate(counts)]
            worst = max(worst, max(values) - min(values))
            if best is not None and worst >= best:
                break
        if best is None or worst < best:
            best = worst
    return best


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("FAIL no case given")
    for path in sys.argv[1:]:
        print(f"{pathlib.Path(path).stem} {optimum(path):.3f}")
