#!/usr/bin/env python3
"""Sum up the worst setup path of each path class (scripts/path_classes.tcl).

Each folder holds one JSON report a class alternative (CLASS.N.json) and run.txt.
For each class the worst path over its alternatives stands: its slack, logic
depth (cells between the launching and the capturing register or macro), the
cell and wire share of its data arrival, and its cells by kind and threshold
voltage. With two folders (before and after) each class gets both slacks.
A folder without reports, an unreadable report or a class with no path fails.
"""
import argparse
import collections
import glob
import json
import os
import re
import sys

VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def fail(text):
    sys.exit("path_classes: " + text)


def read_run(folder):
    info = {}
    try:
        with open(os.path.join(folder, "run.txt")) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                info[key] = value
    except OSError as error:
        fail(f"{folder}: {error}")
    classes = collections.OrderedDict()
    files = sorted(glob.glob(os.path.join(folder, "*.json")))
    if not files:
        fail(f"{folder}: no class reports")
    for name in files:
        stem = os.path.basename(name)[: -len(".json")]
        cls, _, _ = stem.rpartition(".")
        text = open(name).read()
        start = text.find("{")
        if start < 0:
            fail(f"{name}: no JSON report")
        try:
            report = json.loads(text[start:])
        except json.JSONDecodeError as error:
            fail(f"{name}: {error}")
        checks = report.get("checks")
        if not checks:
            fail(f"{name}: the alternative found no path")
        for check in checks:
            classes.setdefault(cls, []).append(check)
        classes.setdefault(cls, [])
    return info, {cls: min(checks, key=lambda c: c["slack"]) for cls, checks in classes.items()}


def describe(check):
    points = check["source_path"]
    # The data path starts at the startpoint; the clock's way there is left out.
    starts = [i for i, point in enumerate(points) if point.get("pin") == check["startpoint"]]
    if not starts:
        fail(f"path to {check['endpoint']}: its startpoint {check['startpoint']} is not on it")
    points = points[starts[0]:]
    instances = []
    cell_ps = wire_ps = 0.0
    previous = None
    for point in points:
        instance = point.get("instance", "")
        if previous is not None:
            step = (point["arrival"] - previous["arrival"]) * 1e12
            if instance and instance == previous.get("instance"):
                cell_ps += step
            else:
                wire_ps += step
        previous = point
        if instance and (not instances or instances[-1][0] != instance):
            instances.append((instance, point.get("cell", "")))
    # A register or macro launches, unless the path starts at a port, and one
    # captures, unless it ends at a port
    first = 1 if "/" in check["startpoint"] else 0
    last = len(instances) - 1 if "/" in check["endpoint"] else len(instances)
    logic = instances[first:last]
    kinds = collections.Counter()
    vts = collections.Counter()
    for _, cell in logic:
        match = re.match(r"([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$", cell)
        if match:
            kinds[match.group(1)] += 1
            vts[VT[match.group(2)]] += 1
        else:
            kinds[cell] += 1
            vts["other"] += 1
    return {
        "slack": check["slack"] * 1e12,
        "depth": len(logic),
        "cell_ps": cell_ps,
        "wire_ps": wire_ps,
        "start": check.get("startpoint", instances[0][0] if instances else ""),
        "end": check.get("endpoint", instances[-1][0] if instances else ""),
        "kinds": ", ".join(f"{k} {n}" for k, n in kinds.most_common(6)),
        "vts": ", ".join(f"{k} {vts[k]}" for k in ("RVT", "LVT", "SLVT", "other") if vts[k]),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="one folder, or before and after")
    parser.add_argument("--labels", nargs="*", default=None)
    args = parser.parse_args()
    runs = [read_run(folder) for folder in args.folders]
    labels = args.labels or [os.path.basename(os.path.normpath(f)) for f in args.folders]
    for label, (info, _) in zip(labels, runs):
        period = float(info.get("period_ps", "nan")) / 1000.0
        print(f"{label}: {info.get('design')} at {info.get('database')}, {info.get('sdc')}, clk {period:.3f} ns")
    last_info, last = runs[-1]
    order = list(last)
    for _, classes in runs[:-1]:
        if set(classes) != set(last):
            fail("the runs have different classes")
    slack_heads = " | ".join(f"slack {label} ps" for label in labels)
    earlier = "".join(f" | start to end ({label})" for label in labels[:-1])
    print(f"class | {slack_heads} | depth | cell ps | wire ps | start | end | kinds | threshold voltages ({labels[-1]}){earlier}")
    for cls in order:
        row = [describe(classes[cls]) for _, classes in runs]
        final = row[-1]
        slacks = " | ".join(f"{r['slack']:+.1f}" for r in row)
        earlier = "".join(f" | {r['start']} to {r['end']}" for r in row[:-1])
        print(f"{cls} | {slacks} | {final['depth']} | {final['cell_ps']:.0f} | {final['wire_ps']:.0f} | "
              f"{final['start']} | {final['end']} | {final['kinds']} | {final['vts']}{earlier}")

if __name__ == "__main__":
    main()
