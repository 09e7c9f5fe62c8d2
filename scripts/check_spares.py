#!/usr/bin/env python3
"""Spare cells of a layout against their plan: place, tie-offs and open outputs, in the DEF and the netlist,
and the pins that metal changes connect."""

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


def read_used(path, plan, components, pins):
    """Pins that metal changes connect, as {(instance, pin): (change, net)}.
    A table with its header alone is that of a layout that no change has touched."""
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != ["change", "instance", "pin", "net"]:
        raise Unreadable(f"{path}: header is not change,instance,pin,net")
    cells = {row["instance"]: row["cell"] for row in plan}
    used = {}
    drivers = {}
    for row in reader:
        if None in row or None in row.values() or not all(value.strip() for value in row.values()):
            raise Unreadable(f"{path}: line '{','.join(str(value) for value in row.values() if value)}' "
                             "is not four fields")
        name, pin, net = row["instance"], row["pin"], row["net"]
        cell = cells.get(name) or components.get(name, {}).get("cell")
        if not cell:
            raise Unreadable(f"{path}: no instance {name}")
        if cell not in pins:
            raise Unreadable(f"{path}: {name} is {cell}, which the cell LEF does not hold")
        if pin not in pins[cell]:
            raise Unreadable(f"{path}: {name} is {cell}, which has no signal pin {pin}")
        if (name, pin) in used:
            raise Unreadable(f"{path}: {name}/{pin} is listed twice")
        if pins[cell][pin] == "OUTPUT" and net in drivers:
            raise Unreadable(f"{path}: {name}/{pin} and {drivers[net]} both drive {net}")
        if pins[cell][pin] == "OUTPUT":
            drivers[net] = f"{name}/{pin}"
        used[(name, pin)] = (row["change"], net)
    return used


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


def check_nets(source, nets, plan, present, pins, used, failures):
    by_pin = connectivity(nets)
    group_of = {row["instance"]: row["group"] for row in plan}
    cells = {row["instance"]: row["cell"] for row in plan}

    def planned_fault(name, pin, direction, group):
        """Why a spare pin is not as planned, if it is not."""
        net = by_pin.get((name, pin))
        others = [connection for connection in nets.get(net, []) if connection != (name, pin)]
        if direction == "OUTPUT":
            if net is None or not others:
                return []
            if not cells[name].startswith("TIELO"):
                return [f"output {name}/{pin} drives {net}, which has {len(others)} loads"]
            return [f"tie {name} reaches {inst}/{other}, outside its group's inputs" for inst, other in others
                    if group_of.get(inst) != group or pins.get(cells.get(inst), {}).get(other) != "INPUT"]
        if net is None:
            return [f"input {name}/{pin} is unconnected"]
        drivers = [(inst, other) for inst, other in others
                   if inst in group_of and pins.get(cells.get(inst), {}).get(other) == "OUTPUT"]
        strangers = [(inst, other) for inst, other in others if inst not in group_of]
        tied = (len(drivers) == 1 and cells[drivers[0][0]].startswith("TIE")
                and group_of[drivers[0][0]] == group)
        if not tied or strangers:
            what = "clock pin" if pin == "CLK" else "input"
            return [f"{what} {name}/{pin} is on {net}, driven by {drivers or 'no spare tie'}"
                    + (f" and reaching {strangers[:3]}" if strangers else "")]
        return []

    for row in plan:
        if row["instance"] not in present:
            continue
        name, cell = row["instance"], row["cell"]
        if cell not in pins:
            failures.append(f"{name}: no cell {cell} in the cell LEF")
            continue
        listed = {pin: used[(name, pin)] for pin in pins[cell] if (name, pin) in used}
        for pin, direction in pins[cell].items():
            if pin in listed:
                continue
            failures.extend(f"{source}: {fault}" for fault in planned_fault(name, pin, direction, row["group"]))
        if not listed:
            continue

        # Listed pins of a used spare
        moved = [pin for pin, (_, net) in listed.items() if by_pin.get((name, pin)) == net]
        if not moved and not any(planned_fault(name, pin, pins[cell][pin], row["group"]) for pin in listed):
            change = sorted({change for change, _ in listed.values()})
            failures.append(f"{source}: {name} is still as planned, but {' '.join(change)} lists it")
            continue
        for pin, (change, net) in listed.items():
            found = by_pin.get((name, pin))
            if found != net:
                failures.append(f"{source}: {name}/{pin} is on {found}, but {change} lists {net}")
            elif pins[cell][pin] == "OUTPUT":
                for inst, other in nets[net]:
                    if (inst, other) != (name, pin) and used.get((inst, other), (None, None))[1] != net:
                        failures.append(f"{source}: {name}/{pin} drives {net}, which reaches {inst}/{other}, "
                                        f"not listed on it")

    # Listed pins of other cells
    for (name, pin), (change, net) in used.items():
        if name in group_of:
            continue
        found = by_pin.get((name, pin))
        if found != net:
            failures.append(f"{source}: {name}/{pin} is on {found}, but {change} lists {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("--used", help="table of the pins that metal changes connect (change,instance,pin,net)")
    parser.add_argument("--list", help="write every spare with its cell, place and change, as built, to this CSV")
    args = parser.parse_args()

    failures = []
    try:
        plan = read_plan(args.plan)
        pins = read_pins(args.lef)
        units, components, def_nets = read_def(args.def_file)
        netlist_nets = read_netlist(args.netlist)
        used = read_used(args.used, plan, components, pins) if args.used else {}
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
    check_nets("DEF", def_nets, plan, present, pins, used, failures)
    check_nets("netlist", netlist_nets, plan, present, pins, used, failures)
    flops = [row for row in plan if row["instance"] in present and "CLK" in pins.get(row["cell"], {})
             and (row["instance"], "CLK") not in used]
    changes = {}
    for (name, _), (change, _) in used.items():
        changes.setdefault(name, set()).add(change)
    used_spares = [name for name in changes if name in cells]

    for failure in failures[:50]:
        print(f"check FAIL: spares: {failure}")
    if len(failures) > 50:
        print(f"check FAIL: spares: {len(failures) - 50} more")
    groups = len({row["group"] for row in plan})
    if args.list and not failures:
        with open(args.list, "w") as out:
            writer = csv.writer(out, lineterminator="\n")
            writer.writerow(["instance", "cell", "group", "x_um", "y_um", "orient", "change"])
            for row in plan:
                found = components[row["instance"]]
                writer.writerow([row["instance"], found["cell"], row["group"], f"{found['x'] / units:.3f}",
                                 f"{found['y'] / units:.3f}", found["orient"],
                                 " ".join(sorted(changes.get(row["instance"], ())))])
    if failures:
        print(f"check FAIL: spares: {len(failures)} faults in {args.def_file}")
        return 1
    uses = f", {len(used_spares)} used as {os.path.basename(args.used)} lists ({len(used)} pins)" if args.used else ""
    print(f"check passed: spares: {len(plan)} cells in {groups} groups as planned{uses}, {len(flops)} flops with "
          f"the clock tied, in {os.path.basename(args.def_file)} and {os.path.basename(args.netlist)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
