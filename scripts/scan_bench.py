#!/usr/bin/env python3
"""Scan shift testbench for a netlist, with each chain traced from its ports."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
MODEL_MODULE = re.compile(r"^module\s+(\w+)\s*[(;].*?^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]


def statements(tokens, start):
    """Statements of a module body, each a token list, up to endmodule."""
    body = []
    current = []
    index = start
    while tokens[index] != "endmodule":
        if tokens[index] == ";":
            body.append(current)
            current = []
        else:
            current.append(tokens[index])
        index += 1
    return body, index + 1


def split_commas(tokens):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in "({[":
            depth += 1
        elif token in ")}]":
            depth -= 1
        if token == "," and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            return [bit for part in split_commas(tokens[1:-1]) for bit in self.expression(part)]
        if "'" in tokens[0]:
            width = int(tokens[0].split("'")[0])
            return ["'const"] * width
        name = tokens[0]
        if len(tokens) == 1:
            return self.bits_of(name)
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def parse_netlist(text):
    tokens = tokens_of(text)
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        header_end = tokens.index(";", index)
        body, index = statements(tokens, header_end + 1)
        for statement in body:
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for part in split_commas(rest):
                    name = part[0]
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = statement.index("=")
                left = module.expression(statement[1:equals])
                right = module.expression(statement[equals + 1:])
                for target, source in zip(left, right):
                    if source != "'const":
                        module.aliases[target] = source
            else:
                master, name = statement[0], statement[1]
                pins = {}
                for part in split_commas(statement[3:-1]):
                    pins[part[1]] = module.expression(part[3:-1])
                module.instances.append((master, name, pins))
        modules[module.name] = module
    return modules


def cell_directions(model_files):
    """Pin directions of every cell model."""
    cells = {}
    for path in model_files:
        text = pathlib.Path(path).read_text()
        for match in MODEL_MODULE.finditer(text):
            pins = {}
            for direction, names in DECLARATION.findall(match.group(0)):
                for name in names.split(","):
                    pins[name.strip()] = direction
            cells[match.group(1)] = pins
    return cells


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.scan_outputs = {}
        for module in modules.values():
            self.index(module)

    def model(self, master):
        """Pins of a cell, whose other threshold voltages share the RVT model."""
        return self.cells.get(re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master))

    def direction(self, master, pin):
        if self.model(master):
            return self.model(master).get(pin)
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        return "input"

    def index(self, module):
        loads = {}
        for number, (master, _, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                if self.direction(master, pin) != "input":
                    continue
                for bit, net in enumerate(nets):
                    loads.setdefault(module.root(net), []).append((number, pin, len(nets) - 1 - bit))
        self.loads[module.name] = loads
        self.scan_outputs[module.name] = {module.root(bit): bit for bit in module.bits_of("scan_out")}

    def repeater(self, master):
        pins = self.model(master)
        if not pins or sorted(pins.values()) != ["input", "output"]:
            return None
        if master.startswith(("INV", "CKINV")):
            return True
        if master.startswith(("BUF", "HB")):
            return False
        raise SystemExit(f"{master} has one input and one output but is no known buffer or inverter")

    def output_net(self, module, number):
        master, _, pins = module.instances[number]
        for pin, nets in pins.items():
            if self.direction(master, pin) == "output" and nets:
                return module.root(nets[0])
        return None

    def successors(self, module, net):
        """Chain steps reached from a net through buffers and inverters."""
        found = []
        frontier = [(module.root(net), 0)]
        seen = set()
        for _ in range(32):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in self.scan_outputs[module.name]:
                    found.append(("port", self.scan_outputs[module.name][current], inversions))
                for number, pin, bit in self.loads[module.name].get(current, []):
                    master = module.instances[number][0]
                    if pin == "SI" and master.startswith("SDFH"):
                        found.append(("flop", number, inversions))
                    elif pin == "scan_in" and master in self.modules:
                        found.append(("block", (number, bit), inversions))
                    else:
                        inverting = self.repeater(master)
                        if inverting is not None:
                            output = self.output_net(module, number)
                            if output:
                                following.append((output, inversions + inverting))
            frontier = following
            if not frontier:
                break
        return found

    def trace(self, module_name, start, prefix=""):
        """Flops, inversions and the port reached from an input port bit."""
        module = self.modules[module_name]
        net = start
        flops = []
        inversions = 0
        visited = set()
        while True:
            steps = self.successors(module, net)
            if len(steps) != 1:
                problem = "ends on no scan flop or port" if not steps else f"forks {len(steps)} ways"
                return flops, inversions, None, f"{prefix}{net} {problem}"
            kind, target, count = steps[0]
            inversions += count
            if kind == "port":
                return flops, inversions, target, None
            if kind == "flop":
                if target in visited:
                    return flops, inversions, None, f"loop at {prefix}{module.instances[target][1]}"
                visited.add(target)
                master, name, pins = module.instances[target]
                flops.append(prefix + name)
                inversions += 1
                qn = pins.get("QN")
                if not qn:
                    return flops, inversions, None, f"{prefix}{name} has no QN net"
                net = module.root(qn[0])
                continue
            number, bit = target
            master, name, pins = module.instances[number]
            inner, inner_inversions, end, problem = self.trace(master, f"scan_in[{bit}]", f"{prefix}{name} ")
            flops += inner
            inversions += inner_inversions
            if problem is None and end != f"scan_out[{bit}]":
                problem = f"{prefix}{name} scan_in[{bit}] reaches {end}"
            if problem:
                return flops, inversions, None, problem
            out_bit = int(end[end.index("[") + 1:-1])
            outputs = pins["scan_out"]
            net = module.root(outputs[len(outputs) - 1 - out_bit])

    def scan_flops(self, module_name, prefix=""):
        module = self.modules[module_name]
        for master, name, _ in module.instances:
            if master.startswith("SDFH"):
                yield prefix + name
            elif master in self.modules:
                yield from self.scan_flops(master, f"{prefix}{name} ")


def hierarchical(path):
    """A flop's path as a reference below the design instance."""
    parts = path.split(" ")
    return "dut." + ".".join(part + " " if part.startswith("\\") else part for part in parts)


def vt_models(model_files, suffixes, folder):
    """Copies of the RVT cell models under the other threshold voltages' names."""
    copies = []
    for suffix in suffixes:
        texts = ["`timescale 1ns/10ps"]
        for path in model_files:
            for match in MODEL_MODULE.finditer(pathlib.Path(path).read_text()):
                if match.group(1).endswith("_ASAP7_75t_R"):
                    texts.append(match.group(0).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
        copy = folder / f"asap7_{suffix}.v"
        copy.write_text("\n".join(texts) + "\n")
        copies.append(copy)
    return copies


def bench(design, top, chains, extra, clocks, ones, flops):
    module = design.modules[top]
    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + (longest if extra is None else extra)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTED [CHAINS] = '{{{parities}}};",
        "",
        "  logic clock = 0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  bit pattern [CHAINS][CYCLES];",
        "  logic observed [CHAINS][CYCLES];",
        "  int failures = 0;",
        "  int unknown = 0;",
        "",
        "  always #5 clock = ~clock;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for port, direction in module.ports.items():
        if port in clocks:
            value = "clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ones:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  function automatic void flop(string name, logic value);",
        "    if ($isunknown(value)) begin",
        "      unknown++;",
        "      if (unknown <= 10)",
        "        $display(\"scan flop %s holds %b after the shift\", name, value);",
        "    end",
        "  endfunction",
        "",
        "  task automatic check_flops();",
    ]
    for path in flops:
        lines.append(f"    flop(\"{path.replace(chr(92), chr(92) * 2)}\", {hierarchical(path)}.QN);")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    foreach (pattern[chain, cycle])",
        "      pattern[chain][cycle] = $urandom;",
        "",
        "    // Shift, with the inputs changed and the outputs sampled away from the rising edge",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        observed[chain][cycle] = scan_out[chain];",
        "        scan_in[chain] = pattern[chain][cycle];",
        "      end",
        "    end",
        "",
        "    // A bit leaves a chain of n flops n cycles after it went in",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      automatic int wrong = 0;",
        "      automatic int flipped = 0;",
        "      automatic int first = -1;",
        "      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin",
        "        automatic bit expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
        "        if (observed[chain][cycle] !== expected) begin",
        "          wrong++;",
        "          if (first < 0)",
        "            first = cycle;",
        "        end",
        "        if (observed[chain][cycle] === !expected)",
        "          flipped++;",
        "      end",
        "      if (wrong == 0) begin",
        "        $display(\"chain %2d: %5d flops, %s, %0d bits compared, PASS\", chain, LENGTH[chain],",
        "                 INVERTED[chain] ? \"inverting\" : \"not inverting\", CYCLES - LENGTH[chain]);",
        "      end else begin",
        "        failures++;",
        "        $display(\"chain %2d: %5d flops, %s, %0d of %0d bits wrong from cycle %0d (%0d inverted), FAIL\",",
        "                 chain, LENGTH[chain], INVERTED[chain] ? \"inverting\" : \"not inverting\", wrong,",
        "                 CYCLES - LENGTH[chain], first, flipped);",
        "      end",
        "    end",
        "",
        "    check_flops();",
        f"    $display(\"%0d of {len(flops)} scan flops unknown after %0d shift cycles\", unknown, CYCLES);",
        "    if (failures > 0 || unknown > 0)",
        "      $error(\"scan shift failed: %0d chains wrong, %0d flops unknown\", failures, unknown);",
        "    else",
        "      $display(\"scan shift passed: %0d chains\", CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a block that the top instantiates")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[], help="input held at 1")
    parser.add_argument("--extra", type=int,
                        help="shift cycles beyond the longest chain, by default its length, so that every "
                        "chain is loaded and unloaded in full")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # The kit's dff.v repeats three flops of its sequential models
    models = sorted(path for path in pathlib.Path(args.models).glob("*.v") if path.name != "dff.v")
    cells = cell_directions(models)

    netlists = [args.netlist] + args.block
    modules = {}
    for netlist in netlists:
        modules.update(parse_netlist(pathlib.Path(netlist).read_text()))
    top = modules[args.top]
    design = Design(modules, cells)

    masters = {master for module in modules.values() for master, _, _ in module.instances}
    suffixes = sorted({master.rsplit("_", 1)[1] for master in masters if "_ASAP7_75t_" in master} - {"R"})
    copies = vt_models(models, suffixes, out)
    for master in sorted(masters):
        known = master in cells or master in modules or master.endswith(tuple(f"_ASAP7_75t_{s}" for s in suffixes))
        if not known and not any(pathlib.Path(model).stem == master for model in args.macro_model):
            print(f"note: no model of {master}")

    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"scan bench: {args.top} has no scan_in or scan_out port")
    chains = []
    problems = 0
    for bit in top.bits_of("scan_in")[::-1]:
        index = int(bit[bit.index("[") + 1:-1])
        flops, inversions, end, problem = design.trace(args.top, bit)
        expected_end = f"scan_out[{index}]"
        if problem is None and end != expected_end:
            problem = f"reaches {end}"
        chains.append({"length": len(flops), "inversions": inversions, "flops": flops})
        status = problem or f"to {end}"
        print(f"chain {index:2d}: {len(flops):5d} flops, {inversions:5d} inversions, {status}")
        problems += problem is not None

    all_flops = list(design.scan_flops(args.top))
    chained = {flop for chain in chains for flop in chain["flops"]}
    print(f"{len(chained)} of {len(all_flops)} scan flops on the traced chains")

    # A bench from a stale run must not be simulated in place of this one
    for stale in ("scan_tb.sv", "files.f"):
        (out / stale).unlink(missing_ok=True)
    if problems:
        sys.exit(f"scan bench: {problems} of {len(chains)} chains do not trace from scan_in to their own scan_out")
    longest = max(chain["length"] for chain in chains)
    if args.extra is not None and args.extra < longest:
        sys.exit(f"scan bench: --extra {args.extra} is below the longest chain, {longest} flops, "
                 "so that chain would not be unloaded in full")

    text = bench(design, args.top, chains, args.extra, set(args.clock), set(args.high), all_flops)
    (out / "scan_tb.sv").write_text(text)
    files = [*models, *copies, *args.macro_model, *netlists, out / "scan_tb.sv"]
    (out / "files.f").write_text("".join(f"{pathlib.Path(path).resolve()}\n" for path in files))
    print(f"bench: {out / 'scan_tb.sv'}")


if __name__ == "__main__":
    sys.exit(main())
