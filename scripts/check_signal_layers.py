#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_signal_layers.py  Signal and clock wiring on Metal1 to Metal5
# ---------------------------------------------------------------------------

import argparse
import sys
from collections import Counter

SUPPLY_USES = ("POWER", "GROUND")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_VALUE_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK",
                     "FREQUENCY", "ORIGINAL", "SHIELDNET", "VOLTAGE")
PIN_VALUE_OPTIONS = ("NET", "DIRECTION", "USE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
SECTIONS_READ = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class ParseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check that signal and clock nets are routed on the signal layers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, pad, bond pad and macro LEFs")
    parser.add_argument("--bottom", default="Metal1", help="lowest signal routing layer")
    parser.add_argument("--top", default="Metal5", help="highest signal routing layer")
    parser.add_argument("--add-nets", help="DEF file of nets read after the layout's own")
    parser.add_argument("--show", type=int, default=10, help="offending nets printed")
    return parser.parse_args()


# ===========================================================================
# LEF
# ===========================================================================

def read_lef(paths, tech):
    # Layer order and types come from the technology LEF only
    layers = []
    layer_types = {}
    vias = {}
    masters = {}
    for path in paths:
        block = None
        kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0].upper()
                if block is None:
                    if keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) >= 2:
                        kind, block = keyword, words[1]
                        if kind == "VIA":
                            vias[block] = set()
                        elif kind == "MACRO":
                            masters[block] = {"class": "", "size": None}
                        elif kind == "LAYER" and path == tech:
                            layers.append(block)
                    elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        kind, block = keyword, keyword
                    continue
                if keyword == "END" and len(words) >= 2 and words[1] == block:
                    block = None
                elif kind == "LAYER" and keyword == "TYPE" and path == tech:
                    layer_types[block] = words[1].rstrip(";").upper()
                elif kind == "VIA" and keyword == "LAYER":
                    vias[block].add(words[1])
                elif kind == "MACRO" and keyword == "CLASS":
                    masters[block]["class"] = " ".join(word for word in words[1:] if word != ";").upper()
                elif kind == "MACRO" and keyword == "SIZE":
                    masters[block]["size"] = (float(words[1]), float(words[3]))
        if block is not None:
            raise ParseError(f"{path} ends inside {kind} {block}")

    order = [layer for layer in layers if layer_types.get(layer) in ("ROUTING", "CUT")]
    return order, layer_types, vias, masters


def signal_layers(order, layer_types, bottom, top):
    routing = [layer for layer in order if layer_types[layer] == "ROUTING"]
    for name in (bottom, top):
        if name not in routing:
            raise ParseError(f"{name} is not a routing layer of the technology LEF")
    if routing.index(bottom) > routing.index(top):
        raise ParseError(f"{bottom} lies above {top}")
    allowed = set(routing[routing.index(bottom):routing.index(top) + 1])

    # A cut layer is allowed when the routing layers on both sides of it are
    cuts = []
    for index, layer in enumerate(order):
        if layer_types[layer] != "CUT" or index == 0 or index == len(order) - 1:
            continue
        if order[index - 1] in allowed and order[index + 1] in allowed:
            cuts.append(layer)
    return allowed, cuts


# ===========================================================================
# DEF statements
# ===========================================================================

def statements(lines, section, path):
    tokens = None
    start = 0
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if tokens is None:
            if words[0] == "END":
                if len(words) < 2 or words[1] != section:
                    raise ParseError(f"{path}:{number}: '{line.strip()}' inside {section}")
                return
            if words[0] != "-":
                raise ParseError(f"{path}:{number}: {section} statement does not start with '-'")
            tokens = words
            start = number
        else:
            if words[0] == "-":
                raise ParseError(f"{path}:{start}: {section} statement has no ';' before line {number}")
            tokens.extend(words)
        if ";" in words[:-1]:
            raise ParseError(f"{path}:{number}: more than one statement on a line")
        if words[-1] == ";":
            yield start, tokens
            tokens = None
    raise ParseError(f"{path}: no END {section}")


def expect(tokens, position, text, where):
    if position >= len(tokens) or tokens[position] != text:
        found = tokens[position] if position < len(tokens) else "end of statement"
        raise ParseError(f"{where}: '{text}' expected, found '{found}'")
    return position + 1


def is_coordinate(text):
    return text == "*" or text.lstrip("-").isdigit()


def read_point(tokens, position, where, allow_extension=True):
    position = expect(tokens, position, "(", where)
    values = []
    while position < len(tokens) and tokens[position] != ")":
        values.append(tokens[position])
        position += 1
    position = expect(tokens, position, ")", where)
    if len(values) not in ((2, 3) if allow_extension else (2,)) or not all(is_coordinate(v) for v in values):
        raise ParseError(f"{where}: malformed point ( {' '.join(values)} )")
    return position, values


def read_connections(tokens, position, where):
    connections = []
    while position < len(tokens) and tokens[position] == "(":
        close = position + 1
        while close < len(tokens) and tokens[close] != ")":
            close += 1
        inner = tokens[position + 1:close]
        if close == len(tokens) or len(inner) not in (2, 4) or (len(inner) == 4 and inner[2:] != ["+", "SYNTHESIZED"]):
            raise ParseError(f"{where}: malformed connection ( {' '.join(inner)} )")
        connections.append((inner[0], inner[1]))
        position = close + 1
    return position, connections


# ===========================================================================
# Wiring
# ===========================================================================

class Wiring:
    def __init__(self, routing, cuts, vias, where):
        self.routing = routing
        self.cuts = cuts
        self.vias = vias
        self.where = where
        self.tally = Counter()

    def layer(self, name):
        if name not in self.routing:
            raise ParseError(f"{self.where}: unknown routing layer '{name}'")
        return name

    def via(self, name, layer):
        layers = self.vias.get(name)
        if layers is None:
            raise ParseError(f"{self.where}: unknown via '{name}'")
        if layer not in layers:
            raise ParseError(f"{self.where}: via {name} does not reach {layer}")
        for cut in layers & self.cuts:
            self.tally[("via", cut)] += 1
        others = [other for other in layers if other in self.routing and other != layer]
        return others[0] if len(others) == 1 else layer

    def regular(self, tokens, position):
        layer = None
        started = False
        while position < len(tokens):
            token = tokens[position]
            if token in ("+", ";"):
                break
            if layer is None or token == "NEW":
                position += 1 if token == "NEW" else 0
                layer = self.layer(tokens[position])
                position += 1
                while tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                    position += 1 if tokens[position] == "TAPER" else 2
                if tokens[position] != "(":
                    raise ParseError(f"{self.where}: wiring on {layer} has no start point")
                started = False
            elif token == "(":
                position, _ = read_point(tokens, position, self.where)
                if started:
                    self.tally[("wire", layer)] += 1
                started = True
            elif token == "VIRTUAL":
                position, _ = read_point(tokens, position + 1, self.where, False)
                started = True
            elif token == "RECT":
                position = self.patch(tokens, position + 1, layer)
            elif token == "MASK":
                position += 2
            else:
                layer = self.via(token, layer)
                position += 1
                if tokens[position] in ORIENTS:
                    position += 1
        if layer is None:
            raise ParseError(f"{self.where}: wiring statement without a layer")
        return position

    def special(self, tokens, position):
        layer = None
        started = False
        while position < len(tokens):
            token = tokens[position]
            if token == ";" or (token == "+" and tokens[position + 1] not in ("SHAPE", "STYLE", "MASK")):
                break
            if layer is None or token == "NEW":
                position += 1 if token == "NEW" else 0
                layer = self.layer(tokens[position])
                if not tokens[position + 1].isdigit():
                    raise ParseError(f"{self.where}: wiring on {layer} has no width")
                position += 2
                started = False
            elif token == "+":
                position += 3
            elif token == "(":
                position, _ = read_point(tokens, position, self.where)
                if started:
                    self.tally[("wire", layer)] += 1
                started = True
            elif token == "MASK":
                position += 2
            else:
                layer = self.via(token, layer)
                position += 1
                if tokens[position] == "DO":
                    if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        raise ParseError(f"{self.where}: malformed via array of {token}")
                    position += 7
        if layer is None:
            raise ParseError(f"{self.where}: wiring statement without a layer")
        return position

    def patch(self, tokens, position, layer):
        position = expect(tokens, position, "(", self.where)
        values = tokens[position:position + 4]
        if len(values) != 4 or not all(value.lstrip("-").isdigit() for value in values):
            raise ParseError(f"{self.where}: malformed RECT")
        self.tally[("patch", layer)] += 1
        return expect(tokens, position + 4, ")", self.where)

    def shape(self, tokens, position, keyword):
        # Net-level RECT, POLYGON and VIA of a special net
        if keyword == "VIA":
            name = tokens[position]
            layers = self.vias.get(name)
            if layers is None:
                raise ParseError(f"{self.where}: unknown via '{name}'")
            position += 1
            if tokens[position] in ORIENTS:
                position += 1
            while position < len(tokens) and tokens[position] == "(":
                position, _ = read_point(tokens, position, self.where, False)
                for cut in layers & self.cuts:
                    self.tally[("via", cut)] += 1
            return position
        layer = self.layer(tokens[position])
        position += 1
        if tokens[position] == "+" and tokens[position + 1] == "MASK":
            position += 3
        points = 0
        while position < len(tokens) and tokens[position] == "(":
            position, _ = read_point(tokens, position, self.where, False)
            points += 1
        if points != 2 if keyword == "RECT" else points < 3:
            raise ParseError(f"{self.where}: malformed {keyword} on {layer}")
        self.tally[("patch", layer)] += 1
        return position


# ===========================================================================
# DEF sections
# ===========================================================================

def check_via_stack(name, layers, tech, where):
    # A via must join the two routing layers next to its cut layer, so that
    # its cut layer alone tells where it lies.
    order = tech["order"]
    cuts = [layer for layer in layers if layer in tech["cuts"]]
    index = order.index(cuts[0]) if len(cuts) == 1 else 0
    if index == 0 or index == len(order) - 1 or layers != {order[index - 1], cuts[0], order[index + 1]} \
            or not {order[index - 1], order[index + 1]} <= tech["routing"]:
        raise ParseError(f"{where}: via {name} has layers {', '.join(sorted(layers))}, "
                         "not one cut layer and the routing layers on either side")


def read_via_definition(tokens, where, known_layers):
    name = tokens[1]
    layers = set()
    position = 2
    while tokens[position] != ";":
        if tokens[position] != "+":
            position += 1
            continue
        keyword = tokens[position + 1]
        if keyword == "LAYERS":
            layers.update(tokens[position + 2:position + 5])
        elif keyword in ("RECT", "POLYGON"):
            layers.add(tokens[position + 2])
        position += 2
    unknown = layers - known_layers
    if not layers or unknown:
        raise ParseError(f"{where}: via {name} has unknown or no layers {sorted(unknown)}")
    return name, layers


def read_component(tokens, where):
    if len(tokens) < 4:
        raise ParseError(f"{where}: malformed component")
    name, master = tokens[1], tokens[2]
    placement = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            _, point = read_point(tokens, index + 1, where, False)
            orient = tokens[index + 5]
            if orient not in ORIENTS:
                raise ParseError(f"{where}: component {name} has orientation '{orient}'")
            placement = (int(point[0]), int(point[1]), orient)
    return name, master, placement


def transform(box, orient):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def read_pin(tokens, where, vias):
    name = tokens[1]
    net = None
    use = None
    ports = [{"shapes": [], "placement": None}]
    position = 2
    while tokens[position] != ";":
        position = expect(tokens, position, "+", where)
        keyword = tokens[position]
        position += 1
        if keyword in PIN_VALUE_OPTIONS:
            if keyword == "NET":
                net = tokens[position]
            elif keyword == "USE":
                use = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["placement"]:
                ports.append({"shapes": [], "placement": None})
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            points = []
            while tokens[position] == "(":
                position, point = read_point(tokens, position, where, False)
                points.append((int(point[0]), int(point[1])))
            if len(points) < 2 or (keyword == "LAYER" and len(points) != 2):
                raise ParseError(f"{where}: malformed {keyword} of pin {name}")
            box = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))
            ports[-1]["shapes"].append((keyword, layer, box))
        elif keyword == "VIA":
            via = tokens[position]
            if via not in vias:
                raise ParseError(f"{where}: pin {name} uses unknown via '{via}'")
            position, _ = read_point(tokens, position + 1, where, False)
            ports[-1]["shapes"].append(("VIA", via, None))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            position, point = read_point(tokens, position, where, False)
            if tokens[position] not in ORIENTS:
                raise ParseError(f"{where}: pin {name} has orientation '{tokens[position]}'")
            ports[-1]["placement"] = (int(point[0]), int(point[1]), tokens[position])
            position += 1
        else:
            raise ParseError(f"{where}: pin {name} has unsupported option '+ {keyword}'")
    if net is None:
        raise ParseError(f"{where}: pin {name} names no net")
    return {"name": name, "net": net, "use": use, "ports": ports}


def read_net(tokens, where, wiring, special):
    position, connections = read_connections(tokens, 2, where)
    use = None
    while tokens[position] != ";":
        position = expect(tokens, position, "+", where)
        keyword = tokens[position]
        position += 1
        if keyword in (SPECIAL_WIRING if special else NET_WIRING):
            if keyword == "SHIELD":
                position += 1
            position = wiring.special(tokens, position) if special else wiring.regular(tokens, position)
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            position = wiring.shape(tokens, position, keyword)
        elif keyword in NET_VALUE_OPTIONS:
            if keyword == "USE":
                use = tokens[position]
            position += 1
        elif keyword == "FIXEDBUMP":
            pass
        else:
            raise ParseError(f"{where}: net {tokens[1]} has unsupported option '+ {keyword}'")
    return connections, use


def read_def(path, tech, design):
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) >= 2:
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["dbu"] = int(words[3])
            elif keyword in SECTIONS_READ and len(words) == 3 and words[2] == ";":
                declared = int(words[1])
                found = read_section(statements(lines, keyword, path), keyword, path, tech, design)
                if found != declared:
                    raise ParseError(f"{path}:{number}: {keyword} declares {declared} statements, {found} read")
                if found == 0 and keyword != "VIAS":
                    raise ParseError(f"{path}:{number}: empty {keyword} section")
                design["sections"][keyword] = design["sections"].get(keyword, 0) + found
            elif keyword in SECTIONS_READ:
                raise ParseError(f"{path}:{number}: malformed section header '{line.strip()}'")
            elif len(words) == 3 and words[2] == ";" and words[1].isdigit() or keyword == "PROPERTYDEFINITIONS":
                for _ in statements_skipped(lines, keyword, path):
                    pass


def statements_skipped(lines, section, path):
    for number, line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "END" and words[1] == section:
            return
        yield number
    raise ParseError(f"{path}: no END {section}")


def read_section(items, section, path, tech, design):
    count = 0
    for number, tokens in items:
        count += 1
        where = f"{path}:{number}"
        if section == "VIAS":
            name, layers = read_via_definition(tokens, where, set(tech["types"]))
            check_via_stack(name, layers, tech, where)
            design["vias"][name] = layers
        elif section == "COMPONENTS":
            name, master, placement = read_component(tokens, where)
            if master not in tech["masters"]:
                design["unknown_masters"].add(master)
            elif tech["masters"][master]["class"].startswith("COVER"):
                design["bond_pads"][name] = (master, placement)
        elif section == "PINS":
            pin = read_pin(tokens, where, design["vias"])
            design["pins"].append(pin)
            design["pin_nets"].add(pin["net"])
        else:
            special = section == "SPECIALNETS"
            wiring = Wiring(tech["routing"], tech["cuts"], design["vias"], where)
            connections, use = read_net(tokens, where, wiring, special)
            record_net(design, tokens[1], special, use, connections, wiring.tally)
    return count


# ===========================================================================
# Tally
# ===========================================================================

def record_net(design, name, special, use, connections, tally):
    if use in SUPPLY_USES:
        design["supply"].add(name)
        return
    if name in design["pin_nets"]:
        design["connections"][name] = connections
    key = "special" if special else "regular"
    design["counts"][key] += 1
    if tally:
        design["counts"][key + "_wired"] += 1
    design["tally"].update(tally)
    outside = Counter()
    for (kind, layer), count in tally.items():
        if layer not in design["allowed"]:
            outside[(kind, layer)] += count
    if outside:
        design["offenders"][name] = outside


def describe(outside):
    words = {"wire": ("wire", "wires"), "patch": ("patch", "patches"), "via": ("via", "vias")}
    parts = []
    for (kind, layer), count in sorted(outside.items(), key=lambda item: (item[0][1], item[0][0])):
        parts.append(f"{layer} {count} {words[kind][0 if count == 1 else 1]}")
    return ", ".join(parts)


def check_pins(design, dbu):
    # A signal pin above the signal layers is allowed only as the exact
    # footprint of a bond pad instance on the same net.
    matched = 0
    offenders = []
    for pin in design["pins"]:
        if pin["net"] in design["supply"] or pin["use"] in SUPPLY_USES:
            continue
        pads = []
        for instance, _ in design["connections"].get(pin["net"], []):
            if instance in design["bond_pads"]:
                master, placement = design["bond_pads"][instance]
                if placement is None:
                    continue
                width, height = (round(size * dbu) for size in design["masters"][master]["size"])
                x, y, orient = placement
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                pads.append((x, y, x + width, y + height))
        for port in pin["ports"]:
            for kind, layer, box in port["shapes"]:
                if kind == "VIA":
                    if design["vias"][layer] - design["allowed"]:
                        offenders.append(f"pin {pin['name']} via {layer}")
                    continue
                if layer in design["allowed"]:
                    continue
                if kind == "LAYER" and port["placement"]:
                    x, y, orient = port["placement"]
                    x0, y0, x1, y1 = transform(box, orient)
                    if (x0 + x, y0 + y, x1 + x, y1 + y) in pads:
                        matched += 1
                        continue
                offenders.append(f"pin {pin['name']} on {layer} is not a bond pad of net {pin['net']}")
    return matched, offenders


# ===========================================================================
# Main
# ===========================================================================

def main():
    args = parse_arguments()

    try:
        order, layer_types, lef_vias, masters = read_lef([args.tech_lef] + args.lef, args.tech_lef)
        allowed_routing, allowed_cuts = signal_layers(order, layer_types, args.bottom, args.top)
        tech = {
            "types": layer_types,
            "order": order,
            "routing": {layer for layer in order if layer_types[layer] == "ROUTING"},
            "cuts": {layer for layer in order if layer_types[layer] == "CUT"},
            "masters": masters,
        }
        for name, layers in lef_vias.items():
            check_via_stack(name, layers, tech, args.tech_lef)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL: cannot read the LEF: {error}")
        return 1

    design = {
        "name": None, "dbu": None, "sections": {}, "vias": dict(lef_vias), "masters": masters,
        "unknown_masters": set(), "bond_pads": {}, "pins": [], "pin_nets": set(), "connections": {},
        "supply": set(), "counts": Counter(), "tally": Counter(), "offenders": {},
        "allowed": allowed_routing | set(allowed_cuts),
    }

    inputs = [args.def_file] + ([args.add_nets] if args.add_nets else [])
    for path in inputs:
        try:
            read_def(path, tech, design)
        except (OSError, ParseError, ValueError, IndexError) as error:
            print(f"FAIL: cannot read {path}: {error}")
            return 1

    failures = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if not design["sections"].get(section):
            failures.append(f"no {section} statements in {args.def_file}")
    if design["dbu"] is None:
        failures.append(f"no UNITS DISTANCE MICRONS in {args.def_file}")
    if design["unknown_masters"]:
        failures.append(f"no LEF view of {', '.join(sorted(design['unknown_masters'])[:5])}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    pads_matched, pin_offenders = check_pins(design, design["dbu"])

    # ===========================================================================
    # Summary
    # ===========================================================================

    counts = design["counts"]
    tally = design["tally"]
    routing_order = [layer for layer in order if layer_types[layer] == "ROUTING"]
    cut_order = [layer for layer in order if layer_types[layer] == "CUT"]

    print(f"layout         {' + '.join(inputs)} ({design['name']})")
    via_rule = f"vias {allowed_cuts[0]} to {allowed_cuts[-1]}" if allowed_cuts else "no vias"
    print(f"rule           signal and clock wiring on {args.bottom} to {args.top}, {via_rule}")
    print(f"nets read      {counts['regular']} regular ({counts['regular_wired']} with wiring), "
          f"{counts['special']} special signal ({counts['special_wired']} with wiring), "
          f"{len(design['supply'])} supply not checked")
    print(f"bond pads      {pads_matched} signal pin shapes above {args.top} match a bond pad on their net")
    print(f"{'layer':14s} {'wires':>9s} {'patches':>9s} {'vias':>9s}")
    for layer in routing_order + cut_order:
        wires, patches, vias = (tally[(kind, layer)] for kind in ("wire", "patch", "via"))
        if layer in allowed_routing or layer in allowed_cuts or wires or patches or vias:
            print(f"{layer:14s} {wires:9d} {patches:9d} {vias:9d}")
    total_wires = sum(count for (kind, _), count in tally.items() if kind == "wire")
    total_vias = sum(count for (kind, _), count in tally.items() if kind == "via")
    print(f"read           {counts['regular'] + counts['special']} signal nets, {total_wires} wire segments, "
          f"{total_vias} vias")

    # ===========================================================================
    # Verdict
    # ===========================================================================

    if total_wires == 0:
        print("FAIL: signal layers, no signal wiring read")
        return 1

    offenders = design["offenders"]
    if offenders or pin_offenders:
        for name in sorted(offenders)[:args.show]:
            print(f"net            {name}: {describe(offenders[name])}")
        for text in pin_offenders[:args.show]:
            print(f"pin            {text}")
        named = [f"{name} ({describe(offenders[name])})" for name in sorted(offenders)[:args.show]]
        if offenders:
            print(f"FAIL: signal layers, {len(offenders)} signal net(s) with wiring outside {args.bottom} to "
                  f"{args.top}: {'; '.join(named)}")
        if pin_offenders:
            print(f"FAIL: signal layers, {len(pin_offenders)} signal pin shape(s) outside {args.bottom} to "
                  f"{args.top} that are not a bond pad")
        return 1

    print(f"PASS: signal layers, every signal and clock net is routed on {args.bottom} to {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
