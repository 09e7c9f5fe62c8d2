#!/usr/bin/env python3
"""Hold buffers of a routed top, by the register or port where their chains end."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
DECLARATIONS = {"input", "output", "wire", "inout", "assign", "module", "endmodule"}


def read_netlist(path, top):
    text = open(path).read()
    start = text.find(f"module {top}")
    if start < 0:
        sys.exit(f"hold_buffers: no module {top} in {path}")
    body = text[text.index(");", start) + 2:text.index("endmodule", start)]
    cells, drives, loads = {}, {}, collections.defaultdict(list)
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in DECLARATIONS:
            continue
        cells[name] = cell
        for pin in PIN.finditer(pins):
            port, net = pin.group(1), pin.group(2).strip()
            if not net:
                continue
            if port in OUTPUT_PINS:
                drives[name] = net
            else:
                loads[net].append((name, port))
    return cells, drives, loads


def end_group(name, port, cells, partition):
    """Register bank or port group: indices dropped, the pin kept unless it is D."""
    if cells.get(name, "").startswith(partition):
        return "partition " + re.sub(r"\[\d+\]", "[]", port)
    group = re.sub(r"\[\d+\]", "[]", name.lstrip("\\"))
    group = re.sub(r"\$_.*", "", group)
    return group if port == "D" else f"{group}:{port}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--top", default="howse_eq")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold repair's buffers")
    parser.add_argument("--partition", default="rls_engine", help="partition master, whose pins end chains")
    parser.add_argument("--limit", type=int, required=True, help="most hold buffers allowed")
    parser.add_argument("--groups", type=int, default=20, help="end groups to list")
    args = parser.parse_args()

    cells, drives, loads = read_netlist(args.netlist, args.top)
    buffers = [name for name in cells if name.startswith(args.prefix)]
    if not cells:
        sys.exit(f"hold_buffers: no instances read from {args.netlist}")

    # Each buffer counts once for every group that its chain reaches
    counts = collections.Counter()
    for buffer in buffers:
        frontier, seen, ends = [buffer], set(), set()
        while frontier:
            name = frontier.pop()
            if name in seen:
                continue
            seen.add(name)
            net = drives.get(name)
            if net is None:
                sys.exit(f"hold_buffers: {name} drives no net")
            if not loads.get(net):
                ends.add("port " + re.sub(r"\[\d+\]", "[]", net))
            for load, port in loads.get(net, []):
                if load.startswith(args.prefix):
                    frontier.append(load)
                else:
                    ends.add(end_group(load, port, cells, args.partition))
        counts.update(ends)

    for group, count in counts.most_common(args.groups):
        print(f"hold group {count:6d} {group}")
    inputs = sum(count for group, count in counts.items() if re.fullmatch(r"input\d+:A", group))
    print(f"hold group {inputs:6d} input port buffers, together")
    print(f"hold buffers {len(buffers)} in {args.top}")
    verdict = "PASS" if len(buffers) <= args.limit else "FAIL"
    print(f"check {verdict}: {len(buffers)} hold buffers against at most {args.limit}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
