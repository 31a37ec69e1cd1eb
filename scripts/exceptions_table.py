#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# exceptions_table.py  Exception table of the spec from the counts
# ---------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from pathlib import Path

BEGIN = ".. exception table begin"
END = ".. exception table end"
PATH_COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
                 "set_clock_groups", "set_disable_timing")
EXCEPTION_COMMANDS = PATH_COMMANDS + ("set_case_analysis",)
OBJECT = re.compile(r"\[get_(clocks|ports|pins|cells)\s+(?:-\S+\s+)*\{?([^\]{}]+?)\}?\]")
KIND = {"clocks": "clock", "ports": "port", "pins": "pin", "cells": "cell"}

# Columns: heading, width
COLUMNS = [("SDC line", 18), ("Modes", 14), ("Exception", 17), ("From, through, to", 22),
           ("Endpoints", 9), ("Reason", 46)]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_counts(paths):
    rows = {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("mode\t"):
            fail(f"{path} is not a count table")
        for text in lines[1:]:
            fields = text.split("\t")
            if len(fields) != 8:
                fail(f"{path}: unreadable line: {text}")
            mode, file, line, command, side, checked, ends, pins = fields
            row = rows.setdefault((file, int(line)), {"command": command, "side": side,
                                                      "pins": int(pins), "modes": {}})
            row["modes"][mode] = int(checked)
    if not rows:
        fail("the counts hold no exception")
    return rows


# The comment that gives an exception its reason stands right above it, or
# above the run of exception lines and variables that it starts
def reason_of(lines, number):
    index = number - 2
    while index >= 0 and lines[index].strip().startswith(EXCEPTION_COMMANDS + ("set ",)):
        index -= 1
    block = []
    while index >= 0 and lines[index].startswith("#") and not lines[index].startswith("# ="):
        block.insert(0, lines[index].lstrip("#").strip())
        index -= 1
    text = " ".join(block).strip()
    if len(text.split()) < 3:
        return None, None
    sentence = re.match(r"(.+?\.)(\s|$)", text)
    return (sentence.group(1) if sentence else text + "."), index


# A target held in a variable is named by the pattern that selects it
def pattern_of(lines, variable):
    for line in lines:
        if line.startswith(f"set {variable} "):
            found = re.search(r'name\s*=~\s*([^"\s\]]+)', line)
            if found:
                return found.group(1)
    return variable


def describe(command, text, pins, lines, periods):
    words = text.split()
    if command == "set_case_analysis":
        kind = f"case analysis {words[1]}"
        target = " ".join(words[2:])
    elif command == "set_false_path":
        sides = [word[1:] for word in words if word in ("-setup", "-hold")]
        kind = "false path" + (f" ({sides[0]})" if sides else "")
        target = text
    elif command in ("set_max_delay", "set_min_delay"):
        bound = words[1]
        if bound.startswith("$"):
            if bound[1:] not in periods:
                fail(f"no value is given for the bound {bound} (--period)")
            bound = " or ".join(f"{value} ns" for value in periods[bound[1:]])
        else:
            bound += " ns"
        kind = f"{command[4:7]} delay {bound}"
        target = text
    else:
        kind = command[4:].replace("_", " ")
        target = text

    parts = []
    if command == "set_case_analysis":
        found = OBJECT.search(target)
        if found:
            parts.append(f"``{found.group(2)}``")
        else:
            parts.append(f"{pins} pins ``{pattern_of(lines, target.lstrip('$'))}``")
    else:
        for option, rest in re.findall(r"-(from|through|to)\s+(\[[^\]]*\]|\S+)", target):
            found = OBJECT.match(rest)
            parts.append(f"{option} ``{found.group(2) if found else rest}``")
    return kind, " ".join(parts)


def cell_lines(text, width):
    return textwrap.wrap(text, width, break_long_words=False, break_on_hyphens=False) or [""]


def render(rows, constraints, mode_order, run, periods):
    sources = {}
    table = []
    exceptions = 0
    endpoints = 0
    last_block = None
    for (file, number), row in rows.items():
        if file not in sources:
            sources[file] = (Path(constraints) / file).read_text().splitlines()
        lines = sources[file]
        text = lines[number - 1].strip()
        if not text.startswith(row["command"]):
            fail(f"{file}:{number} does not hold {row['command']}")
        reason, block = reason_of(lines, number)
        if reason is None:
            fail(f"{file}:{number} has no comment with its reason above it")
        if (file, block) == last_block:
            reason = "As above."
        last_block = (file, block)

        kind, target = describe(row["command"], text, row["pins"], lines, periods)
        modes = [mode for mode in mode_order if mode in row["modes"]]
        counts = [row["modes"][mode] for mode in modes]
        if row["command"] == "set_case_analysis":
            covered = "--"
        elif len(set(counts)) == 1:
            covered = f"{counts[0]:,}"
        else:
            covered = ", ".join(f"{mode} {count:,}" for mode, count in zip(modes, counts))
        exceptions += 1
        endpoints += sum(counts) if row["command"] != "set_case_analysis" else 0
        table.append([f"{file}:{number}", ", ".join(modes), kind, target, covered, reason])

    table.append(["Total", "", f"{exceptions} exceptions", "", f"{endpoints:,}",
                  "Summed over the modes that read each exception."])

    intro = ("The exceptions of the four modes are listed below. The table is generated by "
             "``make exceptions`` (``scripts/count_exceptions.tcl``) from the constraint files "
             f"as they stand, on the final layout of run {run}. An endpoint is a pin that a "
             "setup, hold, recovery or removal check or an output delay constrains, counted "
             "once in each mode that reads the exception.")
    for name, values in periods.items():
        intro += (f" A bound of one core period (``${name}``) is {values[0]} ns for the 100 MHz "
                  f"chip and {values[1]} ns for the 125 MHz grade, with the same endpoints.")
    rule = "  ".join("=" * width for _, width in COLUMNS)
    out = [BEGIN, ""] + textwrap.wrap(intro, 75) + ["", rule]
    out.append("  ".join(heading.ljust(width) for heading, width in COLUMNS).rstrip())
    out.append(rule)

    for cells in table:
        wrapped = [cell_lines(value, width) for value, (_, width) in zip(cells, COLUMNS)]
        for column, (heading, width) in zip(wrapped, COLUMNS):
            if max(len(text) for text in column) > width:
                fail(f"'{column[0]}' does not fit the column {heading}")
        for index in range(max(len(column) for column in wrapped)):
            parts = [(column[index] if index < len(column) else "").ljust(width)
                     for column, (_, width) in zip(wrapped, COLUMNS)]
            out.append("  ".join(parts).rstrip())

    out += [rule, "", END]
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", nargs="+", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift", "capture"])
    parser.add_argument("--run", required=True)
    parser.add_argument("--period", nargs=3, action="append", default=[], metavar=("VARIABLE", "CHIP", "GRADE"),
                        help="a bound held in an SDC variable, in ns for the chip and the grade")
    parser.add_argument("--out")
    parser.add_argument("--spec")
    args = parser.parse_args()

    periods = {name: (chip, grade) for name, chip, grade in args.period}
    block = render(read_counts(args.counts), args.constraints, args.modes, args.run, periods)
    if args.out:
        Path(args.out).write_text("\n".join(block) + "\n")
    if args.spec:
        spec = Path(args.spec).read_text().splitlines()
        if spec.count(BEGIN) != 1 or spec.count(END) != 1:
            fail(f"{args.spec} needs exactly one '{BEGIN}' and one '{END}' line")
        start, stop = spec.index(BEGIN), spec.index(END)
        if stop < start:
            fail(f"{args.spec}: '{END}' comes before '{BEGIN}'")
        Path(args.spec).write_text("\n".join(spec[:start] + block + spec[stop + 1:]) + "\n")
    print(f"table of {len(block)} lines written")


if __name__ == "__main__":
    main()
