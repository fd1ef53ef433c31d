#!/usr/bin/env python3
# ==============================================================================
# stamp.py
# Content-hash stamps for make stage inputs
# ==============================================================================

"""Write STAMP with the digest of FILES, touching it only when the digest changes.

make compares dates, so a stage that depends on its stamp reruns exactly when
the content of one of its inputs (or the list of inputs) has changed.
"""

import hashlib
import pathlib
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        file = pathlib.Path(path)
        if not file.is_file():
            raise SystemExit(f"stamp.py: missing input {path}")
        with file.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: stamp.py STAMP FILE...")
    stamp = pathlib.Path(argv[1])
    # Inputs inside the checkout are named from its root, so that a clone in
    # another folder finds its stages current.
    root = pathlib.Path.cwd().resolve()
    inputs = set()
    for path in argv[2:]:
        resolved = pathlib.Path(path).resolve()
        inputs.add(str(resolved.relative_to(root)) if resolved.is_relative_to(root) else path)
    inputs = sorted(inputs)
    text = digest(inputs) + "\n" + "".join(f"{path}\n" for path in inputs)
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp.py: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
