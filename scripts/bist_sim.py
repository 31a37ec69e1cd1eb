#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bist_sim.py  Memory BIST through the TAP on the routed netlist
# ---------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from netsim_common import CASES, SRAM_CORE, TESTS, WORK, fail, pick_netlist, simulate, write_file_list

READ_LINE = re.compile(r"(dr_([ab])_r\s*<=\s*mem_arr\[([AB])_ADDR_MUX\])\s*;")
DECL_LINE = "reg [P_DATA_WIDTH-1:0] dr_b_r;"


# The faulty model is a run-time copy of the kit's file, so that no kit file
# enters the repository. Each plain read of the copy passes through
# read_fault().
def faulty_sram_model(work):
    text = SRAM_CORE.read_text()
    if DECL_LINE not in text or len(READ_LINE.findall(text)) != 2:
        fail(f"{SRAM_CORE.name} no longer has the lines that the fault is inserted at")
    insert = (CASES / "sram_read_fault.svh").read_text()
    text = text.replace(DECL_LINE, DECL_LINE + "\n\n" + insert, 1)
    text = READ_LINE.sub(lambda m: f"{m.group(1)} ^ read_fault({m.group(3)}_ADDR_MUX);", text)
    model = Path(work) / "sram_core_faulty.sv"
    model.write_text(text)
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--work", default=str(WORK / "bist"))
    parser.add_argument("--fault-lane", type=int)
    parser.add_argument("--fault-bank", type=int, default=1)
    parser.add_argument("--fault-address", type=int, default=613)
    parser.add_argument("--fault-bit", type=int, default=19)
    parser.add_argument("--test-bench", default=str(TESTS / "bist_tap_tb.sv"))
    parser.add_argument("--core-period", type=float, default=10.0, help="ns")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = pick_netlist(args.netlist)

    plusargs = [f"+core_period_ns={args.core_period}"]
    sram_core = SRAM_CORE
    if args.fault_lane is not None:
        sram_core = faulty_sram_model(work)
        plusargs += [f"+sram_fault_path=u_lane{args.fault_lane}.u_accumulator.g_slice[{args.fault_bank}]",
                     f"+sram_fault_address={args.fault_address}",
                     f"+sram_fault_bit={args.fault_bit}"]

    file_list = write_file_list(work, Path(args.test_bench), netlist, sram_core=sram_core)
    status, log = simulate(work, file_list, "bist_tap_tb", plusargs, "bist.log")

    keep = ("core period", "fault", "BIST", "FIGURE", "done seen", "PASS", "FAIL", "ERROR", "FATAL")
    verdicts = [line for line in log.splitlines() if line.lstrip().startswith(keep)]
    print("\n".join(verdicts or log.splitlines()[-15:]))
    if status != 0 or "PASS: BIST from the TAP" not in log:
        fail(f"BIST simulation of {netlist.name} (status {status}, log {work}/bist.log)")
    print(f"PASS: BIST from the TAP on {netlist.name} at a core period of {args.core_period} ns")


if __name__ == "__main__":
    main()
