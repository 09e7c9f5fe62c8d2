#!/usr/bin/env python3
"""Holds a placed Howse-EQ layout and its flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    # The database module comes with OpenROAD's own Python.
    os.execvp("openroad", ["openroad", "-python", os.path.abspath(__file__), *sys.argv[1:]])

# Targets
NOTCH_SHARE = 0.25
NOTCH_SHARE_TOLERANCE = 0.01
PLAIN_CHANNEL_MAX_UM = 12.0
# Spines by the partitions that face each other across them (R36)
SPINE_UM = {"west": 30.8, "southeast": 18.0}
SOUTHEAST_PARTITIONS = {"u_engine6", "u_engine7"}
TRUNK_UM = 22.0
SOUTH_STRIP_UM = 18.0
WIDE_CHANNEL_TOLERANCE_UM = 0.5
FLUSH_UM = 1.0
PARTITION_ORIENTATIONS = {"R0", "MY"}
PARTITION_UTILIZATION_PCT = 54.0
TOP_MAX_LAYER = "M7"
PARTITION_MAX_LAYER = "M5"
PARTITION_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOP_PIN_EDGES = [
    (r"bin_in_", "notch"),
    (r"eq_out_", "west"),
    (r"apb_|scan_|clk$|rst_n$", "south"),
]
SRAM_MASTER = re.compile(r"fakeram")
SRAM_EAST_MARGIN_UM = 5.0

results = []
sessions = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def note(name, detail):
    print(f"      {name}: {detail}")


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(lefs, def_path):
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readDef(def_path)
    # The database lives only as long as its Tech and Design.
    sessions.append((tech, design))
    block = design.getBlock()
    if block is None:
        sys.exit(f"cannot read {def_path}")
    return block


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def uncovered_area(region, rects):
    """Area of region that no rectangle covers."""
    x0, y0, x1, y1 = region
    xs = sorted({x0, x1} | {x for rect in rects for x in (rect[0], rect[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for rect in rects for y in (rect[1], rect[3]) if y0 < y < y1})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def port_side(master, dbu):
    """Edge of the master that holds all its signal pins, or None."""
    sides = set()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = box_um(mterm.getBBox(), dbu)
        if x0 < FLUSH_UM:
            sides.add("west")
        elif x1 > width - FLUSH_UM:
            sides.add("east")
        elif y0 < FLUSH_UM:
            sides.add("south")
        elif y1 > height - FLUSH_UM:
            sides.add("north")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else None


def oriented_side(side, orient):
    mirror = {"R0": {}, "MY": {"west": "east", "east": "west"}, "MX": {"south": "north", "north": "south"}}
    return mirror.get(orient, {}).get(side, side) if orient in mirror else None


def outline(def_path, dbu):
    """Bounding box and notch of an L-shaped die, the notch as a box in the northeast."""
    # The die polygon is read from the DEF text because odb does not pass its points to Python.
    with open(def_path) as layout:
        match = re.search(r"^\s*DIEAREA\s+(.*?);", layout.read(), re.MULTILINE | re.DOTALL)
    numbers = [int(value) / dbu for value in re.findall(r"-?\d+", match.group(1))] if match else []
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in points if x not in (box[0], box[2]) and y not in (box[1], box[3])]
    if len(points) != 6 or len(inner) != 1:
        return box, None
    notch_x, notch_y = inner[0]
    if (notch_x, box[3]) not in points or (box[2], notch_y) not in points:
        return box, None
    return box, (notch_x, notch_y, box[2], box[3])


def wire_points(block, dbu):
    """Layer and points of every signal wire, as (net, layer, x, y)."""
    decoder = odb.dbWireDecoder()
    points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        decoder.begin(wire)
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in paths:
                layer = decoder.getLayer().getName()
            elif opcode in points:
                point = decoder.getPoint()
                yield net.getName(), layer, point[0] / dbu, point[1] / dbu


def pin_box(bterm, dbu):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None
    return box_um(boxes[0], dbu), boxes[0].getTechLayer().getName()


def pin_edge(box, die, notch):
    x0, y0, x1, y1 = box
    if x0 <= die[0] + FLUSH_UM:
        return "west"
    if y0 <= die[1] + FLUSH_UM:
        return "south"
    if x1 >= die[2] - FLUSH_UM:
        return "east"
    if y1 >= die[3] - FLUSH_UM:
        return "north"
    if notch and abs(x1 - notch[0]) < FLUSH_UM and y0 >= notch[1]:
        return "notch"
    if notch and abs(y1 - notch[1]) < FLUSH_UM and x0 >= notch[0]:
        return "notch floor"
    return "inside"


def bus_order(names_and_positions):
    """Buses that do not run in bit order along their edge."""
    buses = {}
    for name, position in names_and_positions:
        # Scan ports stand beside the partitions whose chains they carry.
        if name.startswith("scan_"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
    broken = []
    for bus, bits in buses.items():
        positions = [position for _, position in sorted(bits)]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            broken.append(bus)
    return broken


def repeater(inst):
    """A cell with one signal input and one output, such as a buffer, an
    inverter or a delay cell that repair put into a chain."""
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def count_chains(block, partition_master_name):
    """Chains that lead from a scan_in port to a scan_out port through SI pins and partitions."""
    def following(net):
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master == partition_master_name and pin.startswith("scan_in"):
                outs = [inst.findITerm(pin.replace("scan_in", "scan_out"))]
            elif pin == "SI" or repeater(inst):
                outs = [other for other in inst.getITerms() if other.isOutputSignal()]
            else:
                continue
            for out in outs:
                if out is not None and out.getNet() is not None:
                    yield out.getNet()

    complete = 0
    for bterm in block.getBTerms():
        if not re.fullmatch(r"scan_in(\[\d+\])?", bterm.getName()) or bterm.getNet() is None:
            continue
        # Search every branch, since a flop output also feeds its logic.
        frontier = [bterm.getNet()]
        seen = {bterm.getNet().getName()}
        while frontier:
            net = frontier.pop()
            if any(re.fullmatch(r"scan_out(\[\d+\])?", out.getName()) for out in net.getBTerms()):
                complete += 1
                break
            for nxt in following(net):
                if nxt.getName() not in seen:
                    seen.add(nxt.getName())
                    frontier.append(nxt)
    return complete


def check_top(args):
    settings = flow_settings(args.config)
    lefs = args.lef + [args.partition_lef]
    block = load(lefs, args.top_def)
    dbu = block.getDbUnitsPerMicron()

    # Outline and notch
    die, notch = outline(args.top_def, dbu)
    if notch is None:
        check("outline", False, "die is not an L with its notch in the northeast")
        return
    box_area = (die[2] - die[0]) * (die[3] - die[1])
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1])
    share = notch_area / box_area
    check("outline", abs(share - NOTCH_SHARE) <= NOTCH_SHARE_TOLERANCE,
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, notch {notch[2] - notch[0]:.3f} x "
          f"{notch[3] - notch[1]:.3f} um = {100 * share:.2f}% of the box "
          f"(target {100 * NOTCH_SHARE:.0f} +- {100 * NOTCH_SHARE_TOLERANCE:.0f})")

    def in_notch(x0, y0, x1, y1):
        return overlap(x0, x1, notch[0], notch[2]) >= 0 and overlap(y0, y1, notch[1], notch[3]) >= 0 and \
            x1 > notch[0] and y1 > notch[1]

    rows = [row for row in block.getRows() if in_notch(*box_um(row.getBBox(), dbu))]
    cells = [inst.getName() for inst in block.getInsts() if in_notch(*box_um(inst.getBBox(), dbu))]
    wires = {net for net, _, x, y in wire_points(block, dbu) if in_notch(x, y, x, y)}
    check("notch kept out", not rows and not cells and not wires,
          f"{len(rows)} rows, {len(cells)} cells, {len(wires)} signal nets in the notch"
          + (f", such as {cells[0]}" if cells else ""))

    # Partitions
    partitions = {}
    master = None
    for inst in block.getInsts():
        if inst.getMaster().getName() == args.partition_master:
            partitions[inst.getName()] = inst
            master = inst.getMaster()
    expected = {f"u_engine{index}" for index in range(8)}
    check("partitions", set(partitions) == expected and all(inst.isFixed() for inst in partitions.values()),
          f"{len(partitions)} fixed instances of {args.partition_master}"
          + ("" if set(partitions) == expected else f", expected {sorted(expected)}"))
    if not partitions:
        return
    orients = {name: inst.getOrient() for name, inst in partitions.items()}
    bad = {name: orient for name, orient in orients.items() if orient not in PARTITION_ORIENTATIONS}
    check("partition orientation", not bad, "all R0 or MY" if not bad else f"not R0 or MY: {bad}")

    side = port_side(master, dbu)
    check("partition port edge", side == "west", f"signal pins of the abstract on its {side or 'several'} edge"
          + ("" if side == "west" else " (expected west)"))

    # Channels around each partition, to the next partition or to the die edge
    boxes = {name: box_um(inst.getBBox(), dbu) for name, inst in partitions.items()}
    eq_pins = [pin_box(bterm, dbu)[0] for bterm in block.getBTerms() if bterm.getName().startswith("eq_out_")]
    eq_pins = [box for box in eq_pins if box]
    eq_span = (min(box[1] for box in eq_pins), max(box[3] for box in eq_pins)) if eq_pins else None

    def neighbour(name, direction):
        x0, y0, x1, y1 = boxes[name]
        best = None
        for other, (u0, v0, u1, v1) in boxes.items():
            if other == name:
                continue
            if direction in ("west", "east") and overlap(y0, y1, v0, v1) > FLUSH_UM:
                gap = x0 - u1 if direction == "west" else u0 - x1
            elif direction in ("south", "north") and overlap(x0, x1, u0, u1) > FLUSH_UM:
                gap = y0 - v1 if direction == "south" else v0 - y1
            else:
                continue
            if gap >= -1e-6 and (best is None or gap < best[1]):
                best = (other, gap)
        if best:
            return best
        # The die edge, the notch counting as one
        if direction == "west":
            return ("die", x0 - die[0])
        if direction == "south":
            return ("die", y0 - die[1])
        if direction == "east":
            edge = notch[0] if y1 > notch[1] and x1 <= notch[0] else die[2]
            return ("notch" if edge == notch[0] else "die", edge - x1)
        edge = notch[1] if x1 > notch[0] and y1 <= notch[1] else die[3]
        return ("notch" if edge == notch[1] else "die", edge - y1)

    channels = {}
    facing = {}
    for name in boxes:
        port = oriented_side(side, orients[name]) if side else None
        for direction in ("west", "east", "south", "north"):
            other, gap = neighbour(name, direction)
            if other in boxes:
                key = tuple(sorted((name, other))) + (direction in ("west", "east"),)
            else:
                key = (name, other, direction)
            channels.setdefault(key, {"gap": gap, "vertical": direction in ("west", "east"),
                                      "ports": False, "names": (name, other), "direction": direction})
            if direction == port:
                channels[key]["ports"] = True
                facing[name] = (other, gap)

    def lower_top(name, other):
        return min(boxes[name][3], boxes[other][3])

    def spine_of(names):
        return "southeast" if set(names) & SOUTHEAST_PARTITIONS else "west"

    kinds = {"west spine": [], "southeast spine": [], "trunk": [], "south strip": [], "plain": []}
    for channel in channels.values():
        gap = channel["gap"]
        first, other = channel["names"]
        label = f"{first}-{other}" if other in boxes else f"{first} to the {other} ({channel['direction']})"
        if other not in boxes and gap < FLUSH_UM:
            continue
        if other in boxes and channel["vertical"] and channel["ports"]:
            kinds[f"{spine_of((first, other))} spine"].append((label, gap))
        elif other in boxes and not channel["vertical"] and eq_span and \
                lower_top(first, other) <= eq_span[0] and eq_span[1] <= lower_top(first, other) + gap:
            kinds["trunk"].append((label, gap))
        elif other == "die" and channel["direction"] == "south":
            kinds["south strip"].append((label, gap))
        elif other == "notch" and channel["direction"] == "north":
            note(f"trunk and corner region over {first}", f"{gap:.3f} um")
        else:
            kinds["plain"].append((label, gap))
    for kind, plan in (("west spine", SPINE_UM["west"]), ("southeast spine", SPINE_UM["southeast"]),
                       ("trunk", TRUNK_UM), ("south strip", SOUTH_STRIP_UM)):
        off = [(label, round(gap, 3)) for label, gap in kinds[kind] if abs(gap - plan) > WIDE_CHANNEL_TOLERANCE_UM]
        widths = sorted({round(gap, 3) for _, gap in kinds[kind]})
        check(kind, kinds[kind] and not off, f"{len(kinds[kind])} channels of {widths} um (plan {plan} "
              f"+- {WIDE_CHANNEL_TOLERANCE_UM})" + (f"; off the plan: {off}" if off else ""))
    plain = kinds["plain"]
    wide = [(label, round(gap, 3)) for label, gap in plain if gap > PLAIN_CHANNEL_MAX_UM + 1e-6]
    check("plain channels", not wide,
          f"{len(plain)} channels, widest {max((gap for _, gap in plain), default=0):.3f} um "
          f"(limit {PLAIN_CHANNEL_MAX_UM})" + (f"; over the limit: {wide}" if wide else ""))

    unfaced = {name: (facing[name][0], round(facing[name][1], 3)) if name in facing else None for name in boxes
               if not (facing.get(name) and facing[name][0] in boxes
                       and abs(facing[name][1] - SPINE_UM[spine_of((name, facing[name][0]))])
                       <= WIDE_CHANNEL_TOLERANCE_UM)}
    check("port edges face a spine", not unfaced,
          "every partition" if not unfaced else f"not facing a spine: {unfaced}")

    # Top pins
    misplaced = []
    unplaced = []
    layers_over = []
    along = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(bterm, dbu)
        if box is None or not any(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")
                                  for bpin in bterm.getBPins()):
            unplaced.append(name)
            continue
        if layer_number(layer) > layer_number(TOP_MAX_LAYER):
            layers_over.append(f"{name} on {layer}")
        edge = pin_edge(box, die, notch)
        wanted = next((want for pattern, want in TOP_PIN_EDGES if re.match(pattern, name)), None)
        if wanted and edge != wanted:
            misplaced.append(f"{name} on {edge}, not {wanted}")
        along.append((name, box[1] if edge in ("west", "east", "notch") else box[0]))
    check("top pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[:3]}" if unplaced else ""))
    check("top pin edges", not misplaced,
          "bin_in_* on the notch, eq_out_* west, apb_*, scan_*, clocks and resets south"
          if not misplaced else f"{len(misplaced)} wrong, such as {misplaced[:3]}")
    broken = bus_order(along)
    check("top pin order", not broken, "every bus but scan_* in bit order"
          if not broken else f"out of order: {broken}")

    # Routing layers
    check("top routing layer", settings.get("MAX_ROUTING_LAYER") == TOP_MAX_LAYER and not layers_over,
          f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')} (target {TOP_MAX_LAYER})"
          + (f"; pins above it: {layers_over[:3]}" if layers_over else ""))
    high = {net for net, layer, _, _ in wire_points(block, dbu)
            if layer and layer_number(layer) > layer_number(TOP_MAX_LAYER)}
    if high:
        check("top signal wires", False, f"{len(high)} nets above {TOP_MAX_LAYER}, such as {sorted(high)[:3]}")
    covered = []
    width = master.getWidth() / dbu
    for layer in PARTITION_LAYERS:
        top_blocked = [box_um(obstruction.getBBox(), dbu) for obstruction in block.getObstructions()
                       if obstruction.getBBox().getTechLayer()
                       and obstruction.getBBox().getTechLayer().getName() == layer]
        in_abstract = [box_um(box, dbu) for box in master.getObstructions()
                       if box.getTechLayer() and box.getTechLayer().getName() == layer]
        closed = True
        for name, (x0, y0, x1, y1) in boxes.items():
            placed = [(x0 + u0, y0 + v0, x0 + u1, y0 + v1) if orients[name] == "R0"
                      else (x0 + width - u1, y0 + v0, x0 + width - u0, y0 + v1)
                      for u0, v0, u1, v1 in in_abstract]
            port = oriented_side(side, orients[name])
            region = (x0 + FLUSH_UM if port == "west" else x0, y0,
                      x1 - FLUSH_UM if port == "east" else x1, y1)
            if uncovered_area(region, placed + top_blocked) > 1e-6:
                closed = False
        covered.append(closed)
    check("partitions closed to top routing on M1-M5", all(covered),
          "abstract and top obstructions cover every partition but its port edge"
          if all(covered) else f"open on {[layer for layer, ok in zip(PARTITION_LAYERS, covered) if not ok]}")

    # Scan
    if args.chains is not None:
        chains = count_chains(block, args.partition_master)
        check("scan chains", chains == args.chains, f"{chains} complete chains from scan_in to scan_out "
              f"(target {args.chains})")


def check_partition(args):
    block = load(args.lef, args.partition_def)
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    die = box_um(block.getDieArea(), dbu)

    # Ports
    sides = {}
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box, layer = pin_box(bterm, dbu)
        if box is None:
            sides.setdefault("unplaced", []).append(bterm.getName())
            continue
        sides.setdefault(pin_edge(box, die, None), []).append(bterm.getName())
        if layer_number(layer) > layer_number(PARTITION_MAX_LAYER):
            high.append(bterm.getName())
    check("partition pins", set(sides) == {"west"},
          f"{len(sides.get('west', []))} on the west edge"
          + "".join(f", {len(names)} {side} ({names[0]})" for side, names in sides.items() if side != "west"))

    # SRAMs
    srams = sorted((inst for inst in block.getInsts() if SRAM_MASTER.search(inst.getMaster().getName())),
                   key=lambda inst: inst.getBBox().yMin())
    bboxes = [box_um(inst.getBBox(), dbu) for inst in srams]
    column = len({round(box[0], 3) for box in bboxes}) == 1
    east = all(core[2] - box[2] <= SRAM_EAST_MARGIN_UM for box in bboxes)
    stacked = all(lower[3] <= upper[1] for lower, upper in zip(bboxes, bboxes[1:]))
    upright = all(inst.getOrient() == "R0" for inst in srams)
    middle = len(srams) == 3 and "u_pmem" in srams[1].getName()
    check("partition SRAMs", len(srams) == 3 and column and east and stacked and upright and middle,
          f"{len(srams)} SRAMs, " + ", ".join(f"{inst.getName()} {inst.getOrient()} at "
                                               f"({box[0]:.3f}, {box[1]:.3f})" for inst, box in zip(srams, bboxes))
          + ("" if column and east and stacked else "; not one column at the east edge")
          + ("" if upright else "; not all R0") + ("" if middle else "; u_pmem not in the middle"))

    # Utilization: cells, taps and macros over the core
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL")
               and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) * dbu * dbu
    utilization = 100.0 * area / core_area
    if args.partition_config:
        setting = flow_settings(args.partition_config).get("CORE_UTILIZATION")
        check("partition utilization setting", setting is not None and float(setting) == PARTITION_UTILIZATION_PCT,
              f"CORE_UTILIZATION = {setting} (target {PARTITION_UTILIZATION_PCT:.0f}); placed {utilization:.1f}%")
    else:
        note("partition utilization", f"placed {utilization:.1f}% (target {PARTITION_UTILIZATION_PCT:.0f})")

    # Routing layers
    if args.partition_config:
        layer = flow_settings(args.partition_config).get("MAX_ROUTING_LAYER")
        check("partition routing layer", layer == PARTITION_MAX_LAYER and not high,
              f"MAX_ROUTING_LAYER = {layer} (target {PARTITION_MAX_LAYER})"
              + (f"; pins above it: {high[:3]}" if high else ""))
    elif high:
        check("partition pin layers", False, f"pins above {PARTITION_MAX_LAYER}: {high[:3]}")

    if args.partition_chains is not None:
        chains = count_chains(block, "")
        check("partition scan chains", chains == args.partition_chains,
              f"{chains} complete chains (target {args.partition_chains})")


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True, help="placed top DEF")
    parser.add_argument("--config", required=True, help="the top's flow configuration (config.mk)")
    parser.add_argument("--partition-lef", required=True, help="abstract the top was placed with")
    parser.add_argument("--partition-master", default="rls_engine")
    parser.add_argument("--partition-def", help="placed partition DEF")
    parser.add_argument("--partition-config", help="the partition's flow configuration")
    parser.add_argument("--chains", type=int, help="scan chains expected at the top ports")
    parser.add_argument("--partition-chains", type=int, help="scan chains expected in the partition")
    parser.add_argument("--lef", action="append", help="technology LEF first, then cells and macros "
                        "(default: the platform's)")
    args = parser.parse_args()
    if not args.lef:
        args.lef = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + \
            sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
            [os.path.join(platform, "fakeram7_64x256.lef")]
    for path in [args.top_def, args.config, args.partition_lef, args.partition_def, args.partition_config]:
        if path and not os.path.exists(path):
            check("inputs", False, f"{path} does not exist")

    if all(results):
        check_top(args)
        if args.partition_def:
            check_partition(args)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    main()
