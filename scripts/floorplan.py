#!/usr/bin/env python3
"""Floorplan of the Howse-EQ top from the partition's abstract, written as Tcl for the flow's hooks."""

import argparse
import os
import re
import sys
from decimal import Decimal
from fractions import Fraction

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = os.path.join(PLATFORM_LEF, "asap7_tech_1x_201209.lef")
SITE_LEF = os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_R_1x_220121a.lef")
SITE = "asap7sc7p5t"
PARTITION = "rls_engine"

# Channels in um
# Release 1.5 widens the west spine, which carries the pair stages of
# partitions 0 to 5, and the trunk, with room from the southeast spine, the
# south strip and the bounding box (R36).
WEST_SPINE_UM = Decimal("30.8")
SOUTHEAST_SPINE_UM = 18
PLAIN_UM = 12
TRUNK_UM = 22
SOUTH_STRIP_UM = 18
BOX_LIMIT_UM2 = 272000
NOTCH_SHARE = Fraction(1, 4)
NOTCH_SHARE_TOLERANCE = Fraction(1, 100)

# Partition ports of each direction of the bus stages, and how far a stage's
# registers may stand above or below the span of their ports
BUSES = {"broadcast": ("bc_", "cfg_"), "return": ("rt_",)}
STAGE_REACH_UM = 4

# Partitions by column (west to east) and row (south to north)
# Columns 0 and 1 stand either side of the west spine, 2 and 3 either side of
# the southeast spine. The plain channel lies between columns 1 and 2.
PARTITIONS = [
    ("u_engine5", 0, 2),
    ("u_engine4", 1, 2),
    ("u_engine3", 0, 1),
    ("u_engine2", 1, 1),
    ("u_engine1", 0, 0),
    ("u_engine0", 1, 0),
    ("u_engine6", 2, 0),
    ("u_engine7", 3, 0),
]

# Bus register stages, one per partition pair across a spine
STAGES = [
    ("u_stage0", ("u_engine0", "u_engine1")),
    ("u_stage1", ("u_engine2", "u_engine3")),
    ("u_stage2", ("u_engine4", "u_engine5")),
    ("u_stage3", ("u_engine6", "u_engine7")),
]

# Top pins
PIN_DEPTH_UM = Decimal("0.24")
NOTCH_SETBACK_PITCHES = 2
SCAN_WEST = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 16]
SCAN_EAST = [12, 13, 14, 15]


class PlanError(Exception):
    pass


def lef_tokens(path):
    """Words of a LEF file, a quoted string as one word, comments dropped."""
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error.strerror}")
    return re.findall(r'"[^"]*"|[^\s"#]+|#[^\n]*', text)


def lef_words(path):
    return [word for word in lef_tokens(path) if not word.startswith("#")]


def to_dbu(value, dbu, what):
    try:
        scaled = Decimal(value) * dbu
    except ArithmeticError:
        raise PlanError(f"{what}: '{value}' is not a number")
    if scaled != scaled.to_integral_value():
        raise PlanError(f"{what}: {value} um is off the grid of {dbu} units per um")
    return int(scaled)


def definitions(words, keyword):
    """Name and words of each KEYWORD NAME ... END NAME block. A reference such
    as 'SITE name ;' inside a macro is no definition, nor is a statement that
    has no END of its own."""
    index = 0
    while index < len(words) - 2:
        if words[index] == keyword and words[index + 2] != ";":
            name = words[index + 1]
            end = next((end for end in range(index + 2, len(words) - 1)
                        if words[end] == "END" and words[end + 1] == name), None)
            if end is not None:
                yield name, words[index + 2:end]
                index = end + 2
                continue
        index += 1


def size_of(body, what, dbu):
    if "SIZE" not in body:
        raise PlanError(f"{what} has no SIZE")
    size = body[body.index("SIZE"):body.index("SIZE") + 5]
    if len(size) != 5 or size[2] != "BY" or size[4] != ";":
        raise PlanError(f"{what}: bad SIZE {' '.join(size)}")
    return to_dbu(size[1], dbu, f"{what} width"), to_dbu(size[3], dbu, f"{what} height")


def database_units(words, path):
    for index, word in enumerate(words[:-2]):
        if word == "DATABASE" and words[index + 1] == "MICRONS" and words[index + 2].isdigit():
            return int(words[index + 2])
    raise PlanError(f"{path} gives no DATABASE MICRONS")


def layer_pitches(words, path, dbu):
    """Pitch of every routing layer, in database units."""
    pitches = {}
    for name, body in definitions(words, "LAYER"):
        if "PITCH" in body:
            pitches[name] = to_dbu(body[body.index("PITCH") + 1], dbu, f"pitch of {name}")
    if not pitches:
        raise PlanError(f"{path} has no routing layer with a pitch")
    return pitches


def site_size(path, name, dbu):
    for site, body in definitions(lef_words(path), "SITE"):
        if site == name:
            return size_of(body, f"site {name}", dbu)
    raise PlanError(f"{path} has no site {name}")


def partition_abstract(path, name, dbu):
    """Size of the macro and the layer of its signal ports, which must all
    stand on its west edge."""
    macro = next((body for macro, body in definitions(lef_words(path), "MACRO") if macro == name), None)
    if macro is None:
        raise PlanError(f"{path} has no MACRO {name}")
    size = size_of(macro[:macro.index("PIN")] if "PIN" in macro else macro, name, dbu)
    port_layers = set()
    off_edge = []
    signals = 0
    spans = {}
    for pin, body in definitions(macro, "PIN"):
        use = body[body.index("USE") + 1] if "USE" in body else "SIGNAL"
        if use != "SIGNAL":
            continue
        signals += 1
        layer = None
        bus = next((bus for bus, prefixes in BUSES.items() if pin.startswith(prefixes)), None)
        for index, word in enumerate(body):
            if word == "LAYER":
                layer = body[index + 1]
            elif word == "RECT":
                port_layers.add(layer)
                if to_dbu(body[index + 1], dbu, f"port {pin}") != 0:
                    off_edge.append(pin)
                if bus:
                    low = to_dbu(body[index + 2], dbu, f"port {pin}")
                    high = to_dbu(body[index + 4], dbu, f"port {pin}")
                    old_low, old_high = spans.get(bus, (low, high))
                    spans[bus] = (min(low, old_low), max(high, old_high))
    if not signals:
        raise PlanError(f"{name} in {path} has no signal ports")
    if len(port_layers) != 1 or None in port_layers:
        raise PlanError(f"signal ports of {name} lie on {sorted(map(str, port_layers)) or 'no layer'}, "
                        "not on one layer")
    if off_edge:
        raise PlanError(f"{len(off_edge)} signal ports of {name} are not on its west edge, such as {off_edge[0]}")
    for bus in BUSES:
        if bus not in spans:
            raise PlanError(f"{name} in {path} has no {bus} ports")
    return size, port_layers.pop(), spans


def nearest(value, step):
    """Nearest multiple of step, a half step rounding up."""
    return int((Fraction(value) / step + Fraction(1, 2)) // 1) * step


def below(value, step):
    return int(Fraction(value) // step) * step


def above(value, step):
    return -int(-Fraction(value) // step) * step


def derive(width, height, spans, site_width, row_height, port_pitch, pitches, dbu):
    west_spine = int(WEST_SPINE_UM * dbu)
    southeast_spine = SOUTHEAST_SPINE_UM * dbu
    plain = PLAIN_UM * dbu
    trunk = TRUNK_UM * dbu

    # Columns and rows
    # Columns step on the site and rows on the port layer's pitch, so that each
    # partition port meets a track of the top. Spines and the trunk round to the
    # nearer step, a plain channel always down, so that it keeps to its limit.
    columns = [0]
    columns.append(nearest(columns[0] + width + west_spine, site_width))
    columns.append(below(columns[1] + width + plain, site_width))
    columns.append(nearest(columns[2] + width + southeast_spine, site_width))
    rows = [nearest(SOUTH_STRIP_UM * dbu, port_pitch)]
    rows.append(nearest(rows[0] + height + trunk, port_pitch))
    rows.append(below(rows[1] + height + plain, port_pitch))

    # Outline
    # It ends on the grid, so that the core rows reach the partitions on the east
    # and north edges.
    die_width = above(columns[3] + width, site_width)
    die_height = above(rows[2] + height, row_height)

    if die_width * die_height > BOX_LIMIT_UM2 * dbu * dbu:
        raise PlanError(f"bounding box {die_width / dbu} x {die_height / dbu} um is over {BOX_LIMIT_UM2} um2")

    # Notch
    # It starts at the west edge of the southeast arm and is as deep as a quarter
    # of the box needs, its floor on a row boundary.
    notch_x = columns[2]
    notch_width = die_width - notch_x
    notch_y = nearest(die_height - NOTCH_SHARE * die_width * die_height / notch_width, row_height)
    notch_height = die_height - notch_y
    share = Fraction(notch_width * notch_height, die_width * die_height)
    if abs(share - NOTCH_SHARE) > NOTCH_SHARE_TOLERANCE:
        raise PlanError(f"notch is {float(100 * share):.2f}% of the box")

    # Partitions
    # Those west of a spine are mirrored, so that every port edge faces a spine.
    partitions = {}
    for name, column, row in PARTITIONS:
        partitions[name] = (columns[column], rows[row], "MY" if column % 2 == 0 else "R0")

    # Channels, for the checks below and the header
    channels = {
        "west spine": columns[1] - columns[0] - width,
        "southeast spine": columns[3] - columns[2] - width,
        "plain, between the columns": columns[2] - columns[1] - width,
        "trunk": rows[1] - rows[0] - height,
        "plain, between the rows": rows[2] - rows[1] - height,
        "south strip": rows[0],
    }
    for name, gap in channels.items():
        if name.startswith("plain") and gap > plain:
            raise PlanError(f"{name} channel is {gap / dbu} um")
        if gap <= 0:
            raise PlanError(f"{name} channel is {gap / dbu} um")
    if partitions["u_engine6"][0] < columns[1] + width:
        raise PlanError("the southeast arm overlaps the west columns")
    if rows[0] + height > notch_y:
        raise PlanError("the southeast partitions reach into the notch")

    # Bus stages, in the spine between their pair's port edges, each direction
    # beside the span of its ports, which mirroring leaves at the same height
    reach = to_dbu(STAGE_REACH_UM, dbu, "stage reach")
    stages = {}
    for stage, pair in STAGES:
        x_low = min(partitions[name][0] for name in pair) + width
        x_high = max(partitions[name][0] for name in pair)
        bottoms = {partitions[name][1] for name in pair}
        if len(bottoms) != 1 or x_high - x_low not in (channels["west spine"], channels["southeast spine"]):
            raise PlanError(f"{stage}: {' and '.join(pair)} do not face each other across a spine")
        y_low = bottoms.pop()
        stages[stage] = {bus: (x_low, max(y_low, y_low + low - reach), x_high, min(y_low + height, y_low + high + reach))
                         for bus, (low, high) in spans.items()}

    # Pin groups, each along one edge on every step-th track of its layer
    # A row is centred on its anchor or starts at the first track at or above it.
    scan = [f"scan_{kind}[{chain}]" for chain in SCAN_WEST for kind in ("in", "out")]
    apb = ["apb_pclk", "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
           "apb_prdata", "apb_pready", "apb_pslverr", "scan_in[17]", "scan_out[17]"]
    pins = [
        # Equalized output at the west end of the trunk
        ("eq_out", "west", "M4", 2, "centre", (rows[0] + height + rows[1]) // 2,
         ["eq_out_ready", "eq_out_valid", "eq_out_index", "eq_out_data"]),
        # Bin input on the notch's inner edge, just above its floor, next to the ingress
        ("bin_in", "notch", "M4", 4, "start", notch_y + 2 * dbu,
         ["bin_in_ready", "bin_in_valid", "bin_in_frame_start", "bin_in_index", "bin_in_data"]),
        # Clock, resets and test controls at the foot of the west spine
        ("control", "south", "M5", 8, "centre", (columns[0] + width + columns[1]) // 2,
         ["rst_n", "clk", "scan_en", "scan_mode"]),
        # Chains of partitions 0 to 5 and of the top's clk flops, east of the spine foot
        ("scan_west", "south", "M5", 8, "start", columns[1] + 2 * dbu, scan),
        # APB and the chain of the apb_pclk flops, under the channel west of u_engine6
        ("apb", "south", "M5", 8, "centre", (columns[1] + width + columns[2]) // 2, apb),
        # Chains of partitions 6 and 7 at the foot of the southeast spine
        ("scan_east", "south", "M5", 8, "centre", (columns[2] + width + columns[3]) // 2,
         [f"scan_{kind}[{chain}]" for chain in SCAN_EAST for kind in ("in", "out")]),
    ]
    for group in pins:
        if group[2] not in pitches:
            raise PlanError(f"pin layer {group[2]} has no pitch")

    return {
        "columns": columns, "rows": rows, "die": (die_width, die_height),
        "notch": (notch_x, notch_y, notch_width, notch_height), "share": share,
        "partitions": partitions, "channels": channels, "stages": stages, "pins": pins,
        # The router takes the notch for a wide obstruction, so a pin there stops
        # two pitches short of it, which clears the 72 nm wide-metal spacing on M4.
        "notch_setback": NOTCH_SETBACK_PITCHES * pitches["M4"],
        "pin_depth": to_dbu(PIN_DEPTH_UM, dbu, "pin depth"),
    }


def tcl_word(word):
    return "{" + word + "}" if re.search(r"[\s\[\]{}$\";\\]", word) else word


def tcl_list(words):
    return " ".join(tcl_word(str(word)) for word in words)


def render(plan, inputs, dbu):
    width, height, site_width, row_height, port_layer, port_pitch = inputs
    columns = plan["columns"]
    rows = plan["rows"]
    die_width, die_height = plan["die"]
    notch_x, notch_y, notch_width, notch_height = plan["notch"]

    def um(value):
        return f"{Decimal(value) / dbu:.3f}"

    lines = [
        "# Generated by scripts/floorplan.py; do not edit.",
        f"# {PARTITION} {um(width)} x {um(height)} um, ports on {port_layer}, site {um(site_width)} x "
        f"{um(row_height)} um",
        f"# outline {um(die_width)} x {um(die_height)} um, notch {um(notch_width)} x {um(notch_height)} um "
        f"({float(100 * plan['share']):.2f}% of the box)",
    ]
    lines += [f"# {name} {um(gap)} um" for name, gap in plan["channels"].items()]
    lines += [
        "",
        "namespace eval plan {",
        "    # Grid, in database units",
        f"    variable dbu {dbu}",
        f"    variable site {SITE}",
        f"    variable site_width {site_width}",
        f"    variable row_height {row_height}",
        f"    variable port_layer {port_layer}",
        f"    variable port_pitch {port_pitch}",
        "",
        "    # Partition outline",
        f"    variable width {width}",
        f"    variable height {height}",
        "",
        "    # Columns and rows",
    ]
    lines += [f"    variable x{index} {value}" for index, value in enumerate(columns)]
    lines += [f"    variable y{index} {value}" for index, value in enumerate(rows)]
    lines += [
        "",
        "    # Outline and notch",
        f"    variable die_width {die_width}",
        f"    variable die_height {die_height}",
        f"    variable notch_x {notch_x}",
        f"    variable notch_y {notch_y}",
        f"    variable notch_width {notch_width}",
        f"    variable notch_height {notch_height}",
        "",
        "    # Partitions: lower-left corner and orientation",
        "    variable partitions {",
    ]
    lines += [f"        {name} {{{x} {y} {orient}}}" for name, (x, y, orient) in plan["partitions"].items()]
    lines += [
        "    }",
        "",
        "    # Regions of the bus stages by direction: lower-left and upper-right corner",
        "    variable stage_regions {",
    ]
    for name, buses in plan["stages"].items():
        lines.append(f"        {name} {{" + " ".join(f"{bus} {{{tcl_list(box)}}}" for bus, box in buses.items()) + "}")
    lines += [
        "    }",
        "",
        "    # Top pins",
        f"    variable pin_depth {plan['pin_depth']}",
        f"    variable notch_setback {plan['notch_setback']}",
        "    variable pin_groups {",
    ]
    for name, edge, layer, step, anchor, position, ports in plan["pins"]:
        lines.append(f"        {name} {{edge {edge} layer {layer} step {step} {anchor} {position} ports {{")
        line = "           "
        for port in ports:
            if len(line) + len(tcl_word(port)) > 100:
                lines.append(line)
                line = "           "
            line += " " + tcl_word(port)
        lines.append(line + "}}")
    lines += ["    }", "}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-lef", required=True, help=f"abstract of {PARTITION}")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--site-lef", default=SITE_LEF, help=f"cell LEF that defines site {SITE}")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    try:
        tech = lef_words(args.tech_lef)
        dbu = database_units(tech, args.tech_lef)
        pitches = layer_pitches(tech, args.tech_lef, dbu)
        site_width, row_height = site_size(args.site_lef, SITE, dbu)
        (width, height), port_layer, spans = partition_abstract(args.partition_lef, PARTITION, dbu)
        if port_layer not in pitches:
            raise PlanError(f"port layer {port_layer} of {PARTITION} has no pitch in {args.tech_lef}")
        plan = derive(width, height, spans, site_width, row_height, pitches[port_layer], pitches, dbu)
    except PlanError as error:
        sys.exit(f"floorplan: {error}")
    text = render(plan, (width, height, site_width, row_height, port_layer, pitches[port_layer]), dbu)

    # Leave an unchanged file alone, so that the layout does not start again
    try:
        with open(args.out) as old:
            if old.read() == text:
                print(f"{args.out} unchanged")
                return
    except OSError:
        pass
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out} written")


if __name__ == "__main__":
    main()
