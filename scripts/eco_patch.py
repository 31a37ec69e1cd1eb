#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patch.py  Metal-only patch from a changed netlist onto spare cells
# ---------------------------------------------------------------------------

"""Usage: eco_patch.py --base FINAL.v --def FINAL.def --new SYNTH.v --lib A.lib,B.lib --points POINTS.json
                       --spares SPARES.csv (or none, to print the patch alone) --hold PORT=VALUE,...
                       --tcl OUT.tcl --report OUT.txt"""

import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict

# Patterns are taken in chunks, each with its own probability of a one, so
# that wide decodes (an address equal to zero, say) are reached as well.
CHUNK = 1024
BIASES = [(0, 1), (4, 0), (0, 4), (2, 0), (0, 2), (6, 0), (0, 6), (3, 0), (0, 3), (0, 1), (5, 0), (0, 5),
          (8, 0), (0, 8), (1, 0), (0, 1)]

# A rare difference (one address of a register decode, say) is reached by
# chunks around each counterexample of the proof: its registers take the
# counterexample's values, each bit flipped with these probabilities.
FLIPS = [0, 5, 4, 3]
COUNTEREXAMPLES = []
WORDS = CHUNK * len(BIASES)
MASK = (1 << WORDS) - 1


def set_counterexamples(leaves_list):
    global WORDS, MASK
    COUNTEREXAMPLES[:] = leaves_list
    WORDS = CHUNK * (len(BIASES) + len(FLIPS) * len(COUNTEREXAMPLES))
    MASK = (1 << WORDS) - 1


def fail(message):
    print(f"eco_patch: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ===========================================================================
# Liberty
# ===========================================================================

def read_liberty(paths):
    """Cell -> {'outputs': {pin: function or None}, 'inputs': [pins], 'state': bool}"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            cell = {"outputs": {}, "inputs": [], "state": False}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                cell["state"] = True
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", tail)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", tail.split("timing")[0])
                if not direction:
                    continue
                if direction.group(1) in ("output", "inout"):
                    cell["outputs"][pin.group(2)] = function.group(1) if function else None
                if direction.group(1) in ("input", "inout"):
                    cell["inputs"].append(pin.group(2))
            cells[name] = cell
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    if python.strip() == "0":
        return [], lambda values: 0
    if python.strip() == "1":
        return [], lambda values: MASK
    code = compile(python, "<function>", "eval")
    return names, lambda values: eval(code, {}, values) & MASK


# ===========================================================================
# Netlist
# ===========================================================================

IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+(?:\s*\[\d+\])?", text[1:-1])
        return [net_name(part) for part in parts]
    return [net_name(text)] if text else []


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for name in match.group(5).split(","):
            name = net_name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    assigns = []
    for match in re.finditer(r"\bassign\s+(.+?)\s*=\s*(.+?);", body):
        assigns.append((net_name(match.group(1)), net_name(match.group(2))))
    instances = {}
    pattern = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        match = pattern.match(statement)
        if not match:
            continue
        master = match.group(1)
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", match.group(3)):
            nets = split_connection(pin.group(2))
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin.group(1)}[{index}]"] = net
        instances[net_name(match.group(2))] = (master, pins)
    return ports, assigns, instances


def register_key(name):
    """A register's name without the suffix that synthesis gives its cell type"""
    return re.sub(r"\$_\w+_$", "", name)


# ===========================================================================
# Signatures
# ===========================================================================

class Design:
    def __init__(self, path, cells, hold, seed):
        self.ports, assigns, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for lhs, rhs in assigns:
            self.alias[lhs] = rhs
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if base_pin in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.hold = hold
        self.seed = seed
        self.value = {}

    def source_value(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        value = 0
        chunk_mask = (1 << CHUNK) - 1
        for index, (ands, ors) in enumerate(BIASES):
            bits = generator.getrandbits(CHUNK)
            for _ in range(ands):
                bits &= generator.getrandbits(CHUNK)
            for _ in range(ors):
                bits |= generator.getrandbits(CHUNK)
            value |= (bits & chunk_mask) << (index * CHUNK)
        index = len(BIASES)
        for leaves in COUNTEREXAMPLES:
            for flip in FLIPS:
                bits = generator.getrandbits(CHUNK)
                if key in leaves:
                    flips = 0
                    if flip:
                        flips = generator.getrandbits(CHUNK)
                        for _ in range(flip - 1):
                            flips &= generator.getrandbits(CHUNK)
                    bits = (chunk_mask if leaves[key] else 0) ^ flips
                value |= (bits & chunk_mask) << (index * CHUNK)
                index += 1
        return value

    def is_box(self, master):
        cell = self.cells[master]
        return cell["state"] or any(function is None for function in cell["outputs"].values())

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.value[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.value[current] = MASK
                stack.pop()
                continue
            if current in self.alias:
                target = self.alias[current]
                if target in self.value:
                    self.value[current] = self.value[target]
                    stack.pop()
                else:
                    stack.append(target)
                continue
            if current not in self.driver:
                if current in self.hold:
                    self.value[current] = MASK if self.hold[current] else 0
                elif self.ports.get(current) == "input":
                    self.value[current] = self.source_value(f"port:{current}")
                else:
                    self.value[current] = 0
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            if self.is_box(master):
                self.value[current] = self.source_value(f"box:{register_key(name)}/{pin}")
                stack.pop()
                continue
            names, function = self.compiled(master, pin)
            missing = [pins[n] for n in names if n in pins and pins[n] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            values = {n: (self.value[pins[n]] if n in pins else 0) for n in names}
            self.value[current] = function(values)
            stack.pop()
        return self.value[net]

    _compiled = {}

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in Design._compiled:
            Design._compiled[key] = compile_function(self.cells[master]["outputs"][pin])
        return Design._compiled[key]

    def points(self):
        """Inputs of registers, macros and pads, and output ports, by a shared key"""
        found = {}
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None or not self.is_box(master):
                continue
            for pin, net in pins.items():
                if pin.split("[")[0] in cell["inputs"]:
                    found[f"{register_key(name)}/{pin}"] = (name, pin, net)
        for port, direction in self.ports.items():
            if direction == "output":
                found[f"port:{port}"] = (None, port, port)
        return found


# ===========================================================================
# Placement and spares
# ===========================================================================

def read_def_places(path):
    places = {}
    units = 1000
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components and line.lstrip().startswith("- "):
            parts = line.split()
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[net_name(parts[1].replace("\\", ""))] = (int(match.group(1)) / units,
                                                                int(match.group(2)) / units)
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        if line.startswith("#") or line.startswith("instance,"):
            continue
        fields = line.rstrip("\n").split(",")
        if len(fields) < 6:
            continue
        instance, cell, x, y, region, state = fields[:6]
        spares.append({"instance": instance, "cell": cell, "x": float(x), "y": float(y),
                       "region": region, "state": state})
    return spares


def function_family(master):
    return re.sub(r"_\d+$", "", master)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--hold", default="")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="eco")
    args = parser.parse_args()

    # Points that the proof found to differ, and its counterexamples
    proved = []
    leaves_list = []
    for entry in json.load(open(args.points)):
        name, _, kind = entry["point"].rpartition(":")
        if kind != "data":
            fail(f"differing point {entry['point']} is not a register's data input")
        proved.append(f"{register_key(name)}/D")
        leaves = {}
        for leaf, value in entry.get("leaves", {}).items():
            leaf_name, _, leaf_kind = leaf.rpartition(":")
            if leaf_kind == "q":
                leaves[f"box:{register_key(leaf_name)}/Q"] = value
            else:
                leaves[f"port:{leaf_name}"] = value
        leaves_list.append(leaves)
    set_counterexamples(leaves_list)

    cells = read_liberty(args.lib.split(","))
    hold = {}
    for item in filter(None, args.hold.split(",")):
        port, value = item.split("=")
        hold[port] = int(value)

    base = Design(args.base, cells, hold, args.seed)
    new = Design(args.new, cells, hold, args.seed)
    unknown = sorted({m for m, _ in list(base.instances.values()) + list(new.instances.values())
                      if m not in cells and not m.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner",
                                                              "bondpad", "sg13g2_antenna"))})
    if unknown:
        fail(f"cells without a Liberty view: {' '.join(unknown[:5])}")

    # ---------------------------------------------------------------------
    # Points whose function changed
    # ---------------------------------------------------------------------
    base_points = base.points()
    new_points = new.points()
    only_new = sorted(set(new_points) - set(base_points))
    # Scan pins exist only in the base; the new netlist has no scan yet
    scan_pins = {"SCD", "SCE"}
    only_new = [key for key in only_new if key.split("/")[-1] not in scan_pins]
    if only_new:
        fail(f"{len(only_new)} points of the new netlist are not in the base, such as {only_new[0]}")
    simulated = []
    for key in sorted(new_points):
        name, pin, net = new_points[key]
        base_name, base_pin, base_net = base_points[key]
        if new.evaluate(net) != base.evaluate(base_net):
            simulated.append(key)
    missing = sorted(set(proved) - set(new_points))
    if missing:
        fail(f"the proof's point {missing[0]} is not a point of the new netlist")
    unproved = sorted(set(simulated) - set(proved))
    if unproved:
        fail(f"simulation finds {unproved[0]} changed, which the proof does not list")
    changed = sorted(proved)

    lines = [f"points compared: {len(new_points)}", f"points changed: {len(changed)} "
             f"(from the proof; {len(simulated)} of them also seen in simulation)"]
    for key in changed:
        lines.append(f"  changed {key}")

    # ---------------------------------------------------------------------
    # Base nets by signature
    # ---------------------------------------------------------------------
    signatures = {}
    for net in list(base.driver) + [p for p, d in base.ports.items() if d == "input"]:
        if net in base.hold:
            continue
        master = base.instances[base.driver[net][0]][0] if net in base.driver else ""
        if master.startswith("sg13g2_tie") and net in base.driver and \
                base.driver[net][0].startswith("spare_"):
            continue
        signatures[net] = base.evaluate(net)
    by_signature = defaultdict(list)
    for net, signature in signatures.items():
        by_signature[signature].append(net)
    places = read_def_places(args.def_file)

    def distance_to(net, target):
        if net in base.driver and base.driver[net][0] in places:
            x, y = places[base.driver[net][0]]
            return abs(x - target[0]) + abs(y - target[1])
        return math.inf

    def nearest_net(nets, target):
        return min(nets, key=lambda n: (distance_to(n, target), n))

    # ---------------------------------------------------------------------
    # Rectification of each point
    # ---------------------------------------------------------------------
    # A changed point keeps its old net and is corrected by the smallest
    # template that signatures allow: a rewire, an inverter, an XOR with an
    # existing net of the difference, or an AND of two existing nets that
    # clears, sets or flips the old value. A difference that needs more
    # stops the script, since it would take more spares than a fix should.
    patch_gates = []
    new_nets = []

    def new_net():
        name = f"eco_net_{len(new_nets)}"
        new_nets.append(name)
        return ("new", name)

    def gate(family, pins, out_pin, target):
        out = new_net()
        patch_gates.append({"family": family, "pins": pins, "out_pin": out_pin, "out": out, "target": target})
        return out

    inverters = {}

    def inverted(ref, target):
        """An inverter on a net, shared by every point that needs it"""
        if ref not in inverters:
            inverters[ref] = gate("sg13g2_inv", {"A": ref}, "Y", target)
        return inverters[ref]

    def and_pair(difference, target, limit=400):
        """Two base nets, each maybe inverted, whose AND equals the difference"""
        covers = []
        for net, signature in signatures.items():
            for negative in (False, True):
                value = (~signature & MASK) if negative else signature
                if value & difference == difference and value != MASK and value != difference:
                    covers.append((value.bit_count(), distance_to(net, target), net, negative, value))
        covers.sort()
        covers = covers[:limit]
        best = None
        for i in range(len(covers)):
            for j in range(i + 1, len(covers)):
                if covers[i][4] & covers[j][4] == difference:
                    cost = covers[i][3] + covers[j][3]
                    key = (cost, covers[i][1] + covers[j][1])
                    if best is None or key < best[0]:
                        best = (key, covers[i], covers[j])
        return best

    def rectify(key, target):
        name, pin, net = new_points[key]
        base_name, base_pin, base_net = base_points[key]
        wanted = new.evaluate(net)
        old = base.evaluate(base_net)
        old_ref = ("old", base_net)
        difference = wanted ^ old
        complement = ~wanted & MASK

        if by_signature.get(wanted):
            return "rewire", ("old", nearest_net(by_signature[wanted], target))
        if by_signature.get(complement):
            return "inverter", inverted(("old", nearest_net(by_signature[complement], target)), target)
        if by_signature.get(difference):
            return "xor", gate("sg13g2_xor2", {"A": old_ref, "B": ("old", nearest_net(by_signature[difference],
                                                                                        target))}, "X", target)
        if by_signature.get(~difference & MASK):
            inverse = inverted(("old", nearest_net(by_signature[~difference & MASK], target)), target)
            return "xor with an inverter", gate("sg13g2_xor2", {"A": old_ref, "B": inverse}, "X", target)

        pair = and_pair(difference, target)
        if pair:
            inputs = []
            for _, _, pair_net, negative, _ in pair[1:]:
                ref = ("old", pair_net)
                inputs.append(inverted(ref, target) if negative else ref)
            if wanted == old & ~difference & MASK:
                inverse_old = inverted(old_ref, target)
                return "clear by and-or-invert", gate("sg13g2_a21oi", {"A1": inputs[0], "A2": inputs[1],
                                                                       "B1": inverse_old}, "Y", target)
            if wanted == old | difference:
                cleared = gate("sg13g2_a21oi", {"A1": inputs[0], "A2": inputs[1], "B1": old_ref}, "Y", target)
                return "set by and-or-invert", inverted(cleared, target)
            inverse_and = gate("sg13g2_nand2", {"A": inputs[0], "B": inputs[1]}, "Y", target)
            return "flip by xor", inverted(gate("sg13g2_xor2", {"A": old_ref, "B": inverse_and}, "X", target), target)
        return None, None

    point_sources = {}
    methods = {}
    for key in changed:
        target = places.get(base_points[key][0]) or (0.0, 0.0)
        method, ref = rectify(key, target)
        if method is None:
            fail(f"no template corrects {key}; its cone needs more than two existing nets")
        methods[key] = method
        point_sources[key] = ref
        lines.append(f"  {key}: {method}")

    lines.append(f"patch gates: {len(patch_gates)}")
    for index, entry in enumerate(patch_gates):
        pins = " ".join(f"{pin}={ref[1]}" for pin, ref in sorted(entry["pins"].items()))
        lines.append(f"  {entry['family']:14s} {pins} -> {entry['out'][1]}")

    # ---------------------------------------------------------------------
    # Spares for the patch gates
    # ---------------------------------------------------------------------
    if args.spares == "none":
        print("\n".join(lines))
        return
    spares = [s for s in read_spares(args.spares) if s["state"] == "free"]
    used = set()
    for entry in patch_gates:
        target = entry["target"]
        choices = [s for s in spares if function_family(s["cell"]) == entry["family"] and s["instance"] not in used]
        if not choices:
            fail(f"no free spare of type {entry['family']}")
        spare = min(choices, key=lambda s: (abs(s["x"] - target[0]) + abs(s["y"] - target[1]), s["instance"]))
        used.add(spare["instance"])
        entry["spare"] = spare
        lines.append(f"  {entry['family']} on {spare['instance']} at {spare['x']:.1f} {spare['y']:.1f} um, "
                     f"{abs(spare['x'] - target[0]) + abs(spare['y'] - target[1]):.0f} um from its register")
    lines.append(f"spares used: {len(used)}")

    # ---------------------------------------------------------------------
    # Connection commands
    # ---------------------------------------------------------------------
    def tcl(name):
        return "{" + name + "}"

    commands = ["# Generated by scripts/eco_patch.py from the proof's differing points; flow/metal_eco.tcl",
                "# defines the procedures"]
    for name in new_nets:
        commands.append(f"eco_create_net {tcl(name)}")
    for entry in patch_gates:
        spare = entry["spare"]["instance"]
        for pin, (kind, name) in sorted(entry["pins"].items()):
            commands.append(f"eco_connect {tcl(spare)} {pin} {kind} {tcl(name)}")
        commands.append(f"eco_connect {tcl(spare)} {entry['out_pin']} new {tcl(entry['out'][1])}")
    for key in changed:
        base_name, base_pin, base_net = base_points[key]
        kind, name = point_sources[key]
        commands.append(f"eco_connect {tcl(base_name)} {base_pin} {kind} {tcl(name)}")
    open(args.tcl, "w").write("\n".join(commands) + "\n")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
