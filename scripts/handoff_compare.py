#!/usr/bin/env python3
import argparse
import csv
import sys

FIELDS = ["view", "mode", "corner", "interface", "check", "port", "slack_ps", "other_end"]


def read_rows(paths, view):
    rows = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            sys.exit(f"FAIL handoff-compare: {error}")
        with handle:
            for number, row in enumerate(csv.reader(handle), 1):
                if len(row) != len(FIELDS) or row[0] != view:
                    sys.exit(f"FAIL handoff-compare: {path}:{number}: unparsed line {','.join(row)}")
                record = dict(zip(FIELDS, row))
                if record["slack_ps"]:
                    try:
                        record["slack_ps"] = float(record["slack_ps"])
                    except ValueError:
                        sys.exit(f"FAIL handoff-compare: {path}:{number}: slack is not a number")
                else:
                    record["slack_ps"] = None
                rows[(record["mode"], record["corner"], record["interface"], record["check"])] = record
    if not rows:
        sys.exit(f"FAIL handoff-compare: no {view} rows in {' '.join(paths)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", nargs="+", required=True)
    parser.add_argument("--flat", nargs="+", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True, help="the databases that the figures come from")
    parser.add_argument("--limit", type=float, default=10.0, help="difference in ps that is flagged")
    arguments = parser.parse_args()

    abstract = read_rows(arguments.abstract, "abstract")
    flat = read_rows(arguments.flat, "flat")
    missing = sorted(set(abstract) ^ set(flat))
    if missing:
        sys.exit(f"FAIL handoff-compare: {len(missing)} rows are in one view only, such as {missing[0]}")

    # TABLE
    lines = []
    worst = {}
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "interface", "check", "abstract_port", "abstract_ps", "flat_port",
                         "flat_ps", "difference_ps"])
        for key in sorted(abstract, key=lambda key: (key[0], ["slow", "typical", "fast"].index(key[1]), key[2],
                                                     key[3])):
            left, right = abstract[key], flat[key]
            difference = ""
            if left["slack_ps"] is not None and right["slack_ps"] is not None:
                difference = left["slack_ps"] - right["slack_ps"]
                group = (key[2], key[3])
                if group not in worst or abs(difference) > abs(worst[group][0]):
                    worst[group] = (difference, key[0], key[1], left, right)
            elif left["slack_ps"] is not None or right["slack_ps"] is not None:
                difference = "abstract only" if left["slack_ps"] is not None else "flat only"
            writer.writerow([*key, left["port"], "" if left["slack_ps"] is None else f"{left['slack_ps']:.1f}",
                             right["port"], "" if right["slack_ps"] is None else f"{right['slack_ps']:.1f}",
                             difference if isinstance(difference, str) else f"{difference:.1f}"])

    # SUMMARY
    # A positive difference means the abstract is optimistic against flat timing.
    lines.append(f"Hand-off read-back against flat timing, from {arguments.run}")
    lines.append("Abstract: hand-off LEF, Liberty and SDC in a chip netlist. Flat: both final netlists with the merged")
    lines.append("sign-off extraction and the hand-off SDC. Difference = abstract slack - flat slack, at the worst port.")
    lines.append("")
    lines.append(f"{'interface':<12} {'check':<6} {'difference':>10}  {'mode':<6} {'corner':<8} "
                 f"{'abstract':>9} {'flat':>9}  port")
    flagged = 0
    for (interface, check), (difference, mode, corner, left, right) in sorted(worst.items()):
        mark = "  over the limit" if abs(difference) > arguments.limit else ""
        flagged += bool(mark)
        lines.append(f"{interface:<12} {check:<6} {difference:>8.1f}ps  {mode:<6} {corner:<8} "
                     f"{left['slack_ps']:>7.1f}ps {right['slack_ps']:>7.1f}ps  {left['port']}{mark}")
    one_sided = [key for key in abstract if (abstract[key]["slack_ps"] is None) != (flat[key]["slack_ps"] is None)]
    lines.append("")
    lines.append(f"{len(worst)} interface checks compared, {flagged} differ by more than {arguments.limit:.0f} ps, "
                 f"{len(one_sided)} rows timed in one view only (see the CSV)")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
