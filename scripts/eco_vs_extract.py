#!/usr/bin/env python3
"""Compares an ECO round's repair estimate with the extraction of its routed result.

Each file holds lines 'max|min PIN SLACK_PS' for the worst setup (max, slow
corner) and hold (min, fast corner) endpoints, written by flow/eco.tcl after
the repair and by flow/eco_report.tcl on the extraction. Estimate less
extraction is the slack that the round lost once routed. Endpoints whose slack
moved by 0.1 ps or more are those on the nets that the round changed; the
spread over them is what the round's margins have to cover.
"""
import statistics
import sys


def read(path):
    slack = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("max", "min"):
            sys.exit(f"{path}:{number}: not 'max|min PIN SLACK': {line.rstrip()}")
        try:
            slack[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            sys.exit(f"{path}:{number}: slack is not a number: {line.rstrip()}")
    if not any(key[0] == "max" for key in slack) or not any(key[0] == "min" for key in slack):
        sys.exit(f"{path}: no setup or no hold endpoint")
    return slack


def quantile(values, q):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(q * len(ordered)))]


def spread(values):
    return (f"mean {statistics.mean(values):.1f}  median {quantile(values, 0.5):.1f}  "
            f"p90 {quantile(values, 0.9):.1f}  max {max(values):.1f}  min {min(values):.1f}")


if len(sys.argv) != 3:
    sys.exit("usage: eco_vs_extract.py ESTIMATE EXTRACTED")
estimate = read(sys.argv[1])
extracted = read(sys.argv[2])

for kind, label in (("max", "setup, slow corner"), ("min", "hold, fast corner")):
    ranked = sorted((key for key in extracted if key[0] == kind), key=extracted.get)
    both = [key for key in ranked if key in estimate]
    if not both:
        sys.exit(f"{label}: no endpoint in both files")
    worst = both[:200]
    loss = [estimate[key] - extracted[key] for key in worst]
    print(f"{label}: worst extracted {extracted[ranked[0]]:.1f} ps at {ranked[0][1]}")
    print(f"  the {len(worst)} worst endpoints in both files, estimate less extraction (ps): {spread(loss)}")
    moved = [key for key in both if abs(estimate[key] - extracted[key]) >= 0.1]
    if moved:
        loss = [estimate[key] - extracted[key] for key in moved]
        print(f"  the {len(moved)} of {len(both)} endpoints that moved by 0.1 ps or more: {spread(loss)}")
    else:
        print(f"  none of the {len(both)} endpoints moved by 0.1 ps or more")
