#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_base_layers.py  Base-layer XOR of two GDS files
# ---------------------------------------------------------------------------

import argparse
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Metal1 to TopMetal2 and the vias between them, every datatype
METAL_LAYERS = (8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134)

# Text-only purposes in the kit's layer map (TEXT and the "text" datatype)
TEXT_LAYERS = {(63, 0)}
TEXT_DATATYPE = 25

PLANT_LAYER = (1, 0)
PLANT_SIZE = 2.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare every non-metal layer of two GDS files by XOR")
    parser.add_argument("--start", help="GDS before the fix")
    parser.add_argument("--final", required=True, help="GDS after the fix")
    parser.add_argument("--report", help="per-layer table")
    parser.add_argument("--plant", help="write a copy of --final with one Activ box more, then stop")
    parser.add_argument("--plant-at", type=float, nargs=2, default=(1010.0, 1008.0), metavar=("X", "Y"),
                        help="lower left corner of the planted box (um)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size (um)")
    parser.add_argument("--layer-props", default=default_layer_props(), help="kit layer properties, for names")
    return parser.parse_args()


def default_layer_props():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        return None
    return os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")


# ===========================================================================
# Input
# ===========================================================================

class CheckError(Exception):
    pass


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")

    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise CheckError(f"{path} has {len(top_cells)} top cells, expected one")
    return layout, top_cells[0]


def layer_names(path):
    names = {}
    if not path or not os.path.isfile(path):
        return names
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def is_left_out(layer):
    if layer[0] in METAL_LAYERS:
        return "metal or via"
    if layer in TEXT_LAYERS or layer[1] == TEXT_DATATYPE:
        return "text only"
    return None


# ===========================================================================
# XOR
# ===========================================================================

class AreaSum(kdb.TileOutputReceiver):

    def __init__(self):
        self.total = 0.0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def layer_input(top_cell, index):
    if index is None:
        return kdb.Region()
    return top_cell.begin_shapes_rec(index)


def compare_layer(start, final, start_index, final_index, frame, args):
    start_layout, start_top = start
    final_top = final[1]

    processor = kdb.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = start_layout.dbu
    processor.frame = frame
    processor.tile_size(args.tile, args.tile)
    processor.input("start", layer_input(start_top, start_index))
    processor.input("final", layer_input(final_top, final_index))

    start_area = AreaSum()
    final_area = AreaSum()
    difference = kdb.Region()
    processor.output("start_area", start_area)
    processor.output("final_area", final_area)
    processor.output("difference", difference)

    # Clip to the tile so that shapes crossing a tile edge are counted once.
    # Each side is merged once and reused, which saves about a fifth of the run.
    processor.queue("var start_merged = start.merged;"
                    "var final_merged = final.merged;"
                    "_output(start_area, start_merged.area(_tile.bbox));"
                    "_output(final_area, final_merged.area(_tile.bbox));"
                    "_output(difference, (start_merged ^ final_merged) & _tile)")
    processor.execute("base-layer XOR")

    # Pieces split at tile edges join up again here
    difference.merge()
    first_box = None
    if not difference.is_empty():
        boxes = sorted(polygon.bbox() for polygon in difference.each())
        first_box = boxes[0]

    dbu_area = start_layout.dbu ** 2
    return {
        "start_area": start_area.total * dbu_area,
        "final_area": final_area.total * dbu_area,
        "xor_area": difference.area() * dbu_area,
        "xor_count": difference.count(),
        "first_box": first_box.to_dtype(start_layout.dbu) if first_box else None,
    }


# ===========================================================================
# Fault copy
# ===========================================================================

def plant(args):
    layout, top_cell = read_layout(args.final)
    x, y = args.plant_at
    box = kdb.DBox(x, y, x + PLANT_SIZE, y + PLANT_SIZE)
    index = layout.layer(*PLANT_LAYER)

    # Refuse a spot that already holds Activ, because the box could then vanish in the XOR
    shapes = top_cell.begin_shapes_rec_overlapping(index, box)
    if not shapes.at_end():
        raise CheckError(f"{PLANT_LAYER[0]}/{PLANT_LAYER[1]} already has shapes at {box}, pick another spot")

    top_cell.shapes(index).insert(box)
    layout.write(args.plant)
    print(f"planted        {PLANT_LAYER[0]}/{PLANT_LAYER[1]} box {box} um in {top_cell.name}, "
          f"written to {args.plant}")
    return 0


# ===========================================================================
# Report
# ===========================================================================

def format_box(box):
    if box is None:
        return "-"
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def write_report(path, lines):
    if not path:
        return
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def layer_table(results, left_out):
    lines = ["", f"{'layer':<9} {'name':<18} {'start um2':>16} {'final um2':>16} {'XOR um2':>12} "
                 f"{'XOR polys':>9} {'time s':>7}  first XOR box (um)"]
    for result in results:
        layer_text = f"{result['layer'][0]}/{result['layer'][1]}"
        lines.append(f"{layer_text:<9} {result['name']:<18} {result['start_area']:>16.3f} "
                     f"{result['final_area']:>16.3f} {result['xor_area']:>12.3f} {result['xor_count']:>9} "
                     f"{result['seconds']:>7.1f}  {format_box(result['first_box'])}")

    lines.append("")
    lines.append("left out       " + (", ".join(f"{layer[0]}/{layer[1]} ({reason})" for layer, reason in left_out)
                                      or "none"))
    return lines


def main():
    args = parse_arguments()
    started = time.time()

    if args.plant:
        try:
            return plant(args)
        except CheckError as error:
            print(f"FAIL: {error}")
            return 1

    if not args.start:
        print("FAIL: --start is needed for the comparison")
        return 1

    lines = [f"start          {args.start}", f"final          {args.final}"]
    failures = []

    try:
        start = read_layout(args.start)
        final = read_layout(args.final)
    except CheckError as error:
        failures.append(str(error))
        start = final = None

    results = []
    left_out = []

    # Top cell and extent
    if start and final:
        start_layout, start_top = start
        final_layout, final_top = final
        start_bbox = start_top.dbbox()
        final_bbox = final_top.dbbox()
        lines.append(f"top cell       {start_top.name} / {final_top.name}")
        lines.append(f"bounding box   {format_box(start_bbox)} / {format_box(final_bbox)} um")
        lines.append(f"tiles          {args.tile:g} um, {args.threads} threads")
        if start_top.name != final_top.name:
            failures.append(f"top cell {start_top.name} in start, {final_top.name} in final")
        if start_bbox != final_bbox:
            failures.append(f"top cell box {format_box(start_bbox)} in start, {format_box(final_bbox)} in final")
        if start_layout.dbu != final_layout.dbu:
            failures.append(f"database unit {start_layout.dbu} in start, {final_layout.dbu} in final")

        start_layers = layers_of(start_layout)
        final_layers = layers_of(final_layout)
        frame = start_bbox + final_bbox
        names = layer_names(args.layer_props)

        for layer in sorted(set(start_layers) | set(final_layers)):
            reason = is_left_out(layer)
            if reason:
                left_out.append((layer, reason))
                continue
            layer_started = time.time()
            try:
                result = compare_layer(start, final, start_layers.get(layer), final_layers.get(layer), frame, args)
            except RuntimeError as error:
                failures.append(f"{layer[0]}/{layer[1]} could not be compared: {error}")
                continue
            result["layer"] = layer
            result["name"] = names.get(layer, "")
            result["seconds"] = time.time() - layer_started
            results.append(result)
            print(f"compared       {layer[0]}/{layer[1]} {result['name']} in {result['seconds']:.1f} s, "
                  f"XOR {result['xor_area']:.3f} um2", flush=True)
            if result["xor_count"]:
                failures.append(f"{layer[0]}/{layer[1]} {result['name']} differs, "
                                f"XOR area {result['xor_area']:.3f} um2 in {result['xor_count']} polygons, "
                                f"first box {format_box(result['first_box'])} um")

        if not results:
            failures.append("no layer compared")

    # Layer table
    if start and final:
        lines.extend(layer_table(results, left_out))
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    lines.append(f"run            {time.time() - started:.0f} s, peak memory {peak:.0f} MB")
    lines.append("")

    if failures:
        for failure in failures:
            lines.append(f"FAIL: {failure}")
            print(f"FAIL: {failure}")
        write_report(args.report, lines)
        return 1

    summary = f"base layers: passed ({len(results)} layers, no difference)"
    lines.append(summary)
    write_report(args.report, lines)
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
