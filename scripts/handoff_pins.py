#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

GROUPS = [
    ("tap0", r"tap0_"), ("tap1", r"tap1_"), ("mir0", r"mir0_"), ("mir1", r"mir1_"), ("mir2", r"mir2_"),
    ("punt", r"punt_"), ("host", r"host_"), ("clock", r"clk$"), ("reset", r"rst_n$"), ("sequencer", r"pwr_"),
    ("scan", r"scan_"),
]


def fail(text):
    print(f"FAIL handoff-pins: {text}")
    sys.exit(1)


def read_lef(path):
    text = open(path).read()
    if not re.search(r"^END LIBRARY", text, re.M):
        fail(f"{path} ends before END LIBRARY")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                x1, y1, x2, y2 = map(float, line.split()[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        if not shapes:
            fail(f"pin {match.group(1)} has no shape")
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    return float(size.group(1)), float(size.group(2)), pins


def side_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef)
    signals = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}

    # PIN MAP
    rows = []
    placed = set()
    for group, pattern in GROUPS:
        members = [name for name in signals if re.match(pattern, name)]
        if not members:
            fail(f"no pin of {group}")
        placed.update(members)
        sides = sorted({side_of(signals[name][0], width, height) for name in members})
        layers = sorted({shape[0] for name in members for shape in signals[name]})
        along = {}
        for name in members:
            _, x1, y1, x2, y2 = signals[name][0]
            vertical = side_of(signals[name][0], width, height) in ("west", "east")
            along[name] = (y1 + y2) / 2 if vertical else (x1 + x2) / 2
        order = sorted(members, key=lambda name: along[name])
        steps = [round(along[second] - along[first], 3) for first, second in zip(order, order[1:])]
        pitch = statistics.median(steps) if steps else 0.0
        rows.append([group, len(members), "/".join(sides), "/".join(layers), f"{pitch:.3f}",
                     f"{along[order[0]]:.3f}", f"{along[order[-1]]:.3f}", order[0], order[-1]])
    unplaced = sorted(set(signals) - placed)
    if unplaced:
        fail(f"{len(unplaced)} pins in no interface, such as {unplaced[:5]}")

    # BUMP SITES
    # Each site must sit on a supply pin of its own net, with the pad's half width of strap under it.
    bumps = list(csv.DictReader(open(arguments.bumps)))
    if not bumps:
        fail(f"no bump sites in {arguments.bumps}")
    misses = []
    counts = {}
    for bump in bumps:
        x, y, net = float(bump["x_um"]), float(bump["y_um"]), bump["net"]
        counts[net] = counts.get(net, 0) + 1
        shapes = supplies.get(net, [])
        half = arguments.pad / 2
        if not any(x1 <= x + half and x2 >= x - half and y1 <= y - half and y2 >= y + half
                   for _, x1, y1, x2, y2 in shapes):
            misses.append(f"{net} at ({x}, {y})")
    if misses:
        fail(f"{len(misses)} bump sites lie on no pin of their net, such as {misses[:3]}")

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["interface", "pins", "side", "layers", "pitch_um", "first_um", "last_um", "first_pin",
                         "last_pin"])
        writer.writerows(rows)
    lines = [f"{arguments.lef}: {width:g} x {height:g} um, {len(signals)} signal pins, supply pins "
             f"{' '.join(sorted(supplies))}", ""]
    lines.append(f"{'interface':<10} {'pins':>5} {'side':<6} {'layers':<7} {'pitch':>7}  {'from':>8} {'to':>8}  order")
    for row in rows:
        lines.append(f"{row[0]:<10} {row[1]:>5} {row[2]:<6} {row[3]:<7} {row[4]:>7}  {row[5]:>8} {row[6]:>8}  "
                     f"{row[7]} to {row[8]}")
    lines.append("")
    lines.append(f"bump sites: {len(bumps)} ({', '.join(f'{count} {net}' for net, count in sorted(counts.items()))}), "
                 f"each on a supply pin of its net")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
