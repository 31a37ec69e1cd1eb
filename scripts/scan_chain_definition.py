#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chain_definition.py  Scan chain definition traced from the netlist
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
SCAN_CLOCK_PORT = "clk_core"
SPARE_PREFIX = "spare_"

INSTANCE = re.compile(r"^ (\w+) +(\\\S+ |\S+) *\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]*)\s*\)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}
CASE = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]")
HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s*$")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# ===========================================================================
# Inputs
# ===========================================================================

# Gate functions by cell name without its drive suffix
GATES = {
    "buf": lambda v: v["A"],
    "dlygate4sd1": lambda v: v["A"],
    "dlygate4sd2": lambda v: v["A"],
    "dlygate4sd3": lambda v: v["A"],
    "inv": lambda v: logic_not(v["A"]),
    "and2": lambda v: logic_and(v["A"], v["B"]),
    "and3": lambda v: logic_and(v["A"], v["B"], v["C"]),
    "and4": lambda v: logic_and(v["A"], v["B"], v["C"], v["D"]),
    "or2": lambda v: logic_or(v["A"], v["B"]),
    "or3": lambda v: logic_or(v["A"], v["B"], v["C"]),
    "or4": lambda v: logic_or(v["A"], v["B"], v["C"], v["D"]),
    "nand2": lambda v: logic_not(logic_and(v["A"], v["B"])),
    "nand3": lambda v: logic_not(logic_and(v["A"], v["B"], v["C"])),
    "nand4": lambda v: logic_not(logic_and(v["A"], v["B"], v["C"], v["D"])),
    "nor2": lambda v: logic_not(logic_or(v["A"], v["B"])),
    "nor3": lambda v: logic_not(logic_or(v["A"], v["B"], v["C"])),
    "nor4": lambda v: logic_not(logic_or(v["A"], v["B"], v["C"], v["D"])),
    "nand2b": lambda v: logic_not(logic_and(logic_not(v["A_N"]), v["B"])),
    "nor2b": lambda v: logic_not(logic_or(v["A"], logic_not(v["B_N"]))),
    "mux2": lambda v: v["A1"] if v["S"] == 1 else v["A0"] if v["S"] == 0 else
                      (v["A0"] if v["A0"] == v["A1"] else None),
}


def logic_not(a):
    return None if a is None else 1 - a


def logic_and(*inputs):
    if 0 in inputs:
        return 0
    return None if None in inputs else 1


def logic_or(*inputs):
    if 1 in inputs:
        return 1
    return None if None in inputs else 0


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), plain(match.group(2))
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        if not self.cells:
            fail(f"no instances read from {path}")

    def pin(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            fail(f"{instance} ({self.cells[instance]}) has no connection on {pin}")
        return net

    def pad_of_port(self, port, pad_pin="pad"):
        for name, pins in self.pins.items():
            if self.cells[name].startswith("sg13g2_IOPad") and pins.get(pad_pin) == port:
                return name
        fail(f"no pad drives or receives port {port}")

    # Back through buffers, delay cells and inverters to the cell that drives
    # the net; returns that cell, its pin and the count of inversions
    def source(self, net, through_clock_gates=False):
        inversions = 0
        for _ in range(256):
            if net not in self.driver:
                fail(f"net {net} has no driver")
            name, pin = self.driver[net]
            cell = self.cells[name]
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = self.pin(name, "A")
            elif cell.startswith("sg13g2_inv_"):
                inversions += 1
                net = self.pin(name, "A")
            elif through_clock_gates and cell.startswith("sg13g2_slgcp_"):
                net = self.pin(name, "CLK")
            else:
                return name, pin, inversions
        fail(f"trace from net {net} does not end")

    # Value of a net with the given pads' inputs held; None where it depends
    # on anything else
    def value(self, net, held, depth=0):
        if depth > 64 or net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell = self.cells[name]
        if name in held:
            return held[name]
        if cell.startswith("sg13g2_tiehi"):
            return 1
        if cell.startswith("sg13g2_tielo"):
            return 0
        gate = GATES.get(re.sub(r"^sg13g2_|_\d+$", "", cell))
        if gate is None:
            return None
        inputs = {input_pin: self.value(input_net, held, depth + 1)
                  for input_pin, input_net in self.pins[name].items() if input_pin not in OUTPUT_PINS}
        try:
            return gate(inputs)
        except KeyError:
            fail(f"{name} ({cell}) lacks an input pin")


def read_stitch_record(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            index = int(header.group(1))
            current = {"scan_in": header.group(2), "scan_out": header.group(3),
                       "stages": int(header.group(4)), "cells": int(header.group(5)), "members": []}
            chains[index] = current
            continue
        fields = line.split()
        if current is None or len(fields) != 2 or fields[0] not in ("rise", "fall", "lockup"):
            fail(f"{path}:{number}: unread line: {line.strip()}")
        current["members"].append((fields[0], plain(fields[1])))
    return chains


def read_case_values(paths):
    values = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = CASE.match(line)
            if match and match.group(2) in ("test_mode", "scan_en"):
                values[match.group(2)] = int(match.group(1))
    return values


# ===========================================================================
# Clocks
# ===========================================================================

class Clocks:
    def __init__(self, netlist, test_modes):
        self.netlist = netlist
        self.test_modes = test_modes
        self.cache = {}

    def port_of(self, pad):
        return self.netlist.pin(pad, "pad")

    # Functional clock of a clock net, and the inversions from the clk_core
    # port to it in test mode
    def trace(self, net):
        if net in self.cache:
            return self.cache[net]
        netlist = self.netlist
        name, pin, inversions = netlist.source(net, through_clock_gates=True)
        cell = netlist.cells[name]
        if cell.startswith("sg13g2_IOPadIn"):
            result = (self.port_of(name), self.port_of(name), inversions)
        elif cell.startswith("sg13g2_mux2_"):
            select = netlist.pin(name, "S")
            if any(netlist.value(select, held) != 1 for held in self.test_modes.values()):
                fail(f"clock multiplexer {name} does not select A1 in shift and capture")
            functional, _, _ = self.trace(netlist.pin(name, "A0"))
            test, _, test_inversions = self.trace(netlist.pin(name, "A1"))
            result = (functional, test, inversions + test_inversions)
        else:
            fail(f"clock net {net} starts at {name} ({cell}), neither a pad nor a clock multiplexer")
        self.cache[net] = result
        return result


# ===========================================================================
# Chains
# ===========================================================================

def trace_chain(netlist, index, shift_pins):
    scan_out = f"out_data[{index}]"
    scan_in = f"lane{index // 2}_data[{index % 2}]"

    # Repair may put buffers or pairs of inverters between the multiplexer
    # and the pad
    out_pad = netlist.pad_of_port(scan_out)
    mux, _, pad_inversions = netlist.source(netlist.pin(out_pad, "c2p"))
    if not netlist.cells[mux].startswith("sg13g2_mux2_") or pad_inversions % 2:
        fail(f"{scan_out} is not driven by a test multiplexer")
    if netlist.value(netlist.pin(mux, "S"), shift_pins) != 1:
        fail(f"the scan-out multiplexer {mux} of chain {index} does not select the chain in shift")

    # From scan-out back to scan-in
    reverse = []
    inversions_after = pad_inversions
    name, pin, inversions = netlist.source(netlist.pin(mux, "A1"))
    for _ in range(100000):
        cell = netlist.cells[name]
        inversions_after += inversions
        if cell.startswith("sg13g2_IOPadIn"):
            port = netlist.pin(name, "pad")
            if port != scan_in:
                fail(f"chain {index} starts at {port}, not {scan_in}")
            break
        if cell.startswith("sg13g2_sdfrbp"):
            reverse.append((name, cell, inversions_after))
            name, pin, inversions = netlist.source(netlist.pin(name, "SCD"))
        elif cell.startswith("sg13g2_dllrq"):
            reverse.append((name, cell, inversions_after))
            name, pin, inversions = netlist.source(netlist.pin(name, "D"))
        else:
            fail(f"chain {index} passes {name} ({cell}), neither a scan cell nor a lockup latch")
    else:
        fail(f"chain {index} does not reach its scan-in")

    # Inversions are counted from scan-out, and polarity is given from scan-in
    total = inversions_after
    members = []
    for name, cell, after in reversed(reverse):
        members.append({"name": name, "cell": cell, "inverted": (total - after) % 2 == 1})
    return scan_in, scan_out, members


def assign_stages(members):
    stage = 0
    previous_edge = None
    for member in members:
        if member["kind"] == "lockup":
            member["stage"] = stage
            continue
        # A rising-edge cell behind a falling-edge one takes its bit in the
        # same shift cycle
        if not (previous_edge == "fall" and member["edge"] == "rise"):
            stage += 1
        member["stage"] = stage
        previous_edge = member["edge"]
    return stage


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="stitch record of flow/scan_stitch.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--shift-sdc", nargs="+", required=True)
    parser.add_argument("--capture-sdc", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in [args.chains, args.netlist, *args.shift_sdc, *args.capture_sdc]:
        if not Path(path).is_file():
            fail(f"cannot read {path}")

    record = read_stitch_record(args.chains)
    if sorted(record) != list(range(CHAIN_COUNT)):
        fail(f"the stitch record lists chains {sorted(record)}, not 0 to {CHAIN_COUNT - 1}")

    netlist = Netlist(args.netlist)
    test_mode_pad = netlist.pad_of_port("test_mode")
    scan_en_pad = netlist.pad_of_port("scan_en")

    # Test pin values: case analysis of each mode. scan_en is left free in
    # shift, where it is timed, and is 1 there because it selects the scan
    # data of every scan cell.
    shift = read_case_values(args.shift_sdc)
    capture = read_case_values(args.capture_sdc)
    for mode, values in (("shift", shift), ("capture", capture)):
        if values.get("test_mode") != 1:
            fail(f"the {mode} constraints do not hold test_mode at 1")
    if capture.get("scan_en") != 0:
        fail("the capture constraints do not hold scan_en at 0")
    if "scan_en" in shift:
        fail("the shift constraints hold scan_en constant, so its shift paths are untimed")
    shift["scan_en"] = 1
    held = {mode: {test_mode_pad: values["test_mode"], scan_en_pad: values["scan_en"]}
            for mode, values in (("shift", shift), ("capture", capture))}

    # Spare flip-flops stay out of the chains with their inputs tied
    scan_flops = [name for name, cell in netlist.cells.items()
                  if cell.startswith("sg13g2_sdfrbp") and not name.startswith(SPARE_PREFIX)]
    spare_flops = [name for name, cell in netlist.cells.items()
                   if cell.startswith("sg13g2_sdfrbp") and name.startswith(SPARE_PREFIX)]
    for name in scan_flops:
        enable = netlist.pin(name, "SCE")
        if netlist.value(enable, held["shift"]) != 1 or netlist.value(enable, held["capture"]) != 0:
            fail(f"the scan enable of {name} is not 1 in shift and 0 in capture")
    clocks = Clocks(netlist, held)

    chains = []
    for index in range(CHAIN_COUNT):
        scan_in, scan_out, members = trace_chain(netlist, index, held["shift"])
        for member in members:
            clock_pin = "GATE_N" if member["cell"].startswith("sg13g2_dllrq") else "CLK"
            functional, test, inversions = clocks.trace(netlist.pin(member["name"], clock_pin))
            if test != SCAN_CLOCK_PORT:
                fail(f"{member['name']} is clocked from {test} in test mode, not {SCAN_CLOCK_PORT}")
            member["tree"] = functional
            if clock_pin == "GATE_N":
                member["kind"] = "lockup"
                member["edge"] = "high" if inversions % 2 else "low"
            else:
                member["kind"] = "flop"
                member["edge"] = "fall" if inversions % 2 else "rise"
        stages = assign_stages(members)

        # Against the stitch record
        expected = record[index]
        if (expected["scan_in"], expected["scan_out"]) != (scan_in, scan_out):
            fail(f"chain {index}: the stitch record gives {expected['scan_in']} to {expected['scan_out']}, "
                 f"the netlist {scan_in} to {scan_out}")
        flops = [member for member in members if member["kind"] == "flop"]
        if len(expected["members"]) != len(members):
            fail(f"chain {index}: the stitch record lists {len(expected['members'])} cells and latches, "
                 f"the netlist chain has {len(members)}")
        for position, ((kind, name), member) in enumerate(zip(expected["members"], members), 1):
            traced = "lockup" if member["kind"] == "lockup" else member["edge"]
            if (kind, name) != (traced, member["name"]):
                fail(f"chain {index} position {position}: the stitch record has {kind} {name}, "
                     f"the netlist {traced} {member['name']}")
        if expected["cells"] != len(flops) or expected["stages"] != stages:
            fail(f"chain {index}: the stitch record counts {expected['stages']} stages and "
                 f"{expected['cells']} cells, the netlist {stages} and {len(flops)}")
        chains.append((index, scan_in, scan_out, stages, members))

    on_chains = sum(1 for *_, members in chains for member in members if member["kind"] == "flop")
    chained_spares = [member["name"] for *_, members in chains for member in members
                      if member["name"].startswith(SPARE_PREFIX)]
    if chained_spares:
        fail(f"spare flip-flop {chained_spares[0]} stands in a chain")
    if on_chains != len(scan_flops):
        fail(f"{len(scan_flops)} scan cells in the netlist, {on_chains} on the chains")
    lengths = [stages for _, _, _, stages, _ in chains]
    if max(lengths) - min(lengths) > 1:
        fail(f"chains of {min(lengths)} to {max(lengths)} stages are not balanced within one")

    # -----------------------------------------------------------------------
    # Definition
    # -----------------------------------------------------------------------

    lines = [
        "# Scan chain definition of xrf_chip",
        "# Generated by scripts/scan_chain_definition.py from the final netlist, the",
        "# stitch record of flow/scan_stitch.tcl and the scan constraints.",
        "#",
        "# In shift and capture every clock tree takes the clk_core port, so edge is",
        "# the edge of that port at which a flop takes its bit, and for a lockup",
        "# latch the level of that port at which it is transparent. tree is the",
        "# clock that the cell runs on in operation. Stage counts shift cycles from",
        "# scan-in; polarity - marks a cell that holds the scan-in bit inverted.",
        "",
        "test_pins  mode     test_mode  scan_en",
        f"test_pins  shift    {shift['test_mode']:<10d} {shift['scan_en']}",
        f"test_pins  capture  {capture['test_mode']:<10d} {capture['scan_en']}",
        f"scan_clock {SCAN_CLOCK_PORT}",
        "",
        "# chain  scan_in        scan_out      stages  flops  latches",
    ]
    for index, scan_in, scan_out, stages, members in chains:
        flops = sum(1 for member in members if member["kind"] == "flop")
        lines.append(f"chain {index}  {scan_in:<14} {scan_out:<13} {stages:6d} {flops:6d} {len(members) - flops:8d}")
    for index, scan_in, scan_out, stages, members in chains:
        lines += ["", f"# chain {index}: {scan_in} to {scan_out}, {stages} stages",
                  "#   stage  kind    edge  tree       polarity  cell              instance"]
        for member in members:
            polarity = "-" if member["inverted"] else "+"
            lines.append(f"  {member['stage']:7d}  {member['kind']:<6}  {member['edge']:<4}  "
                         f"{member['tree']:<9}  {polarity:<8}  {member['cell']:<16}  {member['name']}")

    Path(args.output).write_text("\n".join(lines) + "\n")
    total_flops = sum(1 for *_, members in chains for member in members if member["kind"] == "flop")
    total_latches = sum(len(members) for *_, members in chains) - total_flops
    print(f"PASS: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} stages, "
          f"{total_flops} scan cells and {total_latches} lockup latches, as stitched; "
          f"{len(spare_flops)} spare flip-flops outside the chains")


if __name__ == "__main__":
    main()
