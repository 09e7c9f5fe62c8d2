#!/usr/bin/env python3
"""Power of one level's sign-off output by kind, by unit and by register bank."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Sign-off power tables

POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_power(path):
    table = {}
    with open(need(path)) as lines:
        header = lines.readline().rstrip("\n")
        if header != POWER_HEADER:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: unparsed line, its total is not the sum of its parts")
            table[fields[0]] = (fields[1], internal, switching, leakage)
    if not table:
        raise InputError(f"{path}: no instances")
    return table


def read_clocks(path):
    sequential, clock, roots = set(), set(), {}
    finished = False
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if line.startswith("GROUP sequential "):
                sequential.add(line[17:])
            elif line.startswith("GROUP clock "):
                clock.add(line[12:])
            elif line.startswith("CLOCK "):
                fields = line.split()
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
                roots[fields[1]] = float(fields[2])
            elif line == "SCRIPT FINISHED":
                finished = True
            elif line.startswith("[WARNING") or not line.strip():
                continue
            else:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not finished or not roots:
        raise InputError(f"{path}: incomplete (no CLOCK line or no SCRIPT FINISHED)")
    return sequential, clock, roots


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as lines:
        for number, line in enumerate(lines, 1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith(("foreach ", "    ", "}")):
                continue
            else:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Liberty: pin directions and functions

def read_libraries(power_tcl):
    text = need(power_tcl).read_text()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError(f"{power_tcl}: no library list")
    cells = {}
    for lib in re.findall(r'"([^"]+)"', match.group(1)):
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(need(lib), "rt") as handle:
            parse_liberty(handle.read(), cells)
    return cells


def parse_liberty(text, cells):
    # Only the nesting of cell, pin and bus groups is followed
    depth, cell, pin, stack = 0, None, None, []
    for token in re.finditer(r'(?<!\w)(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{|(?<!\w)direction\s*:\s*(\w+)|'
                             r'(?<!\w)function\s*:\s*"([^"]*)"|\{|\}', text):
        whole = token.group(0)
        if token.group(1):
            kind, name = token.group(1), token.group(2)
            stack.append(kind)
            if kind == "cell":
                cell = cells.setdefault(name, {"dir": {}, "func": {}})
            elif cell is not None:
                pin = name
        elif token.group(3):
            if cell is not None and pin is not None:
                cell["dir"][pin] = token.group(3)
        elif token.group(4) is not None:
            if cell is not None and pin is not None:
                cell["func"][pin] = token.group(4)
        elif whole == "{":
            stack.append("")
        else:
            kind = stack.pop() if stack else ""
            if kind == "cell":
                cell, pin = None, None
            elif kind in ("pin", "bus"):
                pin = None
    return cells


# Netlist

def read_netlist(path):
    text = need(path).read_text()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body:
        raise InputError(f"{path}: no module")
    ports, instances = {}, {}
    for number, statement in enumerate(body.group(1).split(";")):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            names = re.sub(r"^\w+\s*(\[[^]]*\])?", "", statement)
            for name in names.split(","):
                if name.strip():
                    ports[plain(name)] = word
            continue
        if word in ("wire", "assign", "supply0", "supply1"):
            if word == "assign":
                raise InputError(f"{path}: assign statements are not followed")
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: statement {number} unparsed: {statement[:80]!r}")
        connections = {}
        for pin, nets in re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            nets = nets.strip("{} \n")
            connections[plain(pin)] = [plain(net) for net in nets.split(",") if net.strip()]
        instances[plain(match.group(2))] = (match.group(1), connections)
    return ports, instances


class Design:
    def __init__(self, ports, instances, cells):
        self.ports, self.instances, self.cells = ports, instances, cells
        self.driver = {}
        for name, (cell, connections) in instances.items():
            if cell not in cells:
                raise InputError(f"instance {name}: cell {cell} has no Liberty view")
            for pin, nets in connections.items():
                if self.direction(cell, pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)

    def direction(self, cell, pin):
        library = self.cells.get(cell)
        if library is None:
            return None
        return library["dir"].get(re.sub(r"\[\d+\]$", "", pin))

    def net(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def single_input(self, cell):
        library = self.cells.get(cell)
        if not library or len(library["func"]) != 1:
            return None
        inputs = [pin for pin, direction in library["dir"].items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def clock_source(self, net):
        # Back through buffers, inverters and clock gates to a port
        gates = []
        for _ in range(200):
            if net in self.ports:
                return net, gates
            if net not in self.driver:
                return None, gates
            instance, _pin = self.driver[net]
            cell = self.instances[instance][0]
            connections = self.instances[instance][1]
            if cell.startswith("ICG"):
                gates.append(instance)
                net = connections["CLK"][0]
                continue
            through = self.single_input(cell)
            if through is None:
                return None, gates
            net = connections[through][0]
        return None, gates


# Truth tables of a register's D cone, to find the feedback mux select

def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        return None
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


FUNCTIONS = {}


def cell_function(design, cell, pin):
    key = (cell, pin)
    if key not in FUNCTIONS:
        text = design.cells.get(cell, {}).get("func", {}).get(pin)
        FUNCTIONS[key] = compile_function(text) if text else None
    return FUNCTIONS[key]


def find_select(design, flop, depth_limit=2, leaf_limit=12):
    cell, connections = design.instances[flop]
    d_net = design.net(flop, "D")
    q_net = design.net(flop, "QN")
    if d_net is None or q_net is None:
        return None
    for depth in range(1, depth_limit + 1):
        leaves, nodes = [], {}

        def expand(net, level):
            if net in nodes or net in leaves:
                return
            if net == q_net or net in design.ports or net not in design.driver:
                leaves.append(net)
                return
            instance, pin = design.driver[net]
            icell, iconn = design.instances[instance]
            function = cell_function(design, icell, pin)
            single = design.single_input(icell)
            if function is None or (level >= depth and single is None):
                leaves.append(net)
                return
            inputs = {name: iconn[name][0] for name in function[0] if name in iconn}
            if len(inputs) != len(function[0]):
                leaves.append(net)
                return
            nodes[net] = (function, inputs)
            for source in inputs.values():
                expand(source, level + (0 if single else 1))

        expand(d_net, 0)
        if q_net not in leaves or len(leaves) > leaf_limit:
            continue
        rows = 1 << len(leaves)
        full = (1 << rows) - 1
        value = {}
        for index, leaf in enumerate(leaves):
            period = 2 << index
            value[leaf] = (((1 << (1 << index)) - 1) << (1 << index)) * (full // ((1 << period) - 1))

        def evaluate(net):
            if net not in value:
                (names, code), inputs = nodes[net]
                value[net] = eval(code, {}, {name: evaluate(inputs[name]) for name in names}) & full
            return value[net]

        d_table = evaluate(d_net)
        q_table = ~value[q_net] & full
        differs = d_table ^ q_table
        others = [leaf for leaf in leaves if leaf != q_net]

        def held(leaf, hold):
            return value[leaf] if hold else ~value[leaf] & full

        found = [[(leaf, 1 - hold)] for leaf in others for hold in (0, 1)
                 if differs & held(leaf, hold) == 0]
        if len(found) == 1:
            return found[0]
        if found:
            continue

        # Two load conditions, such as a read and a write-back into one field
        found = []
        for first in range(len(others)):
            for second in range(first + 1, len(others)):
                for hold_first in (0, 1):
                    for hold_second in (0, 1):
                        rows_held = held(others[first], hold_first) & held(others[second], hold_second)
                        if differs & rows_held == 0:
                            found.append([(others[first], 1 - hold_first), (others[second], 1 - hold_second)])
        if len(found) == 1:
            return found[0]
    return None


# Breakdown

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    return parts[0]


def bank_of(name):
    base = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def load_type(name):
    match = re.search(r"\$_(\w+?)_$", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one level")
    parser.add_argument("--clock-pins", required=True,
                        help="register power with only CLK toggling (power_clock_pins.tcl)")
    parser.add_argument("--out", help="folder for the TSV tables")
    parser.add_argument("--top", type=int, default=25, help="banks printed")
    args = parser.parse_args()
    signoff = Path(args.signoff)

    power = read_power(signoff / "power/instances.tsv")
    frozen = read_power(args.clock_pins)
    sequential, clock_cells, roots = read_clocks(signoff / "power/clocks.log")
    activity = read_activity(signoff / "activity/activity.tcl")
    report = json.loads(need(signoff / "report.json").read_text())
    figures = {name: entry["value"] for name, entry in report["checks"]["power"]["figures"].items()}
    cells = read_libraries(signoff / "power/power.tcl")
    ports, instances = read_netlist(signoff / "layout/final.v")
    design = Design(ports, instances, cells)

    absent = [name for name in sequential | clock_cells if name not in power]
    if absent:
        raise InputError(f"{len(absent)} registers or clock cells of clocks.log are not in the power table, e.g. {absent[0]}")

    # Physical cells (fill, decap, taps) are not in the netlist and draw nothing
    missing = [name for name in power if name not in instances and sum(power[name][1:]) > 0]
    if missing:
        raise InputError(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")

    power = {name: row for name, row in power.items() if name in instances}

    # Clocks by their root port
    frequency = {}
    for root in roots:
        toggles = activity.get(root)
        if toggles is None:
            raise InputError(f"clock {root} has no activity")
        frequency[root] = toggles[0] / 2

    # Instance classes
    macros = [name for name, row in power.items()
              if name in sequential and "CLK" not in cells.get(row[0], {"dir": {}})["dir"]]
    macro_names = [name for name in macros if "ram" in power[name][0]]
    partitions = [name for name in macros if name not in macro_names]
    registers = [name for name in sequential if name not in macros]
    for name in registers:
        if name not in frozen:
            raise InputError(f"register {name} is not in {args.clock_pins}")
    register_set = set(registers)

    # Units
    own = f"({report.get('top', signoff.name)} own)"
    unit = {}
    for name in power:
        if name in clock_cells:
            unit[name] = "clock tree"
        elif name in partitions:
            unit[name] = "(partition ports)"
        elif name.startswith("spare_"):
            unit[name] = "spares"
        elif unit_of(name):
            unit[name] = unit_of(name)
        elif name in register_set:
            unit[name] = own

    # Cells that lost their names go to the unit of the nearest register, macro or port they feed
    queue = deque()
    for name in power:
        if name in unit:
            queue.append(name)
    output_ports = {net for net, direction in ports.items() if direction == "output"}
    while queue:
        name = queue.popleft()
        cell, connections = instances[name]
        for pin, nets in connections.items():
            if design.direction(cell, pin) != "input" or pin in ("SI", "SE"):
                continue
            for net in nets:
                driver = design.driver.get(net)
                if driver and driver[0] not in unit and driver[0] in power:
                    unit[driver[0]] = unit[name]
                    queue.append(driver[0])
    for name in power:
        if name not in unit:
            cell, connections = instances[name]
            outputs = [net for pin, nets in connections.items()
                       if design.direction(cell, pin) == "output" for net in nets]
            if any(net in output_ports for net in outputs):
                unit[name] = "(output ports)"
            else:
                unit[name] = "(unattributed)"

    # Kinds
    kinds = ["clock network", "register clock pins", "register data",
             "combinational", "SRAM", "leakage"]
    by_kind = Counter()
    by_unit = defaultdict(Counter)
    for name, (cell, internal, switching, leakage) in power.items():
        dynamic = internal + switching
        where = unit[name]
        if name in macro_names:
            by_kind["SRAM"] += dynamic + leakage
            by_unit[where]["SRAM"] += dynamic + leakage
            continue
        by_kind["leakage"] += leakage
        by_unit[where]["leakage"] += leakage
        if name in clock_cells:
            kind = "clock network"
        elif name in register_set:
            clock_part = sum(frozen[name][1:3])
            by_kind["register clock pins"] += clock_part
            by_unit[where]["register clock pins"] += clock_part
            dynamic -= clock_part
            kind = "register data"
        else:
            kind = "combinational"
        by_kind[kind] += dynamic
        by_unit[where][kind] += dynamic

    table_sum = sum(row[1] + row[2] + row[3] for row in power.values())
    power_mw = figures["power_mw"]
    outside = power_mw - table_sum * 1e3
    macro_table = sum(sum(power[name][1:]) for name in macro_names) * 1e3

    # Registers: load kind and rate
    banks = defaultdict(lambda: {"flops": 0, "kinds": Counter(), "power": 0.0, "clock": 0.0,
                                 "rates": [], "methods": Counter(), "q": [], "gates": Counter()})
    gate_rate = {}
    for name in registers:
        cell, connections = instances[name]
        if name.startswith("spare_"):
            continue
        bank = banks[bank_of(name)]
        kind_type = load_type(name)
        if kind_type is None:
            raise InputError(f"register {name} carries no synthesis type")
        clk_net = design.net(name, "CLK")
        source, gates = design.clock_source(clk_net) if clk_net else (None, [])
        if source not in frequency:
            raise InputError(f"register {name}: clock not traced to a clock port ({source})")
        cycles = frequency[source]
        bank["flops"] += 1
        bank["power"] += sum(power[name][1:])
        bank["clock"] += sum(frozen[name][1:3])
        q_toggles = activity.get(f"{name}.QN", (0.0, 0.0))[0]
        bank["q"].append(q_toggles / cycles)
        enabled = kind_type.startswith("DFFE") or kind_type.startswith("SDFFE")
        q_rate = q_toggles / cycles
        select_rate = None
        if enabled:
            select = find_select(design, name)
            if select is not None:
                rates = []
                for net, load_value in select:
                    driver = design.driver.get(net)
                    key = f"{driver[0]}.{driver[1]}" if driver else net
                    if key not in activity:
                        raise InputError(f"select {net} of {name} has no activity ({key})")
                    high = activity[key][1]
                    rates.append(high if load_value else 1 - high)
                select_rate = (max(rates), min(1.0, sum(rates)))
                # A select that loads less often than Q toggles was misread
                if select_rate[1] + 0.002 < q_rate:
                    select_rate = None
        if gates:
            bank["kinds"]["gated"] += 1
            gate = gates[0]
            if gate not in gate_rate:
                gate_toggles = activity.get(f"{gate}.GCLK")
                if gate_toggles is None:
                    raise InputError(f"clock gate {gate} has no GCLK activity")
                gate_rate[gate] = gate_toggles[0] / 2 / cycles
            if not enabled:
                bank["rates"].append((gate_rate[gate], gate_rate[gate]))
                bank["methods"]["gate"] += 1
            elif select_rate is not None:
                bank["rates"].append((q_rate, min(gate_rate[gate], select_rate[1])))
                bank["methods"]["gate and select"] += 1
            else:
                bank["rates"].append((q_rate, gate_rate[gate]))
                bank["methods"]["gate and Q"] += 1
        elif enabled:
            bank["kinds"]["enable"] += 1
            if select_rate is None:
                bank["rates"].append((q_rate, 1.0))
                bank["methods"]["Q"] += 1
            else:
                bank["rates"].append((max(q_rate, select_rate[0]), select_rate[1]))
                bank["methods"]["select" if select_rate[0] == select_rate[1] else "two selects"] += 1
        else:
            bank["kinds"]["every cycle"] += 1
            bank["rates"].append((1.0, 1.0))
            bank["methods"]["plain"] += 1

    # Outputs
    lines = []
    emit = lines.append
    level = report.get("top", signoff.name)
    emit(f"Power of {level} at TT, workload activity ({signoff})")
    emit("")
    emit(f"report.json power_mw {power_mw:.3f}, instances.tsv sum {table_sum * 1e3:.3f}, "
         f"counted outside the table {outside:.3f} mW")
    if macro_names:
        emit(f"SRAM instances {len(macro_names)}: table {macro_table:.3f} mW, report macro_power_mw "
             f"{figures['macro_power_mw']:.3f} mW, difference {figures['macro_power_mw'] - macro_table:.3f} mW "
             f"({(figures['macro_power_mw'] - macro_table) / len(macro_names):.3f} mW each)")
    if partitions:
        emit(f"partition instances {len(partitions)} with no power in the table: "
             f"{outside:.3f} mW counted for them ({outside / len(partitions):.3f} mW each)")
    emit("report kinds: " + ", ".join(f"{name} {figures[name]:.3f}" for name in
                                       ("clock_power_mw", "sequential_power_mw",
                                        "combinational_power_mw", "macro_power_mw", "leakage_power_mw")))
    emit("")

    own_total = sum(by_kind.values())
    if macro_names:
        by_kind["SRAM"] += outside * 1e-3
        own_total += outside * 1e-3
    emit(f"{'kind':<22}{'mW':>9}{'share':>8}")
    kind_rows = []
    for kind in kinds:
        kind_rows.append((kind, by_kind[kind] * 1e3, by_kind[kind] / own_total))
        emit(f"{kind:<22}{by_kind[kind] * 1e3:9.3f}{by_kind[kind] / own_total:8.1%}")
    emit(f"{'total':<22}{own_total * 1e3:9.3f}")
    emit("")

    header = f"{'unit':<20}" + "".join(f"{kind:>20}" for kind in kinds) + f"{'total':>9}"
    emit("unit (mW)")
    emit(header)
    unit_rows = []
    for where, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        total = sum(parts.values())
        if total == 0:
            continue
        unit_rows.append((where, [parts[kind] * 1e3 for kind in kinds], total * 1e3))
        emit(f"{where:<20}" + "".join(f"{parts[kind] * 1e3:20.3f}" for kind in kinds) + f"{total * 1e3:9.3f}")
    emit("")

    for gate, rate in sorted(gate_rate.items()):
        emit(f"clock gate {gate}: GCLK {rate:.4f} of its clock's cycles")
    for name in macro_names:
        chip_enable = activity.get(f"{name}.ce_in")
        write_enable = activity.get(f"{name}.we_in")
        if chip_enable is None:
            raise InputError(f"SRAM {name} has no ce_in activity")
        emit(f"SRAM {name}: ce high {chip_enable[1]:.4f}, we high {write_enable[1] if write_enable else float('nan'):.4f}")
    emit("")

    bank_rows = []
    for name, bank in banks.items():
        low = sum(rate[0] for rate in bank["rates"]) / bank["flops"]
        high = sum(rate[1] for rate in bank["rates"]) / bank["flops"]
        q_bound = max(bank["q"])
        shown = f"{low:.4f}" if high - low < 0.0005 else f"{low:.4f}-{high:.4f}"
        load = "+".join(f"{kind} {count}" if len(bank["kinds"]) > 1 else kind
                        for kind, count in bank["kinds"].most_common())
        method = ", ".join(f"{way} {count}" if len(bank["methods"]) > 1 else way
                           for way, count in bank["methods"].most_common())
        bank_rows.append((name, bank["flops"], load, bank["power"] * 1e3, bank["clock"] * 1e3,
                          shown, method, q_bound))
    bank_rows.sort(key=lambda row: -row[3])
    emit(f"{'bank':<34}{'flops':>6}  {'load':<24}{'mW':>8}{'clk mW':>8}  {'rate':<14}{'Q/cyc':>7}  method")
    for row in bank_rows[:args.top]:
        emit(f"{row[0]:<34}{row[1]:6d}  {row[2]:<24}{row[3]:8.3f}{row[4]:8.3f}  {row[5]:<14}{row[7]:7.3f}  {row[6]}")
    flops = Counter()
    for row in bank_rows:
        for kind in ("every cycle", "enable", "gated"):
            flops[kind] += banks[row[0]]["kinds"][kind]
    emit(f"registers {sum(flops.values())}: " + ", ".join(f"{kind} {count}" for kind, count in flops.items()))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)

    if args.out:
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        (out / "summary.txt").write_text(text)
        with open(out / "kinds.tsv", "w") as handle:
            handle.write("kind\tmw\tshare\n")
            for kind, value, share in kind_rows:
                handle.write(f"{kind}\t{value:.4f}\t{share:.4f}\n")
        with open(out / "units.tsv", "w") as handle:
            handle.write("unit\t" + "\t".join(kinds) + "\ttotal\n")
            for where, values, total in unit_rows:
                handle.write(where + "\t" + "\t".join(f"{value:.4f}" for value in values) + f"\t{total:.4f}\n")
        with open(out / "banks.tsv", "w") as handle:
            handle.write("bank\tflops\tload\tmw\tclock_pin_mw\trate\tq_per_cycle\tmethod\n")
            for row in bank_rows:
                handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]:.4f}\t{row[4]:.4f}\t{row[5]}\t{row[7]:.4f}\t{row[6]}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.stderr.write(f"power_breakdown: {error}\n")
        sys.exit(2)
