# ---------------------------------------------------------------------------
# netsim_common.py  Common parts of the netlist simulations
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
WRAPPER   = ROOT / "tools" / "netlist_sim.sh"
TESTS     = ROOT / "tests"
CASES     = TESTS / "cases"
BUILD     = ROOT / "build"
WORK      = BUILD / "netsim"

if not os.environ.get("PDK_ROOT"):
    print("FAIL: PDK_ROOT is not set")
    sys.exit(1)

KIT_REF   = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
CELLS     = [KIT_REF / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
             KIT_REF / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             KIT_REF / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
SRAM_CORE = KIT_REF / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
SRAM_TOP  = KIT_REF / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
STUBS     = CASES / "physical_cells.v"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def pick_netlist(given):
    if given:
        path = Path(given)
        if not path.is_file():
            fail(f"netlist {path} not found")
        return path
    pnr = Path(os.environ.get("PNR_DIR") or BUILD / "pnr")
    for name in ("6_final.v", "5_route.v"):
        if (pnr / name).is_file():
            return pnr / name
    fail(f"no routed netlist in {pnr}")


# ---------------------------------------------------------------------------
# Scan chain definition
# ---------------------------------------------------------------------------

CHAIN_LINE   = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s*$")
ELEMENT_LINE = re.compile(r"^\s+(rise|fall|lockup)\s+(\S+)\s*$")


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        fail(f"scan chain definition {path} not found")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        head = CHAIN_LINE.match(line)
        element = ELEMENT_LINE.match(line)
        if head:
            chains.append({"index":    int(head.group(1)),
                           "scan_in":  head.group(2),
                           "scan_out": head.group(3),
                           "stages":   int(head.group(4)),
                           "cells":    int(head.group(5)),
                           "elements": []})
        elif element and chains:
            name = element.group(2).replace("\\[", "[").replace("\\]", "]")
            chains[-1]["elements"].append((element.group(1), name))
        else:
            fail(f"{path}:{number}: line not understood")
    if [chain["index"] for chain in chains] != list(range(8)):
        fail(f"{path} does not define chains 0 to 7 in order")
    for chain in chains:
        flops = sum(1 for kind, _ in chain["elements"] if kind != "lockup")
        if flops != chain["cells"]:
            fail(f"chain {chain['index']} lists {flops} flip-flops, its head line {chain['cells']}")
    return chains


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def write_file_list(work, testbench, netlist, sram_core=SRAM_CORE, extra=()):
    for path in CELLS + [sram_core, SRAM_TOP, STUBS, testbench, netlist]:
        if not Path(path).is_file():
            fail(f"simulation input {path} not found")
    files = [*CELLS, sram_core, SRAM_TOP, STUBS, *extra, testbench, netlist]
    file_list = Path(work) / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    return file_list


def simulate(work, file_list, top, plusargs, log_name):
    if not WRAPPER.is_file():
        fail(f"{WRAPPER} not found")
    log = Path(work) / log_name
    command = [str(WRAPPER), str(Path(work) / "sim"), str(file_list), top, *plusargs]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    return result.returncode, log.read_text(errors="replace")
