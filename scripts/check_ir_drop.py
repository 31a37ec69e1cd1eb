# ---------------------------------------------------------------------------
# check_ir_drop.py  Static IR drop at the power margin
# ---------------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# No bytecode cache in the scripts folder
sys.dont_write_bytecode = True
from check_hold_share import read_components, read_lef_cells  # noqa: E402

SCRIPT_DIR = Path(__file__).resolve().parent
DROP_LINE = re.compile(r"Worstcase IR drop:\s*([-+0-9.eE]+)\s*V")
PAD_LINE = re.compile(r"^IR_PAD (\S+) (\S+) (\d+)$", re.MULTILINE)
NOT_A_NUMBER = re.compile(r"(?<![\w.])-?(nan|inf)\b")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check the static IR drop of VDD and VSS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc-func", nargs="+", required=True)
    parser.add_argument("--sdc-shift", nargs="+", required=True)
    parser.add_argument("--func-activity", type=float, default=0.15, help="toggles a cycle, functional")
    parser.add_argument("--func-period", type=float, default=10.0, help="ns")
    parser.add_argument("--shift-activity", type=float, default=0.5, help="toggles a cycle, shift")
    parser.add_argument("--shift-period", type=float, default=40.0, help="ns")
    parser.add_argument("--sram-func-mw", type=float, default=16.1, help="all macros, functional, at 10 ns")
    parser.add_argument("--sram-shift-mw", type=float, default=8.8, help="all macros, shift")
    parser.add_argument("--margin", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=1.2, help="V")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--pad-reach", type=float, default=100.0, help="um along the pad ring")
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def run_session(script, environment, log_path):
    command = ["openroad", "-no_splash", "-exit", str(script)]
    with open(log_path, "w") as log:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=log, stderr=subprocess.STDOUT)
    text = Path(log_path).read_text()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise SystemExit(f"{tail}\nFAIL: IR drop, session {script.name} ended with {result.returncode}, see {log_path}")
    return text


# The report writes instance names with their bus escapes as they are, and
# writes nan and inf bare, which JSON allows neither of.
def read_json(path):
    text = Path(path).read_text().replace("\\", "\\\\")
    text = NOT_A_NUMBER.sub("null", text)
    return json.loads(text)


# ===========================================================================
# Power of each mode
# ===========================================================================

def mode_power(args, mode, work):
    sdc, activity, period = {
        "func":  (args.sdc_func, args.func_activity, args.func_period),
        "shift": (args.sdc_shift, args.shift_activity, args.shift_period),
    }[mode]
    out_dir = work / mode
    environment = {
        "IR_DEF":      str(Path(args.def_file).resolve()),
        "IR_SDC":      " ".join(str(Path(file).resolve()) for file in sdc),
        "IR_ACTIVITY": str(activity),
        "IR_PERIOD":   str(period),
        "IR_OUT":      str(out_dir),
    }
    run_session(SCRIPT_DIR / "ir_power.tcl", environment, work / f"power_{mode}.log")
    return read_json(out_dir / "instances.json")


def instance_powers(records, masters, cells, sram_mw, mode):
    logic = {}
    srams = []
    for record in records:
        name = record["name"]
        master = masters.get(name)
        if master is None:
            raise SystemExit(f"FAIL: IR drop, {mode} power names {name}, which the layout lacks")
        cell_class = cells[master]["class"]
        if cell_class.startswith("PAD") or cell_class.startswith("ENDCAP") or cell_class.startswith("COVER"):
            continue
        if cell_class.startswith("BLOCK"):
            srams.append(name)
            continue
        power = record["total"]
        if power is None or not math.isfinite(power):
            raise SystemExit(f"FAIL: IR drop, {mode} power of {name} is not a number")
        logic[name] = power
    if not srams:
        raise SystemExit("FAIL: IR drop, no SRAM macro in the power report")

    # Vectorless enables would run every macro far above its access rate,
    # so each macro takes an even share of the workload's SRAM power.
    macros = {name: sram_mw * 1e-3 / len(srams) for name in srams}
    return logic, macros


# ===========================================================================
# Main
# ===========================================================================

def main():
    args = parse_arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    cells = read_lef_cells(args.lef)
    masters = dict(read_components(args.def_file))
    unknown = sorted({master for master in masters.values() if master not in cells})
    if unknown:
        raise SystemExit(f"FAIL: IR drop, no LEF view of {', '.join(unknown[:5])}")

    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {mode: pool.submit(mode_power, args, mode, work) for mode in ("func", "shift")}
        records = {mode: future.result() for mode, future in futures.items()}

    totals = {}
    loads = {}
    # The macros' functional power is taken to follow the core clock, which
    # bounds it: the events keep the bus's rate, and only the sweep speeds up.
    sram_mw = {"func": args.sram_func_mw * 10.0 / args.func_period, "shift": args.sram_shift_mw}
    for mode in ("func", "shift"):
        logic, macros = instance_powers(records[mode], masters, cells, sram_mw[mode], mode)
        loads[mode] = {**logic, **macros}
        totals[mode] = sum(loads[mode].values())
        print(f"power {mode:5s}    {totals[mode] * 1e3:8.2f} mW  (cells {sum(logic.values()) * 1e3:.2f} mW, "
              f"SRAM {sum(macros.values()) * 1e3:.2f} mW, pads left out)")

    mode = max(totals, key=totals.get)
    scaled = args.margin * totals[mode]
    print(f"analysed        {scaled * 1e3:8.2f} mW  ({args.margin:g} x {mode})")

    power_file = work / "instance_power.tsv"
    with open(power_file, "w") as handle:
        for name, power in sorted(loads[mode].items()):
            handle.write(f"{name}\t{args.margin * power:.6e}\n")

    # ===========================================================================
    # Grid
    # ===========================================================================

    environment = {
        "IR_DEF":        str(Path(args.def_file).resolve()),
        "IR_POWER_FILE": str(power_file),
        "IR_SUPPLY":     str(args.supply),
        "IR_PAD_REACH":  str(args.pad_reach),
        "IR_OUT":        str(work / "grid"),
    }
    text = run_session(SCRIPT_DIR / "ir_grid.tcl", environment, work / "grid.log")

    unfed = []
    for net, pad, straps in PAD_LINE.findall(text):
        print(f"supply pad      {net:3s} {pad:16s} {int(straps):3d} straps to the core ring within {args.pad_reach:g} um")
        if int(straps) == 0:
            unfed.append(pad)

    drops = [float(value) for value in DROP_LINE.findall(text)]
    if len(drops) != 2:
        raise SystemExit(f"FAIL: IR drop, the grid session gave {len(drops)} results instead of 2, see {work / 'grid.log'}")

    failures = []
    for net, drop in zip(("VDD", "VSS"), drops):
        percent = 100.0 * drop / args.supply
        verdict = "within" if percent <= args.limit_pct else "over"
        print(f"drop {net}        {drop * 1e3:8.2f} mV  {percent:5.2f} % of {args.supply:g} V, {verdict} {args.limit_pct:g} %")
        if percent > args.limit_pct:
            failures.append(f"{net} drop {percent:.2f} % is over the limit of {args.limit_pct:g} %")

    if unfed:
        failures.append(f"supply pads {' '.join(unfed)} have no strap to the core ring within {args.pad_reach:g} um")

    if failures:
        print("FAIL: IR drop, " + "; ".join(failures))
        return 1

    print(f"PASS: IR drop on VDD and VSS within {args.limit_pct:g} % at {args.margin:g} x {mode} power")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: IR drop, {type(error).__name__}: {error}")
        sys.exit(1)
