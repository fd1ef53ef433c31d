#!/usr/bin/env python3
# ==============================================================================
# views_manifest.py
# Hand-off view manifest, written and checked
# ==============================================================================

"""Write or check the manifest of the hand-off views.

    views_manifest.py write VIEWS_DIR VIEW...
    views_manifest.py check VIEWS_DIR VIEW...

Each VIEW is a path under VIEWS_DIR. The manifest holds one line per view
with its sha256, its size in bytes and its path. The check fails on a view
that the manifest leaves out, on a missing or empty file, and on a size or
checksum that differs from the manifest.
"""

import hashlib
import pathlib
import sys

MANIFEST = "MANIFEST"


def digest(path):
    sha = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(root, views):
    missing = [view for view in views if not (root / view).is_file() or (root / view).stat().st_size == 0]
    for view in missing:
        print(f"FAIL {view} missing or empty")
    if missing:
        return 1

    lines = ["# sha256                                                          bytes  view"]
    total = 0
    for view in views:
        path = root / view
        size = path.stat().st_size
        total += size
        lines.append(f"{digest(path)} {size:>12}  {view}")
    lines.append(f"# {len(views)} views, {total} bytes")
    (root / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"{root / MANIFEST}: {len(views)} views, {total} bytes")
    return 0


def check(root, views):
    manifest = root / MANIFEST
    if not manifest.is_file():
        print(f"FAIL {MANIFEST} missing")
        return 1

    listed = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
            print(f"FAIL {MANIFEST} line {number} unreadable: {line}")
            return 1
        listed[fields[2]] = (fields[0], int(fields[1]))

    failures = 0
    for view in views:
        if view not in listed:
            print(f"FAIL {view} not in {MANIFEST}")
            failures += 1
    for view, (sha, size) in listed.items():
        path = root / view
        if not path.is_file():
            print(f"FAIL {view} missing")
        elif path.stat().st_size != size:
            print(f"FAIL {view} has {path.stat().st_size} bytes, {MANIFEST} {size}")
        elif digest(path) != sha:
            print(f"FAIL {view} sha256 differs from {MANIFEST}")
        else:
            print(f"PASS {view} {size} bytes")
            continue
        failures += 1
    return 1 if failures else 0


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("write", "check"):
        raise SystemExit("usage: views_manifest.py write|check VIEWS_DIR VIEW...")
    root = pathlib.Path(sys.argv[2])
    views = sys.argv[3:]
    return write(root, views) if sys.argv[1] == "write" else check(root, views)


if __name__ == "__main__":
    sys.exit(main())
