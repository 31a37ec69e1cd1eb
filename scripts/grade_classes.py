#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_classes.py  Failing setup paths sorted into design classes
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# First matching rule names the class
CLASSES = [
    ("SRAM read capture",          lambda p: p["start"].endswith("u_macro")),
    ("read-add-write into B_DIN",  lambda p: "u_slice." in p["end"] and "u_slice." in p["start"]),
    ("output bus",                 lambda p: "u_output." in p["end"] or p["end"].startswith("out_")),
    ("crossings and resets",       lambda p: p["launch"] != p["capture"] or p["recovery"]
                                             or p["start"] in ("rst_n", "jtag_trst_n")),
    ("rotation",                   lambda p: "u_rotation." in p["end"]),
    ("interpolator",               lambda p: "u_interpolator." in p["end"]),
    ("reorder window",             lambda p: "u_reorder." in p["end"]),
    ("BIST compare",               lambda p: "u_bist." in p["end"]),
    ("other",                      lambda p: True),
]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Pins that a cell drives; every other pin on a path receives a wire
OUTPUT_PIN = re.compile(r"/(X|Y|Q|Q_N|p2c|pad|GCLK|A_DOUT\[\d+\])$")
POINT = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)")
VALUE = r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+{}"


# One path of report_checks -format full_clock_expanded -fields {input_pin}
def parse(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        clocks = re.findall(r"^\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+clock (\S+) \((?:rise|fall) edge\)", block, re.M)
        owners = re.findall(r"clocked by (\S+?)\)", block)
        bound = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+max_delay", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        halves = re.split(r"^\s*-?\d+\.\d+\s+data arrival time", block, maxsplit=1, flags=re.M)
        if slack is None or len(halves) != 2 or (len(clocks) < 2 and bound is None):
            fail(f"unreadable path from {start} to {end}")

        # A bound that ignores clock latency has no clock lines; the path then
        # starts at the register's clock pin
        if bound is not None:
            period = float(bound.group(1))
            launch_clock = owners[0] if owners else start
            capture_clock = owners[-1] if len(owners) > 1 else end
        else:
            period = float(clocks[1][0]) - float(clocks[0][0])
            launch_clock, capture_clock = clocks[0][1], clocks[1][1]

        # Launch: clock tree up to the start's clock pin, then cells and wires
        tree, cells, wires, last_pin = 0.0, 0.0, 0.0, end
        in_data = bound is not None
        for line in halves[0].splitlines():
            point = POINT.match(line)
            if not point:
                continue
            delay, pin = float(point.group(1)), point.group(3)
            if not in_data:
                tree += delay
                if pin == start or pin.startswith(start + "/"):
                    in_data = True
            elif pin.startswith(start + "/") and not OUTPUT_PIN.search(pin):
                continue
            elif OUTPUT_PIN.search(pin):
                cells += delay
            else:
                wires += delay
                last_pin = pin

        # Capture: clock tree up to the end's clock pin
        capture = halves[1].split("data required time")[0]
        capture_tree = 0.0
        for line in capture.splitlines():
            point = POINT.match(line)
            if point:
                capture_tree += float(point.group(1))
        terms = {}
        for name, label in (("uncertainty", "clock uncertainty"), ("crpr", "clock reconvergence pessimism"),
                            ("setup", "library (?:setup|recovery) time"), ("max_delay", "max_delay"),
                            ("output", "output external delay")):
            found = re.search(VALUE.format(label), capture, re.M)
            terms[name] = float(found.group(1)) if found else 0.0

        path = {"start": start, "end": last_pin, "slack": float(slack.group(1)), "launch": launch_clock,
                "recovery": re.search(r"\(recovery check", block) is not None,
                "capture": capture_clock, "period": period, "cell": cells, "wire": wires,
                "clock": tree - capture_tree - terms["crpr"],
                "margin": -terms["uncertainty"] - terms["setup"] - terms["output"]}

        # The shares must add up to the reported slack
        residual = period - path["cell"] - path["wire"] - path["clock"] - path["margin"] - path["slack"]
        if abs(residual) > 0.002:
            fail(f"path to {end}: shares leave {residual:.4f} ns unexplained")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks output of flow/grade_paths.tcl")
    parser.add_argument("--failing", type=int, required=True, help="failing endpoints that the timer counted")
    parser.add_argument("--slack-max", type=float, default=1.0, help="slack bound of the report, ns")
    args = parser.parse_args()

    paths = parse(Path(args.report).read_text())
    failing = [path for path in paths if path["slack"] < 0]
    if len(failing) != args.failing:
        fail(f"{len(failing)} failing paths read, {args.failing} failing endpoints counted")
    if any(path["slack"] > args.slack_max for path in paths):
        fail(f"a path above the slack bound of {args.slack_max} ns")

    table = {name: [] for name, _ in CLASSES}
    for path in paths:
        name = next(name for name, rule in CLASSES if rule(path))
        table[name].append(path)

    print(f"{'Class':28s} {'Fail':>5s} {'Near':>5s} {'Worst':>8s} {'Cells':>7s} {'Wires':>7s} {'Clock':>7s} "
          f"{'Margin':>7s}  Worst path")
    for name, members in table.items():
        if not members:
            print(f"{name:28s} {0:5d} {0:5d} {'>' + format(args.slack_max, '+.3f'):>8s}")
            continue
        worst = min(members, key=lambda path: path["slack"])
        misses = sum(1 for path in members if path["slack"] < 0)
        print(f"{name:28s} {misses:5d} {len(members) - misses:5d} {worst['slack']:+8.3f} {worst['cell']:7.3f} "
              f"{worst['wire']:7.3f} {worst['clock']:+7.3f} {worst['margin']:+7.3f}  {worst['start']} -> {worst['end']}")
    print(f"{'Total':28s} {len(failing):5d} {len(paths) - len(failing):5d}")


if __name__ == "__main__":
    main()
