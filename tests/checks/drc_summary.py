#!/usr/bin/env python3
"""Usage: drc_summary.py RUN_DIR: counts the items of every KLayout report database in RUN_DIR."""
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    run_dir = sys.argv[1]
    reports = sorted(glob.glob(os.path.join(run_dir, "**", "*.lyrdb"), recursive=True))
    if not reports:
        print(f"DRC FAIL: no report database in {run_dir}")
        return 1
    counts = Counter()
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            print(f"DRC FAIL: {report} is not readable ({error})")
            return 1
        items = root.find("items")
        if items is None:
            print(f"DRC FAIL: {report} has no items section")
            return 1
        for item in items.findall("item"):
            counts[item.findtext("category", "?").strip("'")] += 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:30} {count}")
    total = sum(counts.values())
    print(f"DRC {'PASS' if total == 0 else 'FAIL'}: {total} violations in {len(reports)} report(s)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
