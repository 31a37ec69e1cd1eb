#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_drc_markers.py  Marker count of KLayout report databases
# ---------------------------------------------------------------------------

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"{path} can't be read: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path} has no categories or items section")
    names = [category.findtext("name") for category in categories.iter("category")]
    counts = collections.Counter()
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if not name:
            fail(f"{path} holds an item without a category")
        counts[name] += 1
    return names, counts


def main():
    parser = argparse.ArgumentParser(description="Count the markers of KLayout DRC reports")
    parser.add_argument("--name", required=True, help="name of the run in the summary")
    parser.add_argument("--allow", default="",
                        help="regular expression of rule names whose markers are listed but do not fail")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    rules = set()
    counts = collections.Counter()
    for path in args.reports:
        names, found = read_report(path)
        rules.update(names)
        counts.update(found)

    if not rules:
        fail(f"{args.name}: the reports define no rule")

    allowed = re.compile(args.allow) if args.allow else None
    failing = 0
    for rule, count in sorted(counts.items()):
        listed = allowed is not None and allowed.fullmatch(rule)
        print(f"{rule:24s} {count:8d}  {'listed' if listed else 'violation'}")
        if not listed:
            failing += count

    total = sum(counts.values())
    print(f"{args.name}: {len(args.reports)} report(s), {len(rules)} rules, {total} markers, "
          f"{failing} outside the listed rules")
    if failing:
        fail(f"{args.name}: {failing} marker(s)")
    print(f"PASS: {args.name}")


if __name__ == "__main__":
    main()
