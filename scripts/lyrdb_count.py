#!/usr/bin/env python3
"""Count the markers of a KLayout report database (.lyrdb) by category.

Usage: python3 scripts/lyrdb_count.py REPORT.lyrdb

Prints one line per category that holds markers, with its count and its
description, and the total. Exit status: 0 when the report holds no marker,
1 when it holds any, and 2 when the file is missing, is not XML, or is not a
report database (no <report-database> root, or an item without a category).
"""

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 2:
        print("usage: lyrdb_count.py REPORT.lyrdb", file=sys.stderr)
        return 2
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print("lyrdb_count: %s" % error, file=sys.stderr)
        return 2
    if root.tag != "report-database":
        print("lyrdb_count: %s is not a report database" % sys.argv[1], file=sys.stderr)
        return 2
    descriptions = {}
    categories = root.find("categories")
    if categories is not None:
        for category in categories.iter("category"):
            name = category.findtext("name")
            if name is not None:
                descriptions[name.strip("'")] = (category.findtext("description") or "").strip()
    counts = Counter()
    items = root.find("items")
    for item in (items if items is not None else []):
        name = item.findtext("category")
        if name is None:
            print("lyrdb_count: an item has no category", file=sys.stderr)
            return 2
        counts[name.strip("'")] += 1
    for name, count in sorted(counts.items()):
        print("%-24s %8d  %s" % (name, count, descriptions.get(name, "")))
    print("total markers: %d in %d categories (%d categories in the deck)"
          % (sum(counts.values()), len(counts), len(descriptions)))
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
