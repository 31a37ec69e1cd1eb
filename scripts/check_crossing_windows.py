#!/usr/bin/env python3
"""Compare the measured reset-release and crossing ranges with the windows
of the interface specification, section 3.1.

flow/crossing_windows.tcl prints, for each corner, lines of the form

    WINDOW <name> corner=<corner> endpoints=<n> miss=<ns> take=<ns>

where every receiving edge at or before MISS (relative to the reference
edge) surely misses the change and every edge at or after TAKE surely sees
it. A window [low, high] of the specification holds when every edge before
it surely misses (low <= MISS at every corner) and every edge after it
surely sees the change (high >= TAKE at every corner).

The windows are read from the table of section 3.1 of the interface
specification, so that the check and the document cannot drift apart.
"""

import argparse
import re
import sys

# Table rows of section 3.1 (change, receiver) and the ranges that serve them
CROSSINGS = {
    ("``rst_n`` released", "clk_core"): "rst_n_clk_core",
    ("``rst_n`` released", "clk_sys"): "rst_n_clk_sys",
    ("``jtag_trst_n`` released", "jtag_tck"): "trst_n_tck",
    ("BIST request set", "clk_core"): "bist_req_core",
    ("Lane refusal set or ended", "clk_sys"): "refusal_sys",
}

BOUND = r"(?:(?P<{0}>[0-9.]+) ns (?P<{0}_side>before|after)(?: the reference edge)?|the reference edge)"
WINDOW_RE = re.compile("^" + BOUND.format("low") + " to " + BOUND.format("high") + "$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def bound_value(match, key):
    if match.group(key) is None:
        return 0.0
    value = float(match.group(key))
    return -value if match.group(key + "_side") == "before" else value


def parse_window(text):
    match = WINDOW_RE.match(text)
    if not match:
        fail(f"window '{text}' of the specification is not of the form 'X ns before to Y ns after'")
    low, high = bound_value(match, "low"), bound_value(match, "high")
    if low > high:
        fail(f"window '{text}' ends before it starts")
    return low, high


def read_spec(path):
    """Rows of the window table of section 3.1: (change, receivers, window)."""
    lines = open(path, encoding="utf-8").read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == "3.1 Counting edges")
    except StopIteration:
        fail(f"{path} has no section '3.1 Counting edges'")
    borders = []
    for i in range(start, len(lines)):
        if re.match(r"^=+( +=+)+$", lines[i]):
            borders.append(i)
            if len(borders) == 3:
                break
        elif re.match(r"^\d+\.\d+ ", lines[i]) and i > start:
            break
    if len(borders) != 3:
        fail(f"no window table in section 3.1 of {path}")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b if k + 1 < len(columns) else None].strip()
              for k, (a, b) in enumerate(columns)]
    if header[:1] != ["Change"] or "Receiver" not in header or "Window" not in header:
        fail(f"the table of section 3.1 has the columns {header}, not Change, Receiver and Window")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = []
        for k, (a, b) in enumerate(columns):
            end = columns[k + 1][0] if k + 1 < len(columns) else None
            cells.append(line[a:end].strip())
        if cells[0]:
            rows.append([[cell] if cell else [] for cell in cells])
        elif rows:
            for k, cell in enumerate(cells):
                if cell:
                    rows[-1][k].append(cell)
        elif line.strip():
            fail(f"unparsed line in the table of section 3.1: '{line}'")
    result = []
    receiver_column = header.index("Receiver")
    window_column = header.index("Window")
    for row in rows:
        change = " ".join(row[0])
        receivers = [r.strip() for r in " ".join(row[receiver_column]).split(",") if r.strip()]
        window = " ".join(row[window_column])
        result.append((change, receivers, window))
    return result


def read_ranges(paths):
    ranges = {}
    corners_done = set()
    for path in paths:
        for line in open(path, encoding="utf-8"):
            if not line.startswith("WINDOW"):
                continue
            done = re.match(r"^WINDOW done corner=(\S+)$", line.strip())
            if done:
                corners_done.add(done.group(1))
                continue
            match = re.match(r"^WINDOW (\S+) +corner=(\S+) endpoints=(\d+) miss=(-?[0-9.]+) take=(-?[0-9.]+)$",
                             line.strip())
            if not match:
                fail(f"unparsed line in {path}: '{line.strip()}'")
            name, corner, endpoints, miss, take = match.groups()
            if int(endpoints) == 0:
                fail(f"{name} at the {corner} corner has no endpoint")
            ranges.setdefault(name, {})[corner] = (float(miss), float(take))
    for corner in ("slow", "fast"):
        if corner not in corners_done:
            fail(f"no finished session of the {corner} corner in {', '.join(paths)}")
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spec", required=True, help="interface specification (reStructuredText)")
    parser.add_argument("ranges", nargs="+", help="outputs of flow/crossing_windows.tcl")
    args = parser.parse_args()

    spec = read_spec(args.spec)
    ranges = read_ranges(args.ranges)
    failures = []
    seen = set()
    for change, receivers, text in spec:
        low, high = parse_window(text)
        for receiver in receivers:
            key = (change, receiver)
            if key not in CROSSINGS:
                fail(f"the specification names '{change}' to {receiver}, which this check does not measure")
            name = CROSSINGS[key]
            seen.add(name)
            if name not in ranges or set(ranges[name]) != {"slow", "fast"}:
                fail(f"no range of {name} at both corners")
            miss = min(value[0] for value in ranges[name].values())
            take = max(value[1] for value in ranges[name].values())
            early_margin = miss - low
            late_margin = high - take
            corners = ", ".join(f"{corner} {value[0]:+.3f} to {value[1]:+.3f}"
                                for corner, value in sorted(ranges[name].items()))
            print(f"{name:16s} window {low:+.1f} to {high:+.1f} ns; measured {corners} ns; "
                  f"margins {early_margin:.3f} before, {late_margin:.3f} after")
            if early_margin < 0:
                failures.append(f"{name}: an edge {-miss:.3f} ns before the reference edge may see the change, "
                                f"before the window starts ({low:+.1f} ns)" if miss < 0 else
                                f"{name}: an edge {miss:+.3f} ns from the reference edge may see the change, "
                                f"before the window starts ({low:+.1f} ns)")
            if late_margin < 0:
                failures.append(f"{name}: an edge {take:+.3f} ns from the reference edge may still miss the change, "
                                f"after the window ends ({high:+.1f} ns)")
    missing = set(CROSSINGS.values()) - seen
    if missing:
        fail(f"the specification gives no window for {', '.join(sorted(missing))}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        sys.exit(1)
    print(f"PASS: {len(seen)} crossings inside the windows of the interface specification, section 3.1, "
          f"at the slow and fast corners")


if __name__ == "__main__":
    main()
