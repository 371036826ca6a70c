#!/usr/bin/env python3
"""Table of the hand-off views for a release record.

    scripts/views_table.py VIEW_DIR [GRADE ...] > TABLE.rst

GRADE names the grades whose functional SDC make views writes (default 120
and 140, the base's; the four-bank derivative has 120 alone). Lists every view of each stepping in VIEW_DIR (base and stepping_b; the
folders that make views writes), logs left out, as a reStructuredText
list-table of the file, its size in bytes and its SHA-256. It stops when a
stepping's folder is missing or holds none of the views that make views
writes.
"""

import hashlib
import os
import sys

STEPPINGS = ["base", "stepping_b"]
LAYOUT_VIEWS = ["habu_sdu.def", "habu_sdu.gds", "habu_sdu.lef", "habu_sdu.spef", "habu_sdu.v"]
LIBERTY_VIEWS = ["habu_sdu_fast.lib", "habu_sdu_slow.lib", "habu_sdu_typ.lib"]


def stop(message):
    print(f"views_table: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        stop("usage: scripts/views_table.py VIEW_DIR [GRADE ...]")
    root = sys.argv[1]
    grades = sys.argv[2:] or ["120", "140"]
    views = LAYOUT_VIEWS + [f"habu_sdu_{grade}.sdc" for grade in grades] + LIBERTY_VIEWS
    rows = []
    for stepping in STEPPINGS:
        folder = os.path.join(root, stepping)
        if not os.path.isdir(folder):
            stop(f"{folder} is missing")
        for name in views:
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                stop(f"{path} is missing or empty")
            rows.append((f"views/{stepping}/{name}", os.path.getsize(path), sha256(path)))
        others = sorted(set(os.listdir(folder)) - set(views))
        unknown = [name for name in others if not name.endswith(".log")]
        if unknown:
            stop(f"{folder} holds files that are not views: {', '.join(unknown)}")
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 38 12 50")
    print("")
    print("   * - file")
    print("     - bytes")
    print("     - SHA-256")
    for name, size, digest in rows:
        print(f"   * - ``{name}``")
        print(f"     - {size}")
        print(f"     - ``{digest}``")


if __name__ == "__main__":
    main()
