#!/usr/bin/env python3
"""Static drop at the top with the partition's current spread over its feeds.

Sign-off's ir check draws the hardened partition's whole current where its
pins cross the line through its centre. This check draws the same power
evenly at every M7 to M8 via array that lands on the partition, for each
supply net, with scripts/grid_estimate.tcl, and holds each net's worst drop
to the top's share of the static drop budget. It is an estimate: the kit's
sheet resistances, the top's own cells at func.sdc's clocks and the tool's
default activity.
"""
import argparse
import json
import os
import re
import subprocess
import sys

DROP = re.compile(r"^Percentage drop\s*:\s*([0-9.]+)\s*%")
SPREAD = re.compile(r"^grid-estimate: \S+ [0-9.]+ mW spread over (\d+) via arrays|^grid-estimate: \S+ draws (nothing)")


def fail(text):
    print(f"FAIL ir-spread: {text}")
    sys.exit(1)


def partition_power(args):
    if args.partition_mw is not None:
        return args.partition_mw
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no partition power: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"no power_mw figure in {args.report}")
    return float(figures["power_mw"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--instance", default="u_sw")
    parser.add_argument("--report", help="the partition's sign-off report.json, for its power")
    parser.add_argument("--partition-mw", type=float, help="the partition's power instead of the report's")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VDD_SW", "VSS"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    power = partition_power(args)
    os.makedirs(args.work, exist_ok=True)
    failures = 0
    for net in args.nets:
        log = os.path.join(args.work, f"{net}.log")
        env = dict(os.environ, ODB=args.odb, SOURCES=args.sources, NET=net, SDC=args.sdc,
                   POWER=f"{args.instance}={power}", SPREAD=args.instance,
                   REPORT=os.path.join(args.work, f"{net}.csv"))
        with open(log, "w") as handle:
            status = subprocess.run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", "4",
                                     "scripts/grid_estimate.tcl"], env=env, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=1800).returncode
        drop = arrays = None
        with open(log) as handle:
            for line in handle:
                if DROP.match(line):
                    drop = float(DROP.match(line).group(1))
                elif SPREAD.match(line):
                    arrays = SPREAD.match(line).group(1) or 0
        if status != 0 or drop is None or arrays is None:
            print(f"FAIL ir-spread {net}: the estimate did not finish (exit {status}, see {log})")
            failures += 1
            continue
        verdict = "within" if drop <= args.limit else "over"
        load = f"{args.instance}'s {power:.1f} mW over {arrays} via arrays" if arrays else f"nothing from {args.instance}"
        print(f"ir-spread {net}: {drop:.2f}% with {load}, {verdict} {args.limit:.1f}%")
        if drop > args.limit:
            failures += 1
    if failures:
        print(f"FAIL ir-spread: {failures} of {len(args.nets)} nets")
        sys.exit(1)
    print(f"PASS ir-spread: {', '.join(args.nets)} within {args.limit:.1f}% (estimate)")


if __name__ == "__main__":
    main()
