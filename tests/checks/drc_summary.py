#!/usr/bin/env python3
"""Usage: drc_summary.py RUN_DIR: counts the items of every KLayout report database in RUN_DIR."""
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


class ReportError(Exception):
    pass


def report_items(run_dir):
    """Every report database below RUN_DIR as (path, items); a missing, unreadable or empty-handed
    report raises ReportError."""
    reports = sorted(glob.glob(os.path.join(run_dir, "**", "*.lyrdb"), recursive=True))
    if not reports:
        raise ReportError(f"no report database in {run_dir}")
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            raise ReportError(f"{report} is not readable ({error})")
        items = root.find("items")
        if items is None:
            raise ReportError(f"{report} has no items section")
        yield report, items.findall("item")


def main():
    run_dir = sys.argv[1]
    counts = Counter()
    reports = 0
    try:
        for _, items in report_items(run_dir):
            reports += 1
            for item in items:
                counts[item.findtext("category", "?").strip("'")] += 1
    except ReportError as error:
        print(f"DRC FAIL: {error}")
        return 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:30} {count}")
    total = sum(counts.values())
    print(f"DRC {'PASS' if total == 0 else 'FAIL'}: {total} violations in {reports} report(s)")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
