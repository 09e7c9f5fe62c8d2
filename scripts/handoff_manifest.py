"""Manifest of the hand-off folder: one line a file with its MD5 sum, size and what it is."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

from gds_clear_stamps import GdsError, date_offsets, dated

CORNERS = {
    "slow": "slow corner (SS libraries)",
    "typical": "typical corner (TT libraries)",
    "fast": "fast corner (FF libraries)",
}
LEVELS = {"howse_eq": "top", "rls_engine": "partition"}
LAYOUTS = ("howse_eq/howse_eq.gds", "rls_engine/rls_engine.gds")

FLAT_REPORTS = {
    "setup": "worst setup paths of both levels",
    "hold": "worst hold paths of both levels",
    "partition_setup": "worst setup path into each partition instance",
    "partition_hold": "worst hold path into each partition instance",
    "violators": "every violated check",
    "budgets": "margin of every partition port against its budget, in each place",
    "scan_enable": "worst paths from scan_en to the SE pins of scan flops and clock gates",
}
FLAT_MODES = {
    "func": "func mode",
    "shift": "shift mode",
    "capture": "capture run (shift clock, scan_en free)",
}


def describe(path, spef_note):
    name = path.name
    level = LEVELS.get(path.parent.name)
    if level:
        design = path.parent.name
        patterns = [
            (rf"{design}\.gds", ("the eight rls_engine partitions merged in, each in its routed layout"
                                   if design == "howse_eq" else "routed partition, the layout that the top has merged in")
             + "; the SRAM fakeram7_64x256 has no layout in the kit and is an empty cell"),
            (rf"{design}\.def", "routed layout, DEF"),
            (rf"{design}\.lef", "abstract, written from the routed layout"),
            (rf"{design}\.v", "routed netlist, without filler, tap and decap cells"),
            (rf"{design}\.spef", f"parasitics, {spef_note}" + (
                "; top nets only, each partition instance reads rls_engine.spef under its own path"
                if design == "howse_eq" else "")),
            (rf"{design}_port_budgets\.csv", "port budgets by port group, share of the core period outside the partition"),
            (rf"{design}_eco_connections\.csv", "pins that metal changes connect, each with its net; header alone "
             "before the first change; spares not named are unused"),
            (rf"{design}_spares\.csv", "spare cells, each with its cell, group, lower-left corner in um in the routed layout "
             "and the metal change that uses it, if any"
             + ("; partition cells are in the partition's own coordinates" if design == "rls_engine" else "")),
        ]
        for pattern, text in patterns:
            if re.fullmatch(pattern, name):
                return f"{level} {design}: {text}"
        match = re.fullmatch(rf"{design}_(\w+)\.lib", name)
        if match and match.group(1) in CORNERS:
            return f"{level} {design}: timing view at the {CORNERS[match.group(1)]}, from the routed layout"
        match = re.fullmatch(rf"{design}_(\w+)\.clock", name)
        if match and match.group(1) in CORNERS:
            return (f"{level} {design}: mean clock arrival of the registers against the middle of the timing view's "
                    f"clock arcs at the {CORNERS[match.group(1)]}, in ps, for a parent's clock tree to balance to")
        match = re.fullmatch(rf"{design}_(func|shift)_(\w+)\.sdc", name)
        if match and match.group(2) in CORNERS:
            return (f"{level} {design}: constraints of {match.group(1)} mode at the {CORNERS[match.group(2)]}, "
                    "every delay a number, reproducing the mode's slack on the routed layout")
    if path.parent.name == "timing":
        match = re.fullmatch(r"flat_howse_eq_(func|shift|capture)_(\w+)\.log", name)
        if match and match.group(2) in CORNERS:
            return (f"flat timing of both levels, {FLAT_MODES[match.group(1)]} at the {CORNERS[match.group(2)]}: "
                    "log with the summary lines (flat ...)")
        match = re.fullmatch(r"flat_howse_eq_(func|shift|capture)_(slow|fast)_(\w+)\.rpt", name)
        if match and match.group(3) in FLAT_REPORTS:
            return (f"flat timing of both levels, {FLAT_MODES[match.group(1)]} at the {CORNERS[match.group(2)]}: "
                    f"{FLAT_REPORTS[match.group(3)]}")
        if name == "sdc_roundtrip.txt":
            return "worst slack of each mode's SDC and of its written-out SDC, by level, mode and corner"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--source", required=True, help="release build the set was taken from")
    parser.add_argument("--spef-note", required=True, help="which corners the SPEF files serve")
    args = parser.parse_args()

    # Both layouts, without dates, so that a rebuild of the release commit repeats their MD5 sums
    for relative in LAYOUTS:
        path = args.folder / relative
        if not path.is_file():
            sys.exit(f"manifest: {relative} is missing")
        data = path.read_bytes()
        try:
            count = dated(data, date_offsets(data))
        except GdsError as error:
            sys.exit(f"manifest: {relative}: {error}")
        if count:
            sys.exit(f"manifest: {relative} has {count} records with a date, so a rebuild would not repeat its MD5 sum")
        print(f"manifest: {relative} {hashlib.md5(data).hexdigest()}")

    lines = []
    sums = []
    unknown = []
    for path in sorted(args.folder.rglob("*")):
        if not path.is_file() or path.parent == args.folder and path.name in ("manifest.txt", "manifest.md5"):
            continue
        relative = path.relative_to(args.folder).as_posix()
        text = describe(path, args.spef_note)
        if text is None:
            unknown.append(relative)
            continue
        digest = hashlib.md5(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {path.stat().st_size:>11}  {relative}  {text}")
        sums.append(f"{digest}  {relative}")
    if unknown:
        sys.exit("no description for " + ", ".join(unknown))

    header = [
        "# Howse-EQ hand-off set",
        f"# From {args.source}",
        "# MD5 sum, bytes, file, what it is. The SDC and Liberty files are in ps and fF. manifest.md5 is for md5sum -c.",
    ]
    (args.folder / "manifest.txt").write_text("\n".join(header + lines) + "\n")
    (args.folder / "manifest.md5").write_text("\n".join(sums) + "\n")
    print(f"manifest: {len(lines)} files")


if __name__ == "__main__":
    main()
