#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_eco_spares.py  Spare cells taken by a metal-only fix
# ---------------------------------------------------------------------------

"""Usage: check_eco_spares.py --start START.csv --final FINAL.csv --max-used N"""

import argparse
import sys


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"FAIL: spare table {path} cannot be read ({error})")
        sys.exit(1)
    header_seen = False
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        if line.startswith("instance,"):
            header_seen = True
            continue
        fields = line.split(",")
        if len(fields) < 7:
            print(f"FAIL: unreadable line in {path}: {line}")
            sys.exit(1)
        rows[fields[0]] = {"cell": fields[1], "x": fields[2], "y": fields[3], "region": fields[4],
                           "state": fields[5]}
    if not header_seen or not rows:
        print(f"FAIL: {path} holds no spare table")
        sys.exit(1)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--max-used", type=int, required=True)
    args = parser.parse_args()

    start = read_table(args.start)
    final = read_table(args.final)
    failures = []

    missing = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    if missing:
        failures.append(f"{len(missing)} spares of the start are gone, such as {missing[0]}")
    if added:
        failures.append(f"{len(added)} spares are new, such as {added[0]}")

    used = []
    for name in sorted(set(start) & set(final)):
        before, after = start[name], final[name]
        if (before["cell"], before["x"], before["y"]) != (after["cell"], after["x"], after["y"]):
            failures.append(f"spare {name} changed cell or place")
        if before["state"] != after["state"]:
            if before["state"] != "free":
                failures.append(f"spare {name} was {before['state']} in the start, not free")
            used.append(name)

    for name in used:
        row = final[name]
        print(f"used  {name:40s} {row['cell']:18s} {row['x']:>9s} {row['y']:>9s}  {row['region']}  "
              f"({start[name]['state']} -> {row['state']})")
    print(f"spares used: {len(used)} of {sum(1 for r in start.values() if r['state'] == 'free')} free")
    if len(used) > args.max_used:
        failures.append(f"{len(used)} spares used, over the target of {args.max_used}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("eco spares: passed")


if __name__ == "__main__":
    main()
