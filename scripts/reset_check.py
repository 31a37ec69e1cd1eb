#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_check.py  Four-state reset check of the netlist and the RTL
# ---------------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from netsim_common import (CELLS, ROOT, SRAM_CORE, SRAM_TOP, TESTS, WORK, fail, pick_netlist, simulate,
                           write_file_list)

TESTBENCH = TESTS / "reset_check_tb.sv"


# The fault case ties the reset pin of every flip-flop whose name matches
# high, as if those registers had been written without a reset.
def drop_resets(netlist, pattern, work):
    text = netlist.read_text()
    matcher = re.compile(pattern)
    instance = re.compile(r"(sg13g2_sdfrbpq?_\d+\s+\\?(\S+)\s*\()(.*?)(\);)", re.S)
    names = []

    def rewrite(found):
        if not matcher.search(found.group(2)):
            return found.group(0)
        body, count = re.subn(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", found.group(3))
        if count != 1:
            fail(f"{found.group(2)} has no single RESET_B pin")
        names.append(found.group(2))
        return found.group(1) + body + found.group(4)

    text = instance.sub(rewrite, text)
    if not names:
        fail(f"no flip-flop matches {pattern}")
    for name in names:
        print(f"fault: {name} without reset")
    copy = Path(work) / "netlist_no_reset.v"
    copy.write_text(text)
    return copy


def rtl_file_list(work):
    sources = [ROOT / line.strip() for line in (ROOT / "rtl" / "files.f").read_text().splitlines()
               if line.strip() and not line.startswith("#")]
    files = [*sources, ROOT / "tb" / "sg13g2_io_pads.sv", *CELLS[:2], SRAM_CORE, SRAM_TOP, TESTBENCH]
    for path in files:
        if not path.is_file():
            fail(f"simulation input {path} not found")
    file_list = Path(work) / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    return file_list


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", action="store_true", help="check the RTL instead of the netlist")
    parser.add_argument("--work", default=str(WORK / "reset"))
    parser.add_argument("--fault-no-reset", metavar="REGEX")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        design = "RTL"
        file_list = rtl_file_list(work)
    else:
        netlist = pick_netlist(args.netlist)
        if args.fault_no_reset:
            netlist = drop_resets(netlist, args.fault_no_reset, work)
        design = netlist.name
        file_list = write_file_list(work, TESTBENCH, netlist)

    status, log = simulate(work, file_list, "reset_check_tb", [], "reset_check.log")

    keep = ("fault", "PASS", "FAIL", "ERROR", "FATAL", "latest")
    verdicts = [line for line in log.splitlines() if line.lstrip().startswith(keep)]
    print("\n".join(verdicts or log.splitlines()[-15:]))
    if status != 0 or "PASS: reset check" not in log:
        fail(f"reset check of {design} (status {status}, log {work}/reset_check.log)")
    print(f"PASS: reset check of {design}")


if __name__ == "__main__":
    main()
