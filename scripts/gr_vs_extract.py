#!/usr/bin/env python3
"""Compares the global-route estimate with extraction on the same routes."""
import statistics
import sys


def read(path):
    slack = {}
    caps = {}
    for line in open(path):
        kind, name, value = line.split()
        if value == "none":
            continue
        if kind == "net":
            caps[name] = float(value)
        else:
            slack[(kind, name)] = float(value)
    return slack, caps


def quantile(values, q):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(q * len(ordered)))]


extract_slack, extract_caps = read(sys.argv[1])
groute_slack, groute_caps = read(sys.argv[2])
if not extract_slack or not extract_caps:
    sys.exit("no endpoints or nets in the extraction's file")

for kind, label in (("max", "setup, slow corner"), ("min", "hold, fast corner")):
    ranked = sorted((key for key in extract_slack if key[0] == kind), key=extract_slack.get)
    names = [key for key in ranked if key in groute_slack][:200]
    skipped = ranked.index(names[-1]) + 1 - len(names)
    loss = [groute_slack[key] - extract_slack[key] for key in names]
    print(f"{label}: the {len(names)} worst extracted endpoints ({skipped} more had no global-route figure),")
    print(f"  worst extracted {extract_slack[names[0]]:.1f} ps; global-route slack less extracted slack (ps):")
    print(f"  mean {statistics.mean(loss):.1f}  sd {statistics.pstdev(loss):.1f}  "
          f"p10 {quantile(loss, 0.1):.1f}  median {quantile(loss, 0.5):.1f}  "
          f"p75 {quantile(loss, 0.75):.1f}  p90 {quantile(loss, 0.9):.1f}  max {max(loss):.1f}  min {min(loss):.1f}")

nets = [name for name in extract_caps if name in groute_caps and groute_caps[name] > 0]
if len(nets) < 100:
    sys.exit(f"only {len(nets)} nets with wire capacitance in both files")
ratio = [extract_caps[name] / groute_caps[name] for name in nets]
total = sum(extract_caps[name] for name in nets) / sum(groute_caps[name] for name in nets)
print(f"wire capacitance, extracted over global-route estimate: {len(nets)} nets")
print(f"  total {total:.3f}  median {quantile(ratio, 0.5):.3f}  p10 {quantile(ratio, 0.1):.3f}  "
      f"p90 {quantile(ratio, 0.9):.3f}")
