#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import read_modules  # noqa: E402
from sim_models import CheckError  # noqa: E402

TOP = "izoard_mre"
PARTITION = "izoard_sw"
INSTANCE = "u_sw"
SUPPLIES = ("VDD", "VDD_SW", "VSS")
CELL_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def fail(text):
    print(f"FAIL handoff-upf: {text}")
    sys.exit(1)


# CLAMP CELLS
# The cells that read each partition output in the top, following buffers and inverters, up to the first cell
# with another input: that cell is the clamp, and its other inputs are the isolation enables.
def clamp_cells(top, partition):
    loads = collections.defaultdict(list)
    drivers = {}
    for cell, name, pins in top.instances:
        if name == INSTANCE:
            continue
        for pin, bits in pins.items():
            for bit in bits:
                if pin in CELL_OUTPUTS:
                    drivers[bit] = (cell, name)
                else:
                    loads[bit].append((cell, name, pin))
    for target, source in top.assigns:
        for target_bit, source_bit in zip(target, source):
            loads[source_bit].extend(loads.get(target_bit, []))

    instance = [entry for entry in top.instances if entry[1] == INSTANCE]
    if len(instance) != 1 or instance[0][0] != PARTITION:
        fail(f"{TOP} has no instance {INSTANCE} of {PARTITION}")
    outputs = [port for port, direction in partition.directions.items() if direction == "output"]
    connections = instance[0][2]
    clamps = collections.Counter()
    enables = collections.Counter()
    unclamped = []
    for port in outputs:
        for bit in connections.get(port, []):
            frontier = [bit]
            found = False
            for depth in range(4):
                following = []
                for net in frontier:
                    for cell, name, pin in loads.get(net, []):
                        inputs = [other for other in dict_of(top, name) if other not in CELL_OUTPUTS]
                        if len(inputs) == 1:
                            following += [bits[0] for other, bits in dict_of(top, name).items()
                                          if other in CELL_OUTPUTS]
                            continue
                        clamps[cell] += 1
                        found = True
                        for other in inputs:
                            if other != pin:
                                enable = dict_of(top, name)[other][0]
                                enables[drivers.get(enable, ("port", enable))[0]] += 1
                frontier = following
                if found or not frontier:
                    break
            if not found and not port.startswith("scan_out"):
                unclamped.append(bit)
    return outputs, clamps, enables, unclamped


INSTANCE_PINS = {}


def dict_of(module, name):
    if not INSTANCE_PINS:
        for cell, instance, pins in module.instances:
            INSTANCE_PINS[instance] = pins
    return INSTANCE_PINS[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--intent", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    intent = Path(arguments.intent).read_text()
    try:
        modules = read_modules([arguments.top_netlist, arguments.partition_netlist])
    except CheckError as error:
        fail(str(error))
    for name in (TOP, PARTITION):
        if name not in modules:
            fail(f"no module {name} in the netlists")
    lef = Path(arguments.lef).read_text()
    findings = []

    # SUPPLIES
    for net in SUPPLIES:
        if not re.search(rf"^create_supply_port {net}\b", intent, re.M):
            fail(f"{arguments.intent} creates no supply port {net}")
        if not re.search(rf"^\s*PIN {net}\n\s*DIRECTION INOUT ;\n\s*USE (POWER|GROUND) ;", lef, re.M):
            fail(f"{arguments.lef} has no supply pin {net}")
    if not re.search(rf"create_power_domain PD_SW -elements \{{{INSTANCE}\}}", intent):
        fail(f"{arguments.intent} does not put {INSTANCE} in PD_SW")

    # ISOLATION
    outputs, clamps, enables, unclamped = clamp_cells(modules[TOP], modules[PARTITION])
    if unclamped:
        fail(f"{len(unclamped)} partition outputs reach no clamp, such as {unclamped[:5]}")
    declared = re.search(r"use_interface_cell .*?-lib_cells \{([^}]*)\}", intent, re.S)
    if not declared:
        fail(f"{arguments.intent} names no clamp cells")
    declared_cells = declared.group(1).split()
    used_cells = sorted(clamps)
    if set(used_cells) - set(declared_cells):
        findings.append(f"clamp cells {' '.join(sorted(set(used_cells) - set(declared_cells)))} of the netlist are "
                        f"not among the declared {' '.join(declared_cells)}")
    if "port" not in {kind for kind in enables} or len(enables) > 1:
        findings.append("the clamps are enabled by registers ("
                        + ", ".join(f"{count} from {cell}" for cell, count in enables.most_common())
                        + "), not by pwr_iso_en directly")

    # HAND-OFF UPF
    text = intent
    if set(used_cells) - set(declared_cells):
        text = text.replace(declared.group(0), declared.group(0).replace(declared.group(1), " ".join(used_cells)))
    header = ("# Generated by scripts/handoff_upf.py from the power intent and the final netlists; do not edit.\n"
              f"# Clamp cells as placed: {', '.join(f'{count} {cell}' for cell, count in clamps.most_common())}.\n")
    Path(arguments.output).write_text(header + text)

    lines = [f"handoff-upf: {len(outputs)} partition output ports, {sum(clamps.values())} clamp cells "
             f"({', '.join(f'{count} {cell}' for cell, count in clamps.most_common())})"]
    lines += [f"handoff-upf: differs from the power intent: {finding}" for finding in findings]
    lines.append(f"PASS handoff-upf: {arguments.output} written, {len(findings)} differences from the power intent")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
