#!/usr/bin/env python3
"""Spare cells of a layout against their plan: place, tie-offs and open outputs, in the DEF and the netlist."""

import argparse
import csv
import os
import re
import sys

CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7sc7p5t_28_R_1x_220121a.lef")


class Unreadable(Exception):
    pass


def read_plan(path):
    with open(path) as plan:
        lines = [line for line in plan if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or set(rows[0]) != {"instance", "cell", "group", "x_um", "y_um", "orient"}:
        raise Unreadable(f"{path}: no plan table")
    for row in rows:
        if None in row.values():
            raise Unreadable(f"{path}: short line for {row['instance']}")
    return rows


def read_pins(path):
    """Signal pin directions by cell."""
    pins = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                pins[macro][pin] = words[1]
            elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def def_statements(path, section):
    """Statements of a DEF section, each joined onto one line."""
    statements = []
    inside = False
    current = []
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return statements
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(current))
                current = []
    raise Unreadable(f"{path}: no complete {section} section")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        raise Unreadable(f"{path}: no UNITS line")
    components = {}
    for statement in def_statements(path, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise Unreadable(f"{path}: component '{statement[:80]}'")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {"cell": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
                            "orient": place.group(4) if place else None}
    nets = {}
    for statement in def_statements(path, "NETS"):
        match = re.match(r"- (\S+)(.*);$", statement)
        if not match:
            raise Unreadable(f"{path}: net '{statement[:80]}'")
        connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return units, components, nets


def read_netlist(path):
    """Connections by net of the netlist's first module, ports as ('PIN', name)."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise Unreadable(f"{path}: no module")
    nets = {}
    body = module.group(3)
    for statement in re.split(r";", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout)\b(?:\s*\[[^]]*\])?\s*(.*)$", statement, re.S)
        if declaration:
            for port in declaration.group(2).split(","):
                nets.setdefault(unescape(port.strip()), []).append(("PIN", unescape(port.strip())))
            continue
        if re.match(r"(wire|supply0|supply1|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise Unreadable(f"{path}: '{statement[:80]}'")
            for side in match.groups():
                for name in re.findall(r"\\\S+|[\w$.]+(?:\[\d+\])?", side):
                    nets.setdefault(unescape(name), []).append(("ASSIGN", statement[:60]))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: '{statement[:80]}'")
        inst = unescape(match.group(2))
        nets.setdefault(None, []).append((inst, None))
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            for name in re.findall(r"\\\S+|[\w$.]+(?:\[\d+\])?", net):
                nets.setdefault(unescape(name), []).append((inst, pin))
    return nets


def connectivity(nets):
    """Net of each instance pin."""
    pins = {}
    for net, connections in nets.items():
        if net is None:
            continue
        for inst, pin in connections:
            pins[(inst, pin)] = net
    return pins


def check_nets(source, nets, plan, present, pins, failures):
    by_pin = connectivity(nets)
    group_of = {row["instance"]: row["group"] for row in plan}
    cells = {row["instance"]: row["cell"] for row in plan}
    for row in plan:
        if row["instance"] not in present:
            continue
        name, cell = row["instance"], row["cell"]
        if cell not in pins:
            failures.append(f"{name}: no cell {cell} in the cell LEF")
            continue
        for pin, direction in pins[cell].items():
            net = by_pin.get((name, pin))
            others = [connection for connection in nets.get(net, []) if connection != (name, pin)]
            if direction == "OUTPUT":
                if net is None or not others:
                    continue
                if not cell.startswith("TIELO"):
                    failures.append(f"{source}: output {name}/{pin} drives {net}, which has {len(others)} loads")
                    continue
                for inst, other in others:
                    if group_of.get(inst) != row["group"] or pins.get(cells.get(inst), {}).get(other) != "INPUT":
                        failures.append(f"{source}: tie {name} reaches {inst}/{other}, outside its group's inputs")
                continue
            if net is None:
                failures.append(f"{source}: input {name}/{pin} is unconnected")
                continue
            drivers = [(inst, other) for inst, other in others
                       if inst in group_of and pins.get(cells.get(inst), {}).get(other) == "OUTPUT"]
            strangers = [(inst, other) for inst, other in others if inst not in group_of]
            tied = (len(drivers) == 1 and cells[drivers[0][0]].startswith("TIE")
                    and group_of[drivers[0][0]] == row["group"])
            if not tied or strangers:
                what = "clock pin" if pin == "CLK" else "input"
                failures.append(f"{source}: {what} {name}/{pin} is on {net}, driven by {drivers or 'no spare tie'}"
                                + (f" and reaching {strangers[:3]}" if strangers else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("--list", help="write every spare with its cell and place, as built, to this CSV")
    args = parser.parse_args()

    failures = []
    try:
        plan = read_plan(args.plan)
        pins = read_pins(args.lef)
        units, components, def_nets = read_def(args.def_file)
        netlist_nets = read_netlist(args.netlist)
    except (OSError, Unreadable, csv.Error, UnicodeDecodeError) as error:
        print(f"check FAIL: spares: cannot read {error}")
        return 1

    cells = {row["instance"]: row["cell"] for row in plan}
    in_netlist = {inst for inst, _ in netlist_nets.get(None, [])}

    # Places
    planned = set(cells)
    for name in sorted(n for n in components if n.startswith("spare_") and n not in planned):
        failures.append(f"DEF: {name} is a spare that the plan does not hold")
    for row in plan:
        name = row["instance"]
        found = components.get(name)
        if not found:
            failures.append(f"DEF: {name} is missing")
            continue
        x = round(float(row["x_um"]) * units)
        y = round(float(row["y_um"]) * units)
        if found["cell"] != row["cell"]:
            failures.append(f"DEF: {name} is {found['cell']}, planned {row['cell']}")
        if found["status"] != "FIXED":
            failures.append(f"DEF: {name} is {found['status']}, not FIXED")
        if (found["x"], found["y"], found["orient"]) != (x, y, row["orient"]):
            failures.append(f"DEF: {name} at ({found['x']}, {found['y']}) {found['orient']}, "
                            f"planned ({x}, {y}) {row['orient']}")
        if name not in in_netlist:
            failures.append(f"netlist: {name} is missing")

    # Tie-offs and open outputs, in both views of the connections
    present = {row["instance"] for row in plan if row["instance"] in components}
    check_nets("DEF", def_nets, plan, present, pins, failures)
    check_nets("netlist", netlist_nets, plan, present, pins, failures)
    flops = [row for row in plan if row["instance"] in present and "CLK" in pins.get(row["cell"], {})]

    for failure in failures[:50]:
        print(f"check FAIL: spares: {failure}")
    if len(failures) > 50:
        print(f"check FAIL: spares: {len(failures) - 50} more")
    groups = len({row["group"] for row in plan})
    if args.list and not failures:
        with open(args.list, "w") as out:
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["instance", "cell", "group", "x_um", "y_um", "orient"])
            for row in plan:
                found = components[row["instance"]]
                writer.writerow([row["instance"], found["cell"], row["group"], f"{found['x'] / units:.3f}",
                                 f"{found['y'] / units:.3f}", found["orient"]])
    if failures:
        print(f"check FAIL: spares: {len(failures)} faults in {args.def_file}")
        return 1
    print(f"check passed: spares: {len(plan)} cells in {groups} groups as planned, {len(flops)} flops with the clock "
          f"tied, in {os.path.basename(args.def_file)} and {os.path.basename(args.netlist)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
