#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_table.py  Spare cell table and check from a layout DEF
# ---------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
TURNED = ("E", "W", "FE", "FW")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
REGISTER_PREFIX = "sg13g2_sdfrbp"
SPARE_NAME = re.compile(r"spare_(.+?)_(\d\d)_(.+)$")
NET_OPTIONS = ("SHIELDNET", "VPIN", "SUBNET", "XTALK", "NONDEFAULTRULE", "ROUTED", "FIXED", "COVER", "NOSHIELD",
               "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY")
TABLE_COLUMNS = "instance,cell,x_um,y_um,region,state,cluster"

# Cells that are not logic, by name and by LEF class
PHYSICAL_NAMES = re.compile(r"sg13g2_fill_|sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner$|bondpad_|sg13g2_antenna"
                            r"|RM_IHPSG13_")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "PAD", "BLOCK", "COVER", "ENDCAP", "RING")


def unit_table():
    units = []
    for lane in range(4):
        base = f"u_core.u_lane{lane}"
        parts = [f"{base}.{part}" for part in ("u_capture", "u_reorder", "u_interpolator", "u_accumulator")]
        for part in parts:
            units.append((part, f"lane{lane}", [part + "."], []))
        units.append((f"{base} (other)", f"lane{lane}", [base + "."], [part + "." for part in parts]))
    for name in ("u_core.u_rotation", "u_core.u_output"):
        units.append((name, "rotation_output", [name + "."], []))
    for name in ("u_core.u_spi", "u_core.u_tap", "u_core.u_bist", "u_core.u_encoder"):
        units.append((name, "north", [name + "."], []))
    units.append(("u_core.u_rst_", "north", ["u_core.u_rst_"], []))
    return units


class ParseError(Exception):
    pass


def parse_arguments():
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Spare cell table, summary and check from a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated for more")
    parser.add_argument("--table", required=True, help="CSV written")
    parser.add_argument("--summary", required=True, help="text summary written")
    parser.add_argument("--settings", default=os.path.join(repository, "flow", "settings.tcl"),
                        help="flow settings holding spare_regions, spare_gates and spare_flop")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--max-distance", type=float, default=450.0,
                        help="largest register to free spare gate distance allowed per unit (um)")
    return parser.parse_args()


# ===========================================================================
# Settings
# ===========================================================================

def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for character in text:
        if depth == 0 and character.isspace():
            if word:
                words.append(word)
                word = ""
            continue
        if character == "{":
            depth += 1
            if depth == 1:
                continue
        elif character == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        word += character
    if depth != 0:
        raise ParseError("unbalanced braces")
    if word:
        words.append(word)
    return words


def tcl_value(text, name, path):
    match = re.search(r"^\s*set\s+" + name + r"\s+", text, re.MULTILINE)
    if not match:
        raise ParseError(f"{path}: {name} is not set")
    position = match.end()
    if text[position] != "{":
        return text[position:].split()[0]
    depth = 0
    for end in range(position, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[position + 1:end]
    raise ParseError(f"{path}: {name} has unbalanced braces")


def read_settings(path):
    text = open(path).read()
    regions = tcl_words(tcl_value(text, "spare_regions", path))
    gates = tcl_words(tcl_value(text, "spare_gates", path))
    if not regions or len(regions) % 3 or not gates or len(gates) % 2:
        raise ParseError(f"{path}: spare_regions or spare_gates is malformed")
    return {"regions": regions[0::3], "gates": gates[0::2], "flop": tcl_value(text, "spare_flop", path)}


# ===========================================================================
# LEF
# ===========================================================================

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        skipping = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if skipping:
                    skipping = not (keyword == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if macro is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif keyword == "MACRO" and len(words) >= 2:
                        macro = {"name": words[1], "class": "", "size": None, "inputs": [], "outputs": []}
                        macros[words[1]] = macro
                    continue
                if pin is not None:
                    if keyword == "END" and len(words) >= 2 and words[1] == pin["name"]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            if pin["direction"] == "INPUT":
                                macro["inputs"].append(pin["name"])
                            elif pin["direction"]:
                                macro["outputs"].append(pin["name"])
                        pin = None
                    elif keyword == "DIRECTION" and len(words) >= 2:
                        pin["direction"] = words[1].rstrip(";")
                    elif keyword == "USE" and len(words) >= 2:
                        pin["use"] = words[1].rstrip(";")
                    continue
                if keyword == "END" and len(words) >= 2 and words[1] == macro["name"]:
                    macro = None
                elif keyword == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
                elif keyword == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3].rstrip(";")))
        if macro is not None:
            raise ParseError(f"{path} ends inside MACRO {macro['name']}")
    return macros


# ===========================================================================
# DEF
# ===========================================================================

def parse_component(tokens, where):
    if len(tokens) < 4:
        raise ParseError(f"{where}: component statement too short")
    name, master = tokens[1], tokens[2]
    place = None
    position = 3
    try:
        while tokens[position] != ";":
            if tokens[position] != "+":
                raise ParseError(f"{where}: '+' expected, found '{tokens[position]}'")
            key = tokens[position + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                if tokens[position + 2] != "(" or tokens[position + 5] != ")" or tokens[position + 6] not in ORIENTS:
                    raise ParseError(f"{where}: malformed {key} point")
                place = (int(tokens[position + 3]), int(tokens[position + 4]), tokens[position + 6])
                position += 7
            elif key == "UNPLACED":
                position += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                position += 3
            elif key == "HALO":
                position += 7 if tokens[position + 2] == "SOFT" else 6
            elif key == "ROUTEHALO":
                position += 5
            elif key == "PROPERTY":
                position += 2
                while tokens[position] not in ("+", ";"):
                    position += 1
            else:
                raise ParseError(f"{where}: unknown component option '+ {key}'")
    except IndexError:
        raise ParseError(f"{where}: component statement ends early")
    except ValueError:
        raise ParseError(f"{where}: coordinate is not an integer")
    if position != len(tokens) - 1:
        raise ParseError(f"{where}: text after ';'")
    return name, master, place


def read_def(path, macros):
    """Components of every instance, and the connections of every net that reaches a spare."""
    design = {"dbu": None, "components": {}, "nets": {}, "net_count": 0}
    components = design["components"]
    masters = {}
    section = None
    declared = 0
    pending = None
    start = 0
    net = None
    pins = None
    options = False
    seen = set()

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("COMPONENTS ") or line.startswith("NETS "):
                    words = line.split()
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ParseError(f"{path}:{number}: malformed {words[0]} header")
                    section = words[0]
                    if section == "NETS" and "COMPONENTS" not in seen:
                        raise ParseError(f"{path}:{number}: NETS before COMPONENTS")
                    seen.add(section)
                    declared = int(words[1])
                continue

            # Components
            if section == "COMPONENTS":
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if pending is None:
                    if words[0] == "END":
                        if words[1:] != ["COMPONENTS"]:
                            raise ParseError(f"{path}:{number}: '{line.strip()}' inside COMPONENTS")
                        if len(components) != declared:
                            raise ParseError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
                        section = None
                        continue
                    if words[0] != "-":
                        raise ParseError(f"{path}:{number}: component statement does not start with '-'")
                    pending = words
                    start = number
                else:
                    if words[0] == "-":
                        raise ParseError(f"{path}:{start}: component statement has no ';'")
                    pending.extend(words)
                if words[-1] == ";":
                    name, master, place = parse_component(pending, f"{path}:{start}")
                    master = masters.setdefault(master, master)
                    components[name] = (master, place)
                    pending = None
                elif ";" in words:
                    raise ParseError(f"{path}:{number}: text after ';'")
                continue

            # Nets, whose wiring is only walked through
            stripped = line.strip()
            if options:
                if stripped.startswith("+ "):
                    key = stripped[2:].split(None, 1)[0] if len(stripped) > 2 else ""
                    if key not in NET_OPTIONS:
                        raise ParseError(f"{path}:{number}: unknown net option '+ {key}'")
                elif not stripped.startswith("NEW ") and stripped not in (";", ""):
                    raise ParseError(f"{path}:{number}: net wiring line not understood")
                if stripped.endswith(";"):
                    options = False
                    net = None
                elif ";" in stripped:
                    raise ParseError(f"{path}:{number}: text after ';'")
                continue
            words = stripped.split()
            if not words or words[0].startswith("#"):
                continue
            position = 0
            if net is None:
                if words[0] == "END":
                    if words[1:] != ["NETS"]:
                        raise ParseError(f"{path}:{number}: '{stripped}' inside NETS")
                    if design["net_count"] != declared:
                        raise ParseError(f"{path}: NETS declares {declared}, {design['net_count']} read")
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise ParseError(f"{path}:{number}: net statement does not start with '-'")
                if words[1] == "MUSTJOIN":
                    raise ParseError(f"{path}:{number}: MUSTJOIN nets are not read")
                net = words[1]
                pins = []
                start = number
                design["net_count"] += 1
                position = 2
            elif words[0] == "-":
                raise ParseError(f"{path}:{start}: net statement has no ';'")
            done = False
            while position < len(words):
                word = words[position]
                if word == "(":
                    close = position + 3
                    if close < len(words) and words[close] == ")":
                        pins.append((words[position + 1], words[position + 2]))
                    elif close + 2 < len(words) and words[close:close + 3] == ["+", "SYNTHESIZED", ")"]:
                        pins.append((words[position + 1], words[position + 2]))
                        close += 2
                    else:
                        raise ParseError(f"{path}:{number}: malformed connection in net {net}")
                    position = close + 1
                elif word == "+":
                    if position + 1 >= len(words) or words[position + 1] not in NET_OPTIONS:
                        raise ParseError(f"{path}:{number}: unknown net option in net {net}")
                    options = True
                    break
                elif word == ";":
                    if position != len(words) - 1:
                        raise ParseError(f"{path}:{number}: text after ';'")
                    done = True
                    break
                else:
                    raise ParseError(f"{path}:{number}: '{word}' not understood in net {net}")
            if options:
                if words[-1] == ";":
                    options = False
                    done = True
                elif ";" in words:
                    raise ParseError(f"{path}:{number}: text after ';'")
            if (options or done) and any(pin[0].startswith("spare_") for pin in pins):
                design["nets"][net] = pins
            if done:
                net = None

    if section is not None or pending is not None or net is not None:
        raise ParseError(f"{path}: file ends inside {section or 'a statement'}")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in seen:
            raise ParseError(f"{path}: no {needed} section")
    if design["dbu"] is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


# ===========================================================================
# Spare states
# ===========================================================================

def centre(master, place, macros, dbu):
    width, height = macros[master]["size"]
    if place[2] in TURNED:
        width, height = height, width
    return place[0] / dbu + width / 2, place[1] / dbu + height / 2


def spare_states(design, macros):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net

    def is_antenna(component):
        master = components.get(component, ("",))[0]
        return master.startswith("sg13g2_antenna") or macros.get(master, {}).get("class") == "CORE ANTENNACELL"

    def tie_driven(net):
        for component, pin in nets[net]:
            master = components.get(component, ("",))[0]
            if master in TIE_CELLS and pin in macros.get(master, {}).get("outputs", ()):
                return True
        return False

    def others(net, own):
        return [pin for pin in nets[net] if pin != own and not is_antenna(pin[0])]

    spares = sorted(name for name in components if name.startswith("spare_"))
    states = {}
    faults = defaultdict(list)

    # Gates and flip-flops
    for name in spares:
        master = components[name][0]
        if master in TIE_CELLS:
            continue
        macro = macros[master]
        for pin in macro["inputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                faults[name].append(f"input {pin} is unconnected")
            elif not tie_driven(net):
                faults[name].append(f"input {pin} is on net {net}, which no tie cell drives")
        for pin in macro["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None and others(net, (name, pin)):
                faults[name].append(f"output {pin} drives net {net}")
        states[name] = "used" if faults[name] else "free"

    # Tie cells, once the gates they tie are known
    for name in spares:
        master = components[name][0]
        if master not in TIE_CELLS:
            continue
        loads = []
        for pin in macros[master]["outputs"]:
            net = pin_net.get((name, pin))
            if net is not None:
                loads += [(net, load) for load in others(net, (name, pin))]
        if not loads:
            states[name] = "free"
            continue
        for net, (component, pin) in loads:
            if component == "PIN":
                faults[name].append(f"net {net} reaches port {pin}")
            elif component not in states or pin not in macros[components[component][0]]["inputs"]:
                faults[name].append(f"net {net} also connects {component}/{pin}")
            elif states.get(component) != "free":
                faults[name].append(f"net {net} ties {component}/{pin}, a spare in use")
        states[name] = "used" if faults[name] else "tie"
    return spares, states, faults


# ===========================================================================
# Main
# ===========================================================================

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def main():
    args = parse_arguments()
    failures = []

    try:
        settings = read_settings(args.settings)
        macros = read_lef(args.lef)
        design = read_def(args.def_file, macros)
    except (OSError, ParseError) as error:
        print(f"FAIL: {error}")
        print("spare table: FAILED")
        return 1
    components = design["components"]
    dbu = design["dbu"]

    # Spares and their places
    unknown = sorted({master for name, (master, _) in components.items()
                      if name.startswith("spare_") and (master not in macros or not macros[master]["size"])})
    unplaced = sorted(name for name, (_, place) in components.items() if name.startswith("spare_") and not place)
    if unknown or unplaced:
        for master in unknown:
            print(f"FAIL: spare cell {master} is not in the LEFs read")
        for name in unplaced:
            print(f"FAIL: {name} is not placed")
        print("spare table: FAILED")
        return 1
    spares, states, faults = spare_states(design, macros)

    rows = []
    for name in spares:
        master, place = components[name]
        x, y = centre(master, place, macros, dbu)
        match = SPARE_NAME.match(name)
        region, cluster = (match.group(1), match.group(2)) if match else ("", "")
        if not match or region not in settings["regions"]:
            failures.append(f"{name} does not name a spare region of the settings")
        rows.append((name, master, x, y, region, states[name], cluster))

    with open(args.table, "w") as table:
        source = os.path.relpath(os.path.abspath(args.def_file), os.getcwd())
        if source.startswith(".."):
            source = args.def_file
        table.write(f"# Spare cell table generated by scripts/spare_table.py from {source}\n")
        table.write("# Positions are cell centres in um\n")
        table.write(TABLE_COLUMNS + "\n")
        for name, master, x, y, region, state, cluster in rows:
            table.write(f"{name},{master},{x:.3f},{y:.3f},{region},{state},{cluster}\n")

    # Logic instances
    logic = 0
    for master, _ in components.values():
        macro_class = macros[master]["class"] if master in macros else ""
        if PHYSICAL_NAMES.match(master) or any(macro_class.startswith(kind) for kind in PHYSICAL_CLASSES):
            continue
        logic += 1
    share = 100.0 * len(spares) / logic if logic else 0.0

    # Register distances
    free_gates = defaultdict(list)
    for name, master, x, y, region, state, cluster in rows:
        if state == "free" and master in settings["gates"]:
            free_gates[region].append((x, y))
    registers = [(name, master, place) for name, (master, place) in components.items()
                 if master.startswith(REGISTER_PREFIX) and not name.startswith("spare_")]
    distances = []
    for unit, region, prefixes, excluded in unit_table():
        points = [centre(master, place, macros, dbu) for name, master, place in registers
                  if place and any(name.startswith(prefix) for prefix in prefixes)
                  and not any(name.startswith(prefix) for prefix in excluded)]
        gates = free_gates.get(region, [])
        if not points:
            failures.append(f"unit {unit} has no register in the DEF")
            distances.append((unit, region, 0, None, None))
            continue
        if not gates:
            failures.append(f"unit {unit} has no free spare gate in region {region}")
            distances.append((unit, region, len(points), None, None))
            continue
        nearest = [min(abs(x - gx) + abs(y - gy) for gx, gy in gates) for x, y in points]
        largest = max(nearest)
        distances.append((unit, region, len(points), largest, percentile(nearest, 0.95)))
        if largest > args.max_distance:
            failures.append(f"unit {unit} has a register {largest:.0f} um from the nearest free spare gate "
                            f"of region {region}, above {args.max_distance:.0f} um")

    # ===========================================================================
    # Summary
    # ===========================================================================

    regions = settings["regions"] + sorted({row[4] for row in rows} - set(settings["regions"]))
    cells = Counter((row[4], row[1]) for row in rows)
    masters = settings["gates"] + [settings["flop"]] + list(TIE_CELLS)
    masters += sorted({row[1] for row in rows} - set(masters))
    state_counts = Counter((row[4], row[5]) for row in rows)
    width = max(len(region) for region in regions) + 2

    lines = [f"Spare cells of {source}, generated by scripts/spare_table.py", ""]
    lines.append("Spare cells by cell type and region")
    lines.append(f"{'cell':20s}" + "".join(f"{region:>{width}s}" for region in regions) + f"{'total':>8s}")
    for master in masters:
        counts = [cells[(region, master)] for region in regions]
        lines.append(f"{master:20s}" + "".join(f"{count:{width}d}" for count in counts) + f"{sum(counts):8d}")
    for state in ("free", "tie", "used"):
        counts = [state_counts[(region, state)] for region in regions]
        lines.append(f"{state:20s}" + "".join(f"{count:{width}d}" for count in counts) + f"{sum(counts):8d}")
    counts = [sum(cells[(region, master)] for master in masters) for region in regions]
    lines.append(f"{'total':20s}" + "".join(f"{count:{width}d}" for count in counts) + f"{len(rows):8d}")
    lines.append("")
    lines.append(f"Spare cells        {len(spares)}")
    lines.append(f"Logic instances    {logic} (fill, I/O, corner, bond pad, antenna cells and SRAM macros excluded)")
    lines.append(f"Spare share        {share:.2f} %")
    lines.append("")
    lines.append(f"Manhattan distance from each register ({REGISTER_PREFIX}*) to the nearest free spare gate "
                 "of its region, cell centres, 95th percentile by nearest rank")
    lines.append(f"{'unit':32s} {'region':16s} {'registers':>9s} {'largest um':>11s} {'95th um':>9s}")
    for unit, region, count, largest, ninety_fifth in distances:
        if largest is None:
            lines.append(f"{unit:32s} {region:16s} {count:9d} {'none':>11s} {'none':>9s}")
        else:
            lines.append(f"{unit:32s} {region:16s} {count:9d} {largest:11.1f} {ninety_fifth:9.1f}")
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")

    if not args.check:
        print(f"spare table: {len(spares)} spares written to {args.table}, summary in {args.summary}")
        return 0

    # ===========================================================================
    # Check
    # ===========================================================================

    checks = [] if spares else [f"no spare cell in {args.def_file}"]
    for name in spares:
        for fault in faults.get(name, []):
            checks.append(f"{name} is used: {fault}")
    for region in settings["regions"]:
        for master in settings["gates"]:
            if not any(row[4] == region and row[1] == master and row[5] == "free" for row in rows):
                checks.append(f"region {region} has no free {master}")
    failures = checks + failures
    if not 1.0 <= share <= 2.0:
        failures.append(f"spare share {share:.2f} % of {logic} logic instances lies outside 1.0 to 2.0 %")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"spare table: FAILED ({len(failures)} failure{'' if len(failures) == 1 else 's'})")
        return 1
    worst = max(distances, key=lambda item: item[3])
    print(f"spare table: passed ({len(spares)} spares, {share:.2f} % of {logic} logic instances, "
          f"largest distance {worst[3]:.0f} um in {worst[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
