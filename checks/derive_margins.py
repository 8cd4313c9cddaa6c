#!/usr/bin/env python3
"""Stage margins from the losses that two routed layouts' correlation reports measured."""
import argparse
import math
import re
import sys

STAGES = ["synth", "place", "cts"]
CLOCKS = ["clk", "fe_clk"]


def read_losses(path):
    """(stage, clock) -> (ends, margin, largest loss) from the report's stage margin table."""
    losses, inside = {}, False
    for line in open(path):
        if line.startswith("Stage margins:"):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^(PASS|FAIL) margins", line):
            break
        fields = line.split()
        if not fields or fields[0] == "stage":
            continue
        if len(fields) < 8 or fields[0] not in STAGES or fields[1] not in CLOCKS:
            sys.exit(f"derive_margins: unparsed line in {path}: {line.rstrip()}")
        losses[(fields[0], fields[1])] = (int(fields[2]), float(fields[3]), float(fields[7]))
    if not losses:
        sys.exit(f"derive_margins: {path} has no stage margin table")
    return losses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = read_losses(args.first), read_losses(args.second)

    print("Stage margins from two layouts: the largest loss of either plus the spread between them (ns)")
    print(f"  {'stage':6s} {'clock':7s} {'ends':>5s} {'margin':>7s} {'first':>7s} {'second':>7s} {'spread':>7s} {'derived':>8s}")
    derived = {}
    for clock in CLOCKS:
        below = 0.0
        for stage in reversed(STAGES):
            key = (stage, clock)
            if key in first and key in second:
                a, b = first[key][2], second[key][2]
                spread = abs(a - b)
                value = math.ceil(max(max(a, b) + spread, 0.0) * 100 - 1e-6) / 100
                note = ""
                if value < below:
                    value, note = below, "  stepped down from the stage after"
                print(f"  {stage:6s} {clock:7s} {first[key][0]:5d} {first[key][1]:7.3f} {a:+7.3f} {b:+7.3f} {spread:7.3f} {value:8.2f}{note}")
            elif key in first or key in second:
                sys.exit(f"derive_margins: {stage} {clock} is in one report only")
            else:
                value = below
                print(f"  {stage:6s} {clock:7s} {'-':>5s} {'-':>7s} {'-':>7s} {'-':>7s} {'-':>7s} {value:8.2f}  no endpoints measured, stepped down from the stage after")
            derived[key] = value
            below = value
    print("STAGE_EXTRA = [")
    for stage in STAGES:
        print(f'    ("{stage}", {derived[(stage, "clk")]:.2f}, {derived[(stage, "fe_clk")]:.2f}),')
    print('    ("route", 0.00, 0.00),')
    print("]")


if __name__ == "__main__":
    main()
