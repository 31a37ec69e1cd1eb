#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_read_capture.py  Nothing between A_DOUT and its register
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Every A_DOUT pin of every SRAM drives the D pin "
                                     "of its slice's read-data register and nothing else")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_2P_1024x32_c2_bm_bist")
    parser.add_argument("--register", default=r"\.read_data_q\[(\d+)\]")
    parser.add_argument("--flop", default=r"^sg13g2_(s?dfrbp|dfrbpq|sdfrbpq)")
    parser.add_argument("--bits", type=int, default=32)
    return parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def main():
    args = parse_arguments()
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"{args.def_file} can't be read: {error}")

    masters = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if match:
            masters[plain(match.group(1))] = match.group(2)
    macros = sorted(name for name, master in masters.items() if master == args.macro)
    if not macros:
        fail(f"no {args.macro} in {args.def_file}")

    # Connections of each net, read before its first '+' (the routing)
    pin_net = {}
    net_pins = defaultdict(list)
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net = plain(match.group(1))
        head = match.group(2).split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            inst, pin = plain(inst), plain(pin)
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            net_pins[net].append((inst, pin))

    faults = []
    checked = 0
    for macro in macros:
        slice_name = macro.rsplit(".u_sram", 1)[0]
        for bit in range(args.bits):
            pin = f"A_DOUT[{bit}]"
            net = pin_net.get((macro, pin))
            if net is None:
                faults.append(f"{macro}/{pin} has no net")
                continue
            checked += 1
            loads = [(inst, name) for inst, name in net_pins[net] if (inst, name) != (macro, pin)]
            registers = []
            for inst, name in loads:
                master = masters.get(inst, "?")
                register = re.search(args.register, inst)
                if (name == "D" and re.search(args.flop, master) and register
                        and inst.startswith(slice_name + ".") and int(register.group(1)) == bit):
                    registers.append(inst)
                else:
                    faults.append(f"{macro}/{pin} net {net} reaches {inst}/{name} ({master})")
            if not registers:
                faults.append(f"{macro}/{pin} net {net} reaches no read-data register of bit {bit}")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        fail(f"read capture, {len(faults)} fault(s) on the {checked} A_DOUT nets of {len(macros)} SRAMs")
    print(f"PASS: read capture, each of the {checked} A_DOUT nets of {len(macros)} SRAMs drives "
          f"only the D pin of its read-data register")


if __name__ == "__main__":
    main()
