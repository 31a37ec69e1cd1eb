#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

import argparse
import re
import sys

SRAM = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
UTILIZATION_BAND = (52.0, 58.0)
TOP_SIGNAL_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CHAIN_COUNT = 8
NON_LOGIC = ("sg13g2_fill", "sg13g2_decap", "sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "routed_layers": set()}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                design["die"] = numbers
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("END COMPONENTS"):
                section = None
            elif text.startswith("NETS") or text.startswith("SPECIALNETS"):
                section = "nets" if text.startswith("NETS") else "special"
            elif text.startswith("END NETS") or text.startswith("END SPECIALNETS"):
                section = None
            elif text.startswith("ROW "):
                words = text.split()
                design.setdefault("rows", []).append((float(words[3]), float(words[4])))
            elif section == "components":
                pending += " " + text
                if text.endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        design["components"][name] = (master, float(x), float(y), orient)
                    elif re.match(r"\s*-\s+", pending):
                        words = pending.split()
                        design["components"][words[1]] = (words[2], None, None, None)
                    pending = ""
            elif section == "nets":
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
                    design["routed_layers"].add(layer)
    return design


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:setting|set)\s+(\S+)\s+(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pad_order(path):
    order = {}
    text = open(path).read()
    for side, body in re.findall(r"set pad_order\((\w+)\)\s*\{([^}]*)\}", text):
        order[side] = body.split()
    return order


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "stages": int(words[4]), "cells": []})
            elif words[0] in ("rise", "fall"):
                chains[-1]["cells"].append(words[1])
            elif words[0] == "lockup":
                pass
            else:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pad-order", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    failures = []
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = [v / dbu for v in design["die"]]

    # Core from the rows
    rows = design.get("rows", [])
    if not rows:
        failures.append("no rows in the DEF")
        core = (0, 0, 0, 0)
    else:
        row_height = sizes["sg13g2_inv_1"][1]
        xs = [x / dbu for x, _ in rows]
        ys = [y / dbu for _, y in rows]
        site = sizes.get("CoreSite", (0.48, row_height))[0]
        core_x0 = min(xs)
        core_y0 = min(ys)
        core_y1 = max(ys) + row_height
        core_x1 = float(settings.get("CORE_SIDE", "0")) + core_x0 if "CORE_SIDE" in settings else max(xs)
        core = (core_x0, core_y0, core_x1, core_y1)

    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    print(f"core {core_w:.2f} x {core_h:.2f} um, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um")
    if abs(core_w - core_h) > 7.56:
        failures.append(f"core is not square: {core_w:.2f} x {core_h:.2f} um")

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith(NON_LOGIC):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        w, h = sizes[master]
        if master == SRAM:
            macro_area += w * h
        else:
            cell_area += w * h
    if unknown:
        failures.append(f"masters without a LEF size: {sorted(unknown)[:5]}")
    utilization = 100.0 * (cell_area + macro_area) / (core_w * core_h) if core_w * core_h else 0.0
    print(f"utilization {utilization:.2f} % (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2)")
    if not UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1]:
        failures.append(f"utilization {utilization:.2f} % outside {UTILIZATION_BAND[0]} to {UTILIZATION_BAND[1]} %")

    # Macros: count, orientation, keep-outs
    halo = [float(v) for v in re.findall(r"[\d.]+", settings.get("macro_halo", ""))]
    if len(halo) != 4:
        failures.append("macro_halo is not set in the settings")
        halo = [0.0, 0.0, 0.0, 0.0]
    halo_left, halo_bottom, halo_right, halo_top = halo
    macros = [(n, c) for n, c in design["components"].items() if c[0] == SRAM]
    if len(macros) != 12:
        failures.append(f"{len(macros)} SRAM macros placed, 12 expected")
    keep_outs = []
    for name, (master, x, y, orient) in macros:
        if x is None:
            failures.append(f"SRAM {name} is not placed")
            continue
        if orient != "N":
            failures.append(f"SRAM {name} has orientation {orient}, R0 (N) expected with pins facing its channel")
        w, h = sizes[SRAM]
        x0, y0 = x / dbu, y / dbu
        keep_outs.append((x0 - halo_left, y0 - halo_bottom, x0 + w + halo_right, y0 + h + halo_top, name))
        if x0 < core[0] or y0 < core[1] or x0 + w > core[2] or y0 + h > core[3]:
            failures.append(f"SRAM {name} is not inside the core")
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM or master.startswith(NON_LOGIC) or x is None or master not in sizes:
            continue
        w, h = sizes[master]
        cx0, cy0 = x / dbu, y / dbu
        for kx0, ky0, kx1, ky1, macro_name in keep_outs:
            if cx0 < kx1 and cx0 + w > kx0 and cy0 < ky1 and cy0 + h > ky0:
                intruders += 1
                if intruders <= 5:
                    print(f"  cell {name} lies in the keep-out of {macro_name}")
                break
    if intruders:
        failures.append(f"{intruders} cells inside macro keep-outs")

    # Pad sides and order
    order = read_pad_order(args.pad_order)
    for side, names in order.items():
        positions = []
        for name in names:
            component = design["components"].get(name)
            if component is None or component[1] is None:
                failures.append(f"pad {name} is missing or not placed")
                continue
            px, py = component[1] / dbu, component[2] / dbu
            on_side = {"west": px < core[0], "east": px > core[2], "south": py < core[1], "north": py > core[3]}[side]
            if not on_side:
                failures.append(f"pad {name} is not on the {side} side")
            positions.append(py if side in ("west", "east") else px)
        if positions != sorted(positions):
            failures.append(f"pads of the {side} side are not in the order of the pad order file")
    pad_count = sum(len(n) for n in order.values())
    print(f"pads {pad_count} in order on their sides")
    if pad_count != 96:
        failures.append(f"{pad_count} pads in the pad order, 96 expected")

    # Scan chains
    chains = read_chains(args.chains)
    if len(chains) != CHAIN_COUNT:
        failures.append(f"{len(chains)} scan chains, {CHAIN_COUNT} expected")
    stages = [chain["stages"] for chain in chains]
    if stages and max(stages) - min(stages) > 1:
        failures.append(f"chain balance: shift stages range from {min(stages)} to {max(stages)}")
    for chain in chains:
        i = chain["index"]
        if chain["scan_in"] != f"lane{i // 2}_data[{i % 2}]" or chain["scan_out"] != f"out_data[{i}]":
            failures.append(f"chain {i} runs from {chain['scan_in']} to {chain['scan_out']}")
    stitched = [cell.replace("\\", "") for chain in chains for cell in chain["cells"]]

    # Spare flip-flops are tied off and stay out of the chains
    scan_flops = {n.replace("\\", "") for n, c in design["components"].items()
                  if c[0].startswith("sg13g2_sdfrbp") and not n.startswith("spare_")}
    spare_flops = {n for n, c in design["components"].items()
                   if c[0].startswith("sg13g2_sdfrbp") and n.startswith("spare_")}
    if spare_flops & {cell.replace("\\", "") for chain in chains for cell in chain["cells"]}:
        failures.append("a spare flip-flop stands in a chain")
    plain_flops = [n for n, c in design["components"].items() if re.match(r"sg13g2_dfrbp", c[0])]
    if plain_flops:
        failures.append(f"{len(plain_flops)} flip-flops without scan, such as {plain_flops[0]}")
    if len(stitched) != len(set(stitched)):
        failures.append("a flip-flop stands in more than one chain position")
    missing = scan_flops - set(stitched)
    if missing:
        failures.append(f"{len(missing)} scan flip-flops in no chain, such as {sorted(missing)[0]}")
    print(f"chains {len(chains)}, shift stages {min(stages) if stages else 0} to {max(stages) if stages else 0}, "
          f"{len(stitched)} flip-flops, {len(spare_flops)} spare flip-flops outside them")

    # Routing layers
    top_index = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        value = settings.get(key, "")
        layers = re.findall(r"Metal\d|TopMetal\d", value)
        if not layers:
            failures.append(f"{key} is not set in the settings")
        elif any(LAYER_ORDER.index(layer) > top_index for layer in layers):
            failures.append(f"{key} {value} reaches above {TOP_SIGNAL_LAYER}")
    high = [layer for layer in design["routed_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top_index]
    if high:
        failures.append(f"signal wires on {sorted(high)}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
