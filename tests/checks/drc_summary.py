#!/usr/bin/env python3
"""Usage: drc_summary.py RUN_DIR [--decks DECK_DIR]: counts the items of every KLayout report
database in RUN_DIR. With --decks, every deck DECK_DIR/NAME.drc needs its report RUN_DIR/NAME.lyrdb."""
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


class ReportError(Exception):
    pass


def report_items(run_dir, deck_dir=None):
    """Every report database below RUN_DIR as (path, items); a missing, unreadable or empty-handed
    report raises ReportError."""
    reports = sorted(glob.glob(os.path.join(run_dir, "**", "*.lyrdb"), recursive=True))
    if not reports:
        raise ReportError(f"no report database in {run_dir}")
    if deck_dir is not None:
        decks = sorted(glob.glob(os.path.join(deck_dir, "*.drc")))
        if not decks:
            raise ReportError(f"no deck in {deck_dir}")
        for deck in decks:
            expected = os.path.join(run_dir, os.path.basename(deck)[:-len(".drc")] + ".lyrdb")
            if not os.path.isfile(expected):
                raise ReportError(f"no report database {expected} for the deck {deck}")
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
    arguments = sys.argv[1:]
    if len(arguments) not in (1, 3) or (len(arguments) == 3 and arguments[1] != "--decks"):
        print(__doc__)
        return 2
    run_dir = arguments[0]
    deck_dir = arguments[2] if len(arguments) == 3 else None
    counts = Counter()
    reports = 0
    try:
        for _, items in report_items(run_dir, deck_dir):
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
