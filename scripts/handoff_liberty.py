#!/usr/bin/env python3
import argparse
import re
import sys

# SUPPLIES
# write_timing_model lists the block's supply pins as signal inputs of zero capacitance, which a chip flow would
# take for unconnected inputs. They are rewritten as power and ground pins with the corner's voltage.
SUPPLIES = {"VDD": "primary_power", "VDD_SW": "primary_power", "VSS": "primary_ground"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.model).read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        sys.exit(f"handoff_liberty: no nom_voltage in {arguments.model}")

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
          f"{voltage.group(1)} V")


if __name__ == "__main__":
    main()
