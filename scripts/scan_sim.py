#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_sim.py  Shift simulation of the routed netlist's scan chains
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from netsim_common import TESTS, WORK, fail, pick_netlist, read_chains, simulate, write_file_list


# The fault case takes one flip-flop out of a chain by feeding the next
# element's scan input from the scan input of the one before it.
def bypass_element(netlist, chains, chain_index, work):
    elements = chains[chain_index]["elements"]
    middle = len(elements) // 2
    for position in range(middle, len(elements) - 1):
        kind, name = elements[position]
        next_kind, next_name = elements[position + 1]
        if kind == "rise" and next_kind == "rise":
            break
    else:
        fail(f"chain {chain_index} has no two rising flip-flops in a row")

    text = netlist.read_text()
    scan_data = {}
    for instance in (name, next_name):
        pattern = re.compile(r"\s\\?" + re.escape(instance) + r" \s*\((.*?)\);", re.S)
        found = pattern.search(text)
        if not found:
            fail(f"instance {instance} not in {netlist}")
        pin = re.search(r"\.SCD\(([^()]*)\)", found.group(1))
        scan_data[instance] = (found, pin)

    found, pin = scan_data[next_name]
    body = found.group(1)
    rewired = body[:pin.start(1)] + scan_data[name][1].group(1) + body[pin.end(1):]
    text = text[:found.start(1)] + rewired + text[found.end(1):]
    copy = Path(work) / "netlist_bypass.v"
    copy.write_text(text)
    print(f"fault: {name} taken out of chain {chain_index}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default=str(WORK / "scan"))
    parser.add_argument("--fault-bypass", type=int, metavar="CHAIN")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = pick_netlist(args.netlist)
    chains = read_chains(args.chains)
    if args.fault_bypass is not None:
        netlist = bypass_element(netlist, chains, args.fault_bypass, work)

    file_list = write_file_list(work, TESTS / "scan_shift_tb.sv", netlist)
    plusargs = [f"+stages{chain['index']}={chain['stages']}" for chain in chains]
    status, log = simulate(work, file_list, "scan_shift_tb", plusargs, "scan_shift.log")

    verdicts = [line for line in log.splitlines() if line.startswith(("chain ", "PASS", "FAIL"))]
    print("\n".join(verdicts or log.splitlines()[-15:]))
    if status != 0 or "PASS: scan shift" not in log:
        fail(f"scan shift simulation of {netlist.name} (status {status}, log {work}/scan_shift.log)")
    print(f"PASS: scan shift of {netlist.name}, all {len(chains)} chains")


if __name__ == "__main__":
    main()
