# ---------------------------------------------------------------------------
# check_hold_share.py  Hold-buffer area over standard-cell area
# ---------------------------------------------------------------------------

import argparse
import re
import sys

HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_LOG = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the share of hold-repair buffers in the cell area")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="stage outputs that report hold repair")
    parser.add_argument("--limit-pct", type=float, default=8.0)
    return parser.parse_args()


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    cells[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return cells


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                components.append((words[1], words[2]))
    if not components:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    return components


def read_hold_counts(paths):
    counts = {}
    for path in paths:
        with open(path) as handle:
            counts[path] = sum(int(match.group(1)) for match in HOLD_LOG.finditer(handle.read()))
    return counts


def is_standard_cell(master, cells):
    cell_class = cells[master]["class"]
    if not cell_class.startswith("CORE") or cell_class == "CORE SPACER":
        return False
    return not NOT_LOGIC.match(master)


def main():
    args = parse_arguments()
    cells = read_lef_cells(args.lef)
    components = read_components(args.def_file)
    log_counts = read_hold_counts(args.logs)

    unknown = sorted({master for _, master in components if master not in cells})
    if unknown:
        raise SystemExit(f"FAIL: no LEF view of {', '.join(unknown[:5])}")

    # ===========================================================================
    # Areas
    # ===========================================================================

    cell_area = 0.0
    cell_count = 0
    hold_area = 0.0
    hold_masters = {}
    for name, master in components:
        if not is_standard_cell(master, cells):
            continue
        area = cells[master]["area"]
        cell_area += area
        cell_count += 1
        if HOLD_NAME.match(name):
            hold_area += area
            hold_masters[master] = hold_masters.get(master, 0) + 1

    hold_count = sum(hold_masters.values())
    logged = sum(log_counts.values())

    print(f"layout         {args.def_file}")
    for path, count in log_counts.items():
        print(f"hold repair    {count:6d} buffers in {path}")
    for master in sorted(hold_masters):
        print(f"hold cells     {hold_masters[master]:6d} {master}")
    print(f"hold buffers   {hold_count:6d} cells, {hold_area:12.1f} um2")
    print(f"standard cells {cell_count:6d} cells, {cell_area:12.1f} um2 (no fill, decap, pads or macros)")

    # ===========================================================================
    # Verdict
    # ===========================================================================

    if cell_area <= 0.0:
        print("FAIL: hold share, no standard-cell area in the layout")
        return 1

    # A later setup repair may remove a hold buffer, but a cell that the name
    # pattern misses would make the share low. Buffers that the logs report
    # and the layout lacks are therefore counted at the largest hold cell's
    # area, and more buffers in the layout than in the logs is a fault.
    if hold_count > logged:
        print(f"FAIL: hold share, {hold_count} hold buffers in the layout but only {logged} in the logs")
        return 1
    missing = logged - hold_count
    if missing > 0:
        if not hold_masters:
            print(f"FAIL: hold share, {logged} hold buffers in the logs and none in the layout")
            return 1
        largest = max(cells[master]["area"] for master in hold_masters)
        hold_area += missing * largest
        print(f"not in layout  {missing:6d} logged buffers, counted at {largest:.1f} um2 each")

    share = 100.0 * hold_area / cell_area
    print(f"hold share     {share:.2f} % (limit {args.limit_pct:g} %)")

    if share >= args.limit_pct:
        print(f"FAIL: hold share {share:.2f} % of the standard-cell area is not under {args.limit_pct:g} %")
        return 1

    print(f"PASS: hold share {share:.2f} % of the standard-cell area is under {args.limit_pct:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
