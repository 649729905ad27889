#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CAP_SCALE = {"PF": 1e3, "FF": 1.0}           # to fF
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}        # to ohm


# SPEF
def read_spef(path, pins=None):
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                cap_scale = float(line.split()[1]) * CAP_SCALE[line.split()[2]]
            elif line.startswith("*R_UNIT"):
                res_scale = float(line.split()[1]) * RES_SCALE[line.split()[2]]
            elif line.startswith("*D_NET"):
                token = line.split()[1]
                net = names.get(token, token).replace("\\", "")
                nets[net] = [0.0, 0.0]
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif section == "conn" and pins is not None and line.startswith("*I "):
                instance, _, terminal = line.split()[1].rpartition(":")
                instance = names.get(instance, instance).replace("\\", "")
                pins[f"{instance}/{terminal}"] = net
            elif section in ("cap", "res") and line[:1].isdigit():
                fields = line.split()
                if section == "cap":
                    nets[net][0] += float(fields[-1]) * cap_scale
                else:
                    nets[net][1] += float(fields[-1]) * res_scale
            elif net is None and line.startswith("*") and line[1:2].isdigit():
                token, name = line.split(None, 1)
                names[token] = name.strip()
    if cap_scale is None or res_scale is None:
        sys.exit(f"rc_calibration: no units in {path}")
    if not nets:
        sys.exit(f"rc_calibration: no nets in {path}")
    return nets


def read_guides(path):
    guides = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            name = fields[0].strip("{}").replace("\\", "")
            lengths = dict(zip(fields[1::2], map(float, fields[2::2])))
            guides[name] = lengths
    if not guides:
        sys.exit(f"rc_calibration: no guides in {path}")
    return guides


def read_platform(path):
    values = {}
    pattern = re.compile(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


# PATHS
# Load pins are the rows without fanout and cap, and their delay is the
# wire's. The report needs the fanout, cap, slew and input_pins fields.
LOAD_ROW = re.compile(r"^\s{10,}([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+[\^v] (\S+) \(")


def read_paths(path):
    paths = {}
    endpoint = None
    with open(path) as file:
        for line in file:
            if line.startswith("Endpoint:"):
                endpoint = line.split()[1]
                wire = worst_wire = 0.0
                latency = []
                loads = []
                launch = True
            elif endpoint and line.startswith("Path Group:"):
                group = line.split()[2]
            elif endpoint and "clock network delay" in line:
                latency.append(float(line.split()[0]))
            elif endpoint and "data arrival time" in line:
                launch = False
            elif endpoint and launch:
                load = LOAD_ROW.match(line)
                if load and not load.group(4).endswith("/CLK"):
                    delay = float(load.group(2))
                    wire += delay
                    worst_wire = max(worst_wire, delay)
                    loads.append((load.group(4), delay))
            if endpoint and "slack (" in line:
                skew = latency[0] - latency[1] if len(latency) == 2 else 0.0
                paths[f"{endpoint} ({group})"] = (float(line.split()[0]), wire, worst_wire, skew, loads)
                endpoint = None
    if not paths:
        sys.exit(f"rc_calibration: no paths in {path}")
    return paths


# COMPARISON
def ratio_table(title, groups):
    print(f"\n{title}")
    print(f"{'bin':>12} {'nets':>7} {'C est fF':>9} {'C ext fF':>9} {'C ratio':>8} {'R est':>8} {'R ext':>8} {'R ratio':>8}")
    for label, rows in groups:
        if not rows:
            continue
        rows = numpy.array(rows)
        c_est, c_ext, r_est, r_ext = rows.sum(axis=0)
        print(f"{label:>12} {len(rows):7d} {c_est / len(rows):9.2f} {c_ext / len(rows):9.2f} {c_ext / c_est:8.3f}"
              f" {r_est / len(rows):8.1f} {r_ext / len(rows):8.1f} {r_ext / max(r_est, 1e-9):8.3f}")


def fit(columns, target):
    # Least squares with every factor kept positive, by dropping layers that go negative.
    active = list(range(columns.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(columns[:, active], target, rcond=None)
        if (solution > 0).all() or len(active) == 1:
            factors = numpy.zeros(columns.shape[1])
            factors[active] = solution
            return factors
        active = [index for index, value in zip(active, solution) if value > 0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimated", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--estimated-paths")
    parser.add_argument("--extracted-paths")
    parser.add_argument("--long", type=float, default=30.0, help="um")
    parser.add_argument("--factors", help="layer factor file to write")
    arguments = parser.parse_args()

    estimated = read_spef(arguments.estimated)
    pins = {}
    extracted = read_spef(arguments.extracted, pins)
    guides = read_guides(arguments.guides)
    platform = read_platform(arguments.platform)

    # Per-net rows
    rows = []
    for name, (c_est, r_est) in estimated.items():
        if name not in extracted or name not in guides:
            continue
        lengths = guides[name]
        total = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if total <= 0 or c_est <= 0:
            continue
        dominant = max(LAYERS, key=lambda layer: lengths.get(layer, 0.0))
        c_ext, r_ext = extracted[name]
        rows.append((name, total, dominant, lengths, c_est, c_ext, r_est, r_ext))
    print(f"nets compared: {len(rows)} of {len(estimated)} estimated, {len(extracted)} extracted")
    if len(rows) < 0.9 * len(extracted):
        sys.exit("rc_calibration: fewer than 90% of the extracted nets matched")

    bins = [(0, 5), (5, 10), (10, 30), (30, 60), (60, 100), (100, 200), (200, 1e9)]
    ratio_table("by guide length (um)", [
        (f"{low:g}-{high:g}" if high < 1e9 else f">{low:g}",
         [row[4:] for row in rows if low <= row[1] < high]) for low, high in bins])
    long_rows = [row for row in rows if row[1] >= arguments.long]
    ratio_table(f"long nets (>= {arguments.long:g} um) by dominant layer", [
        (layer, [row[4:] for row in long_rows if row[2] == layer]) for layer in LAYERS])

    # Fit by layer
    # Each net's estimate is split over its layers in proportion to the
    # platform's value times the guide length on the layer.
    c_columns = []
    r_columns = []
    c_target = []
    r_target = []
    for name, total, dominant, lengths, c_est, c_ext, r_est, r_ext in long_rows:
        c_share = numpy.array([platform[layer][1] * lengths.get(layer, 0.0) for layer in LAYERS])
        r_share = numpy.array([platform[layer][0] * lengths.get(layer, 0.0) for layer in LAYERS])
        c_columns.append(c_share / c_share.sum() * c_est)
        r_columns.append(r_share / r_share.sum() * r_est)
        c_target.append(c_ext)
        r_target.append(r_ext)
    c_columns = numpy.array(c_columns)
    r_columns = numpy.array(r_columns)
    c_target = numpy.array(c_target)
    r_target = numpy.array(r_target)
    c_layer = fit(c_columns, c_target)
    r_layer = fit(r_columns, r_target)
    c_single = c_target.sum() / c_columns.sum()
    r_single = r_target.sum() / r_columns.sum()

    def rms(columns, factors, target):
        return float(numpy.sqrt(numpy.mean(((columns @ factors) / target - 1.0) ** 2)))

    single = numpy.ones(len(LAYERS))
    print(f"\nfit on {len(long_rows)} long nets: relative rms error")
    print(f"  C: none {rms(c_columns, single, c_target):.3f}, single {rms(c_columns, single * c_single, c_target):.3f},"
          f" by layer {rms(c_columns, c_layer, c_target):.3f}")
    print(f"  R: none {rms(r_columns, single, r_target):.3f}, single {rms(r_columns, single * r_single, r_target):.3f},"
          f" by layer {rms(r_columns, r_layer, r_target):.3f}")
    print(f"single factors: resistance {r_single:.3f} capacitance {c_single:.3f}")
    print(f"\n{'layer':>6} {'R factor':>9} {'C factor':>9} {'R kohm/um':>11} {'C pF/um':>11}")
    for index, layer in enumerate(LAYERS):
        r, c = platform[layer]
        print(f"{layer:>6} {r_layer[index]:9.3f} {c_layer[index]:9.3f} {r * r_layer[index]:11.5E} {c * c_layer[index]:11.5E}")
    # Paths
    file = open(arguments.factors, "w") if arguments.factors else None
    if arguments.estimated_paths and arguments.extracted_paths:
        paths_est = read_paths(arguments.estimated_paths)
        paths_ext = read_paths(arguments.extracted_paths)
        common = [endpoint for endpoint in paths_ext if endpoint in paths_est]
        near = [e for e in common if paths_ext[e][0] < 100.0]
        slack = numpy.array([[paths_est[e][0], paths_ext[e][0]] for e in near])
        wire = numpy.array([[paths_est[e][1], paths_ext[e][1]] for e in common])
        print(f"\npaths: {len(common)} endpoints in both reports")
        print(f"  worst slack est {min(p[0] for p in paths_est.values()):.1f} ps,"
              f" ext {min(p[0] for p in paths_ext.values()):.1f} ps")
        print(f"  {len(near)} endpoints under 100 ps on the extraction, slack est - ext: mean {numpy.mean(slack[:, 0] - slack[:, 1]):.1f} ps,"
              f" max {numpy.max(slack[:, 0] - slack[:, 1]):.1f} ps")
        skew = numpy.array([[paths_est[e][3], paths_ext[e][3]] for e in common])
        print(f"  wire delay on path: est {numpy.mean(wire[:, 0]):.1f} ps, ext {numpy.mean(wire[:, 1]):.1f} ps")
        print(f"  launch minus capture latency: est {numpy.mean(skew[:, 0]):.1f} ps, ext {numpy.mean(skew[:, 1]):.1f} ps")
        # Wire delay by load pin
        delays_est = {}
        for entry in paths_est.values():
            delays_est.update(entry[4])
        delays_ext = {}
        for endpoint in near:
            delays_ext.update(paths_ext[endpoint][4])
        print("\n  wire delay to load pins on these paths (ps)")
        print(f"  {'est bin':>10} {'pins':>6} {'est':>7} {'ext':>7} {'ext/est':>8}")
        for low, high in [(0, 2), (2, 10), (10, 30), (30, 60), (60, 1e9)]:
            pairs = [(delays_est[pin], delay) for pin, delay in delays_ext.items()
                     if pin in delays_est and low <= delays_est[pin] < high]
            if pairs:
                est_sum = sum(pair[0] for pair in pairs)
                ext_sum = sum(pair[1] for pair in pairs)
                label = f"{low:g}-{high:g}" if high < 1e9 else f">{low:g}"
                print(f"  {label:>10} {len(pairs):6d} {est_sum / len(pairs):7.1f} {ext_sum / len(pairs):7.1f}"
                      f" {ext_sum / max(est_sum, 1e-9):8.3f}")
        pairs = [(delays_est[pin], delay) for pin, delay in delays_ext.items()
                 if pin in delays_est and delays_est[pin] >= 2.0]
        wire_ratio = sum(pair[1] for pair in pairs) / sum(pair[0] for pair in pairs)
        missing = [e for e in paths_ext if e not in paths_est]
        print(f"  {len(missing)} of {len(paths_ext)} extracted endpoints not in the estimate's report")
        critical = set()
        for endpoint in common:
            critical.update(pins[load] for load, delay in paths_ext[endpoint][4] if load in pins)
        critical = [net for net in critical if net in estimated and net in extracted]
        c_est = sum(estimated[net][0] for net in critical)
        c_ext = sum(extracted[net][0] for net in critical)
        r_est = sum(estimated[net][1] for net in critical)
        r_ext = sum(extracted[net][1] for net in critical)
        print(f"  {len(critical)} nets on these paths: C ext/est {c_ext / c_est:.3f}, R ext/est {r_ext / r_est:.3f}")

        # Delay-matched resistance
        # The routed nets reach their far loads by longer paths than the
        # global route's trees, so the loads' wire delay grows more than the
        # nets' totals. The rest of the ratio goes on the resistance.
        topology = wire_ratio / (c_ext / c_est * r_ext / r_est)
        print(f"\n  load wire delay ext/est {wire_ratio:.3f} (pins over 2 ps), topology factor {topology:.3f}")
        print(f"\n{'layer':>6} {'R factor':>9} {'C factor':>9} {'R kohm/um':>11} {'C pF/um':>11}   delay-matched")
        for index, layer in enumerate(LAYERS):
            r, c = platform[layer]
            r_factor = (r_layer[index] if r_layer[index] > 0 else r_single) * topology
            c_factor = c_layer[index] if c_layer[index] > 0 else c_single
            print(f"{layer:>6} {r_factor:9.3f} {c_factor:9.3f} {r * r_factor:11.5E} {c * c_factor:11.5E}")
            if arguments.factors:
                file.write(f"{layer} {r_factor:.3f} {c_factor:.3f}\n")
        critical = set(critical)
        ratio_table("nets on these paths by guide length (um)", [
            (f"{low:g}-{high:g}" if high < 1e9 else f">{low:g}",
             [row[4:] for row in rows if row[0] in critical and low <= row[1] < high]) for low, high in bins])
        worst = sorted(common, key=lambda e: paths_ext[e][0])[:10]
        print(f"  {'endpoint':<64} {'est':>7} {'ext':>7} {'wire est':>9} {'wire ext':>9} {'skew est':>9} {'skew ext':>9}")
        for endpoint in worst:
            est = paths_est[endpoint]
            ext = paths_ext[endpoint]
            print(f"  {endpoint:<64} {est[0]:7.1f} {ext[0]:7.1f} {est[1]:9.1f} {ext[1]:9.1f} {est[3]:9.1f} {ext[3]:9.1f}")
    if file:
        file.close()


if __name__ == "__main__":
    main()
