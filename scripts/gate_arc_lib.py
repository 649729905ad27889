#!/usr/bin/env python3
"""Write a cell library for the flat timing check with the clock gates' clock arcs unconditional.

The kit's integrated clock gates give their CLK to GCLK arc the condition "(ENA) + (!ENA * SE)". OpenSTA
evaluates it as unknown while ENA is unknown, even with SE held at 1, and then drops the arc, so in the shift
mode the gated registers' checks go untimed. The arc applies whenever the gate passes the clock, so the
condition is taken off the timing arcs of the gate's output pin; the clock pin's pulse width check and the
power arcs keep theirs. Only cells that the library marks as integrated clock gates are touched. A sequential
library (its name holds "_SEQ_") in which no such arc is found fails, since the check would then time shift as
before without saying so; any other library is copied unchanged.
"""
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_arc_lib.py INPUT OUTPUT")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    cells = [m.start() for m in re.finditer(r"^\s*cell\s*\(", text, re.M)] + [len(text)]
    pieces = [text[:cells[0]]]
    gates = 0
    arcs = 0
    for start, end in zip(cells, cells[1:]):
        cell = text[start:end]
        if "clock_gating_integrated_cell" in cell:
            gates += 1
            outputs = re.findall(r"pin\s*\((\w+)\)\s*\{[^{}]*clock_gate_out_pin\s*:\s*true", cell)
            lines = []
            groups = []
            for line in cell.split("\n"):
                inside = [arg for name, arg in groups if name == "pin"]
                if (line.strip() == CONDITION and groups and groups[-1][0] == "timing" and inside
                        and inside[-1] in outputs):
                    arcs += 1
                    continue
                lines.append(line)
                opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                if opened:
                    groups.append((opened.group(1), opened.group(2).strip().strip('"')))
                closes = line.count("}") - (line.count("{") - (1 if opened else 0))
                for _ in range(max(closes, 0)):
                    if groups:
                        groups.pop()
            cell = "\n".join(lines)
        pieces.append(cell)
    if "_SEQ_" in source.rsplit("/", 1)[-1] and arcs == 0:
        sys.exit(f"gate-arc-lib: {source}: {gates} clock gates, but no clock arc with the condition {CONDITION}")
    with open(target, "w") as handle:
        handle.write("".join(pieces))
    print(f"gate-arc-lib: {target}: condition taken off {arcs} arcs of {gates} clock gates")


if __name__ == "__main__":
    main()
