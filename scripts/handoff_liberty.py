#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

# SUPPLIES
# write_timing_model lists the block's supply pins as signal inputs of zero capacitance, which a chip flow would
# take for unconnected inputs. They are rewritten as power and ground pins with the corner's voltage.
SUPPLIES = {"VDD": "primary_power", "VDD_SW": "primary_power", "VSS": "primary_ground"}

# CHECK ARCS
# write_timing_model times the model with the SDC's derates set aside, and a chip's cell-delay derate does not
# scale check arcs, so every setup and hold value is replaced by the margin that handoff.tcl measures with the
# derates in force. The delay arcs keep the model's underated values, since the chip's own derate applies to them.
CHECK_TYPE = re.compile(r"(setup|hold|recovery|removal)_(rising|falling)$")
CHECK_COLUMNS = ["pin", "related_pin", "timing_type", "constraint", "margin_ps"]
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;$')
VALUE = re.compile(r'( *)values\("(-?[0-9]+\.?[0-9]*)"\);$')


def read_margins(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        sys.exit(f"handoff_liberty: can't read the check margins: {error}")
    with handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or reader.fieldnames[:len(CHECK_COLUMNS)] != CHECK_COLUMNS:
            sys.exit(f"handoff_liberty: {path}: the header is not {','.join(CHECK_COLUMNS)}")
        margins = {}
        for row in reader:
            key = tuple(row[column] for column in CHECK_COLUMNS[:-1])
            try:
                margin = float(row["margin_ps"])
            except (TypeError, ValueError):
                margin = math.nan
            if None in key or "" in key or not math.isfinite(margin):
                sys.exit(f"handoff_liberty: {path}:{reader.line_num}: unparsed line")
            if key in margins:
                sys.exit(f"handoff_liberty: {path}:{reader.line_num}: {' '.join(key)} is given twice")
            margins[key] = margin
    return margins


# The model's check arcs as {(pin, related_pin, timing_type, constraint): line index}, each a scalar value.
def find_check_arcs(lines, path):
    def fail(number, text):
        sys.exit(f"handoff_liberty: {path}:{number}: {text}")

    arcs = {}
    groups = 0
    stack = []
    timing = None
    for index, line in enumerate(lines):
        number = index + 1
        text = line.strip()
        if text.endswith("{"):
            group = GROUP.match(text)
            if not group:
                fail(number, f"unparsed group {text}")
            stack.append((group.group(1), group.group(2), number))
            if group.group(1) == "timing":
                if timing is not None:
                    fail(number, "timing group inside a timing group")
                pins = [argument for name, argument, _ in stack if name == "pin"]
                timing = {"pin": pins[-1] if pins else None, "line": number, "attributes": {}, "constraints": []}
            elif timing is not None:
                timing["constraints"].append({"name": group.group(1), "argument": group.group(2), "line": number,
                                              "values": []})
        elif text == "}":
            if not stack:
                fail(number, "unbalanced brace")
            name, _, _ = stack.pop()
            if name == "timing":
                groups += check_arc(timing, arcs, fail)
                timing = None
        elif timing is not None:
            value = VALUE.match(line)
            attribute = ATTRIBUTE.match(text)
            if stack[-1][0] != "timing":
                timing["constraints"][-1]["values"].append((index, value.group(2) if value else None))
            elif attribute:
                timing["attributes"][attribute.group(1)] = attribute.group(2)
            else:
                fail(number, f"unparsed line in a timing group: {text}")
    if stack:
        fail(stack[-1][2], f"{stack[-1][0]} group is not closed")

    written = len(re.findall(r"^\s*timing_type\s*:\s*(?:setup|hold|recovery|removal)_", "\n".join(lines), re.M))
    if written != groups:
        sys.exit(f"handoff_liberty: {path}: {written} check timing types, but {groups} check timing groups parsed")
    return arcs


def check_arc(timing, arcs, fail):
    kind = timing["attributes"].get("timing_type", "")
    if not CHECK_TYPE.match(kind):
        return 0
    related = timing["attributes"].get("related_pin")
    if timing["pin"] is None or related is None:
        fail(timing["line"], f"{kind} arc without its pin or related_pin")
    if not timing["constraints"]:
        fail(timing["line"], f"{kind} arc of {timing['pin']} without a constraint")
    for constraint in timing["constraints"]:
        if constraint["name"] not in ("rise_constraint", "fall_constraint") or constraint["argument"] != "scalar":
            fail(constraint["line"], f"{constraint['name']}({constraint['argument']}) in a {kind} arc is not a "
                                     f"scalar rise or fall constraint")
        if len(constraint["values"]) != 1 or constraint["values"][0][1] is None:
            fail(constraint["line"], f"{constraint['name']} of {timing['pin']} {kind} is not one values line")
        key = (timing["pin"], related, kind, constraint["name"])
        if key in arcs:
            fail(constraint["line"], f"{' '.join(key)} is written twice")
        arcs[key] = constraint["values"][0][0]
    return 1


def write_margins(lines, arcs, margins, model, checks):
    missing = sorted(set(arcs) - set(margins))
    extra = sorted(set(margins) - set(arcs))
    errors = []
    if not arcs:
        errors.append(f"{model} has no check arcs")
    if missing:
        errors.append(f"{len(missing)} check arcs of {model} have no margin in {checks}, such as "
                      f"{' '.join(missing[0])}")
    if extra:
        errors.append(f"{len(extra)} margins in {checks} have no check arc in {model}, such as {' '.join(extra[0])}")
    if errors:
        for error in errors:
            print(f"handoff_liberty: {error}", file=sys.stderr)
        sys.exit(1)

    changes = []
    for key, index in arcs.items():
        value = VALUE.match(lines[index])
        changes.append(margins[key] - float(value.group(2)))
        lines[index] = f'{value.group(1)}values("{margins[key]:.5f}");'
    return min(changes), max(changes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--checks", help="derated setup and hold margins (CSV) for the model's check arcs")
    parser.add_argument("--signal-supplies", action="store_true",
                        help="keep the supply pins as the model writes them, as the layout flow reads a partition")
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        sys.exit(f"handoff_liberty: no nom_voltage in {arguments.model}")

    checked = ""
    if arguments.checks:
        if not re.search(r'^\s*time_unit\s*:\s*"1ps"\s*;', text, re.M):
            sys.exit(f"handoff_liberty: {arguments.model} is not in ps, the unit of {arguments.checks}")
        lines = text.split("\n")
        arcs = find_check_arcs(lines, arguments.model)
        low, high = write_margins(lines, arcs, read_margins(arguments.checks), arguments.model, arguments.checks)
        text = "\n".join(lines)
        checked = f"; {len(arcs)} check arcs written with the derated margins, {low:+.2f} to {high:+.2f} ps"

    if arguments.signal_supplies:
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"handoff_liberty: {arguments.output}: supply pins kept as signal pins{checked}")
        return

    found = []
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'( *)pin\("%s"\) \{\n\s*direction : input;\n\s*capacitance : 0\.0+;\n\s*\}' % name)
        level = 0.0 if kind == "primary_ground" else float(voltage.group(1))
        text, count = pattern.subn(
            lambda match: f'{match.group(1)}pg_pin("{name}") {{\n{match.group(1)}  voltage_name : {name};\n'
                          f'{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}', text)
        if count != 1:
            sys.exit(f"handoff_liberty: supply pin {name} found {count} times in {arguments.model}")
        found.append(f"  voltage_map ({name}, {level:.2f});\n")

    text, count = re.subn(r"^(\s*nom_voltage\s*:[^\n]*\n)", lambda match: match.group(1) + "".join(found), text,
                          count=1, flags=re.M)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"handoff_liberty: {arguments.output}: {', '.join(SUPPLIES)} written as supply pins at "
          f"{voltage.group(1)} V{checked}")


if __name__ == "__main__":
    main()
