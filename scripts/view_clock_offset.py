#!/usr/bin/env python3
"""Partition clock offset of two routed snapshots, taken apart by clock pin kind."""

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

KINDS = ("free", "gated", "sram", "gate")
DERATE = {"slow": (0.95, 1.05), "typical": (0.95, 1.05), "fast": (0.95, 1.05)}


def read_pins(folder, corner):
    pins = []
    with open(Path(folder) / f"clock_pins_{corner}.csv") as file:
        for row in csv.DictReader(file):
            try:
                early, late = float(row["early"]), float(row["late"])
            except ValueError:
                continue
            if abs(early) == float("inf") or abs(late) == float("inf"):
                continue
            row["early"], row["late"] = early, late
            row["register_clock"] = row["register_clock"] == "1"
            pins.append(row)
    return pins


def view_arcs(folder, corner):
    """Rise values of the view's clock tree arcs at the first slew of their table."""
    text = (Path(folder) / f"rls_engine_{corner}.lib").read_text()
    arcs = {}
    for arc in ("min_clock_tree_path", "max_clock_tree_path"):
        at = text.index(f"timing_type : {arc};")
        values = re.search(r'cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"', text[at:]).group(1)
        arcs[arc] = float(values.split(",")[0])
    return arcs["min_clock_tree_path"], arcs["max_clock_tree_path"]


def written_offset(folder, corner):
    text = (Path(folder) / f"rls_engine_{corner}.clock").read_text()
    return float(text.split()[1])


def summary(pins, corner):
    """Mean, earliest, latest and middle as the view session takes them."""
    registers = [pin for pin in pins if pin["register_clock"]]
    edge = "early" if corner == "fast" else "late"
    mean = statistics.fmean(pin[edge] for pin in registers)
    first = min(registers, key=lambda pin: pin["early"])
    last = max(registers, key=lambda pin: pin["late"])
    middle = (first["early"] + last["late"]) / 2
    return dict(mean=mean, first=first, last=last, middle=middle, offset=mean - middle, edge=edge)


def kind_rows(pins, corner):
    edge = "early" if corner == "fast" else "late"
    rows = []
    for kind in KINDS:
        group = [pin for pin in pins if pin["kind"] == kind]
        if not group:
            continue
        values = sorted(pin[edge] for pin in group)
        rows.append((kind, len(group), sum(pin["register_clock"] for pin in group),
                     statistics.fmean(values), min(pin["early"] for pin in group),
                     values[len(values) // 10], values[len(values) // 2],
                     values[(9 * len(values)) // 10], max(pin["late"] for pin in group)))
    return rows


def report(name, folder, corner):
    pins = read_pins(folder, corner)
    view = summary(pins, corner)
    print(f"{name} {corner}: {len(pins)} clock pins")
    print(f"  {'kind':6} {'pins':>5} {'in view':>7} {'mean':>7} {'min':>7} {'p10':>7} "
          f"{'p50':>7} {'p90':>7} {'max':>7}   ({view['edge']} arrivals, min early, max late)")
    for kind, count, registers, mean, low, p10, p50, p90, high in kind_rows(pins, corner):
        print(f"  {kind:6} {count:5d} {registers:7d} {mean:7.1f} {low:7.1f} {p10:7.1f} "
              f"{p50:7.1f} {p90:7.1f} {high:7.1f}")
    print(f"  registers' mean {view['mean']:.2f}, earliest {view['first']['early']:.2f} "
          f"({view['first']['pin']}, {view['first']['kind']}), latest {view['last']['late']:.2f} "
          f"({view['last']['pin']}, {view['last']['kind']})")
    print(f"  middle {view['middle']:.2f}, offset {view['offset']:.2f} "
          f"(written {written_offset(folder, corner):.2f})")

    # The top's own estimate of the mean from the arcs and the offset at the view's slew
    early_derate, late_derate = DERATE[corner]
    derate = early_derate if corner == "fast" else late_derate
    low, high = view_arcs(folder, corner)
    estimate = derate * (low + high) / 2 + written_offset(folder, corner)
    print(f"  arcs {low:.2f}, {high:.2f} (underated earliest {view['first']['early'] / early_derate:.2f}, "
          f"latest {view['last']['late'] / late_derate:.2f}); top's estimate "
          f"{derate:.2f} x middle + offset = {estimate:.2f}, {estimate - view['mean']:+.2f} from the mean")

    flops = [pin for pin in pins if pin["register_clock"] and pin["kind"] != "sram"]
    flop_view = summary(flops, corner)
    print(f"  flops alone: earliest {flop_view['first']['early']:.2f}, middle {flop_view['middle']:.2f}, "
          f"offset {flop_view['offset']:.2f}")
    return pins, view, estimate


def compare(old, new, corner):
    (old_pins, old_view, old_estimate), (new_pins, new_view, new_estimate) = old, new
    edge = old_view["edge"]
    registers = sum(pin["register_clock"] for pin in new_pins)
    print(f"change {corner}: offset {old_view['offset']:.2f} -> {new_view['offset']:.2f} "
          f"({new_view['offset'] - old_view['offset']:+.2f})")
    print(f"  registers' mean {new_view['mean'] - old_view['mean']:+.2f}, of which by kind:")
    for kind in ("free", "gated", "sram"):
        old_group = [pin[edge] for pin in old_pins if pin["register_clock"] and pin["kind"] == kind]
        new_group = [pin[edge] for pin in new_pins if pin["register_clock"] and pin["kind"] == kind]
        share = (sum(new_group) - sum(old_group)) / registers
        print(f"    {kind:6} {len(old_group):5d} -> {len(new_group):5d} pins, mean "
              f"{statistics.fmean(old_group):.1f} -> {statistics.fmean(new_group):.1f}, {share:+.2f}")
    first = (new_view["first"]["early"] - old_view["first"]["early"]) / 2
    last = (new_view["last"]["late"] - old_view["last"]["late"]) / 2
    print(f"  earliest pin {old_view['first']['pin']} {old_view['first']['early']:.2f} -> "
          f"{new_view['first']['pin']} {new_view['first']['early']:.2f}, offset {-first:+.2f}")
    print(f"  latest pin {old_view['last']['pin']} {old_view['last']['late']:.2f} -> "
          f"{new_view['last']['pin']} {new_view['last']['late']:.2f}, offset {-last:+.2f}")
    print(f"  top's estimate {old_estimate:.2f} -> {new_estimate:.2f} ({new_estimate - old_estimate:+.2f}), "
          f"true mean {new_view['mean'] - old_view['mean']:+.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="snapshot folder with clock_pins_CORNER.csv, view and offset")
    parser.add_argument("new")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    args = parser.parse_args()
    for corner in args.corners:
        old = report("old", args.old, corner)
        new = report("new", args.new, corner)
        compare(old, new, corner)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
