#!/usr/bin/env python3
"""Threshold voltage mix and standard-cell leakage of both levels and flat.

Counts the standard cells of each level's netlist by threshold voltage (taps,
fill and decaps left out, since they carry no logic), adds the partition's
cells once per instance for the flat count, and sums the cells' default
leakage from the kit's Liberty at each corner asked for. Fails when a level
or the flat design has more SLVT than the cap allows, when a cell is in no
library and is no listed macro, or when a netlist holds no standard cell.
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

VT_TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
VT_ORDER = ("RVT", "LVT", "SLVT")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
CELL_NAME = re.compile(r"_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
UNITS = {"1pW": 1e-12, "10pW": 1e-11, "100pW": 1e-10, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3, "1W": 1.0}


def fail(text):
    sys.exit("vt_mix: " + text)


def read_leakage(path):
    """Each cell's default leakage in watts: its leakage group without a
    condition, else the mean of its conditional ones, else cell_leakage_power."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?\s*;', text)
    if not unit or unit.group(1) not in UNITS:
        fail(f"{path}: no leakage_power_unit that can be read")
    scale = UNITS[unit.group(1)]
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        plain, conditional = [], []
        for group in re.finditer(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
            content = group.group(1)
            value = re.search(r"value\s*:\s*([-0-9.eE+]+)", content)
            pg = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", content)
            if not value or (pg and pg.group(1) != "VDD"):
                continue
            (conditional if "when" in content else plain).append(float(value.group(1)))
        if plain:
            leakage = plain[0]
        elif conditional:
            leakage = sum(conditional) / len(conditional)
        else:
            single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
            if not single:
                fail(f"{path}: cell {name} has no leakage")
            leakage = float(single.group(1))
        cells[name] = leakage * scale
    return cells


def corner_libraries(lib_dir, corner):
    found = {}
    for vt in VT_ORDER:
        pattern = os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")
        paths = sorted(p for p in glob.glob(pattern) if "FAKE" not in p)
        if not paths:
            fail(f"no {vt} library at {corner} in {lib_dir}")
        for path in paths:
            found.update(read_leakage(path))
    return found


def count_netlist(path, macros):
    counts = collections.Counter()
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            cell = match.group(1)
            if cell in macros or PHYSICAL.match(cell):
                continue
            counts[cell] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="NAME=NETLIST of the top")
    parser.add_argument("--partition", required=True, help="NAME=NETLIST of the partition")
    parser.add_argument("--instances", type=int, required=True, help="partition instances in the top")
    parser.add_argument("--macros", nargs="*", default=[], help="cells that are no standard cell")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corners", nargs="+", default=["TT", "SS"])
    parser.add_argument("--cap", type=float, default=25.0, help="most SLVT in percent of the cells")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    leakage = {corner: corner_libraries(args.lib_dir, corner) for corner in args.corners}
    macros = set(args.macros)
    levels = collections.OrderedDict()
    for spec in (args.top, args.partition):
        name, _, path = spec.partition("=")
        macros.add(name)
        levels[name] = path
    counted = {name: count_netlist(path, macros) for name, path in levels.items()}
    top_name, partition_name = list(levels)
    flat = collections.Counter(counted[top_name])
    for cell, number in counted[partition_name].items():
        flat[cell] += number * args.instances
    counted["flat"] = flat

    lines, failed = [], False
    for level, counts in counted.items():
        if not counts:
            fail(f"{level}: no standard cell in its netlist")
        by_vt = collections.Counter()
        power = {corner: collections.Counter() for corner in args.corners}
        for cell, number in counts.items():
            tag = CELL_NAME.search(cell)
            if not tag:
                fail(f"{level}: cell {cell} is neither a standard cell nor a listed macro")
            vt = VT_TAGS[tag.group(1)]
            by_vt[vt] += number
            for corner in args.corners:
                if cell not in leakage[corner]:
                    fail(f"{level}: cell {cell} is in no {corner} library")
                power[corner][vt] += number * leakage[corner][cell]
        total = sum(by_vt.values())
        share = 100.0 * by_vt["SLVT"] / total
        mix = ", ".join(f"{vt} {by_vt[vt]}" for vt in VT_ORDER)
        lines.append(f"vt {level} cells: {total} standard without taps and fill: {mix}, SLVT {share:.1f}%")
        for corner in args.corners:
            parts = ", ".join(f"{vt} {power[corner][vt] * 1e3:.4f}" for vt in VT_ORDER)
            lines.append(f"vt {level} leakage {corner}: {sum(power[corner].values()) * 1e3:.4f} mW ({parts})")
        verdict = "PASS" if share <= args.cap else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"check {verdict}: {level} SLVT share {share:.1f}% against at most {args.cap:g}%")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
