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
    ("crossings and resets",       lambda p: p["launch"] != p["capture"] or p["start"] in ("rst_n", "jtag_trst_n")),
    ("rotation",                   lambda p: "u_rotation." in p["end"]),
    ("interpolator",               lambda p: "u_interpolator." in p["end"]),
    ("reorder window",             lambda p: "u_reorder." in p["end"]),
    ("output bus",                 lambda p: "u_output." in p["end"] or p["end"].startswith("out_")),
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
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        halves = re.split(r"^\s*-?\d+\.\d+\s+data arrival time", block, maxsplit=1, flags=re.M)
        if slack is None or len(clocks) < 2 or len(halves) != 2:
            fail(f"unreadable path from {start} to {end}")

        # Launch: clock tree up to the start's clock pin, then cells and wires
        tree, cells, wires, last_pin = 0.0, 0.0, 0.0, end
        in_data = False
        for line in halves[0].splitlines():
            point = POINT.match(line)
            if not point:
                continue
            delay, pin = float(point.group(1)), point.group(3)
            if not in_data:
                tree += delay
                if pin == start or pin.startswith(start + "/"):
                    in_data = True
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
                            ("setup", "library setup time"), ("max_delay", "max_delay"),
                            ("output", "output external delay")):
            found = re.search(VALUE.format(label), capture, re.M)
            terms[name] = float(found.group(1)) if found else 0.0

        period = float(clocks[1][0]) - float(clocks[0][0])
        path = {"start": start, "end": last_pin, "slack": float(slack.group(1)), "launch": clocks[0][1],
                "capture": clocks[1][1], "period": period, "cell": cells, "wire": wires,
                "clock": tree - capture_tree - terms["crpr"],
                "margin": -terms["uncertainty"] - terms["setup"] - terms["output"]}

        # The shares must add up to the reported slack
        residual = period - path["cell"] - path["wire"] - path["clock"] - path["margin"] - path["slack"]
        if abs(residual) > 0.002 and "max_delay" not in capture:
            fail(f"path to {end}: shares leave {residual:.4f} ns unexplained")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks output of flow/grade_paths.tcl")
    parser.add_argument("--failing", type=int, required=True, help="failing endpoints that the timer counted")
    args = parser.parse_args()

    paths = parse(Path(args.report).read_text())
    if len(paths) != args.failing:
        fail(f"{len(paths)} paths read, {args.failing} failing endpoints counted")

    table = {name: [] for name, _ in CLASSES}
    for path in paths:
        name = next(name for name, rule in CLASSES if rule(path))
        table[name].append(path)

    print(f"{'Class':28s} {'Count':>5s} {'Worst':>8s} {'Cells':>7s} {'Wires':>7s} {'Clock':>7s} {'Margin':>7s}  Worst path")
    for name, members in table.items():
        if not members:
            print(f"{name:28s} {0:5d}")
            continue
        worst = min(members, key=lambda path: path["slack"])
        print(f"{name:28s} {len(members):5d} {worst['slack']:+8.3f} {worst['cell']:7.3f} {worst['wire']:7.3f} "
              f"{worst['clock']:+7.3f} {worst['margin']:+7.3f}  {worst['start']} -> {worst['end']}")
    print(f"{'Total':28s} {len(paths):5d}")


if __name__ == "__main__":
    main()
