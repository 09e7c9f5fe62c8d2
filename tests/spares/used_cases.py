#!/usr/bin/env python3
"""Cases of the spare check with a table of used spares, on a routed top and text-edited copies of it."""

import argparse
import csv
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_spares.py")
sys.path.insert(0, os.path.dirname(CHECK))
import check_spares as spares  # noqa: E402


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def move_pins(moves, def_in, netlist_in, def_out, netlist_out):
    """Put each (instance, pin) on its new net in both views, creating the nets that do not exist."""
    targets = {}
    for (inst, pin), net in moves.items():
        targets.setdefault(net, []).append(f"( {def_name(inst)} {pin} )")

    # DEF nets
    with open(def_in) as text:
        lines = text.read().split("\n")
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    end = next(number for number in range(start, len(lines)) if lines[number].startswith("END NETS"))
    token = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    existing = set()
    for number in range(start + 1, end):
        line = lines[number]
        line = token.sub(lambda match: "" if (match.group(1).replace("\\", ""), match.group(2)) in moves
                         else match.group(0), line)
        head = re.match(r"(\s*- (\S+))(.*)$", line)
        if head and head.group(2).replace("\\", "") in targets:
            net = head.group(2).replace("\\", "")
            existing.add(net)
            line = head.group(1) + " " + " ".join(targets[net]) + head.group(3)
        lines[number] = line
    new = [net for net in targets if net not in existing]
    lines[end:end] = [f"    - {net} {' '.join(targets[net])} + USE SIGNAL ;" for net in new]
    count = re.match(r"NETS (\d+) ;", lines[start])
    lines[start] = f"NETS {int(count.group(1)) + len(new)} ;"
    with open(def_out, "w") as text:
        text.write("\n".join(lines))

    # Netlist connections
    with open(netlist_in) as text:
        netlist = text.read()
    for (inst, pin), net in moves.items():
        name = re.escape("\\" + inst + " ") if re.search(r"[^\w]", inst) else re.escape(inst) + r"\b"
        match = re.search(r"\s" + name + r"\s*\((.*?)\);", netlist, re.S)
        if not match:
            sys.exit(f"{netlist_in}: no instance {inst}")
        ports, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", match.group(1))
        if not count:
            ports = (ports + ",\n    " if ports.strip() else "") + f".{pin}({net})"
        netlist = netlist[:match.start(1)] + ports + netlist[match.end(1):]
    first_wire = netlist.index(" wire ")
    netlist = netlist[:first_wire] + "".join(f" wire {net};\n" for net in new) + netlist[first_wire:]
    with open(netlist_out, "w") as text:
        text.write(netlist)


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write(header + "\n")
        out.writelines(",".join(row) + "\n" for row in rows)


def read_rows(path):
    with open(path) as table:
        return [row for row in csv.reader(line for line in table if not line.startswith("#"))]


def example_change(plan, used, def_file, pins):
    """Rows of a made-up change in the first spare group that the release's table leaves alone.
    It taps the D and output nets of the first other flop in the DEF with plain net names, clocks
    a spare flop from that flop's clock and moves the flop's D pin onto the change's last net."""
    taken = {inst for _, inst, _, _ in used}
    groups = {}
    for row in plan:
        groups.setdefault(row["group"], []).append(row["instance"])
    group = next((name for name, members in groups.items() if not taken & set(members)), None)
    if not group:
        sys.exit("spares-used test: FAIL, every spare group is used already")
    spare = {kind: f"spare_{group}_{kind}" for kind in ("inv_0", "inv_1", "nand2_0", "nand2_1", "nor2_0", "dff_0")}
    missing = [name for name in spare.values() if name not in {row["instance"] for row in plan}]
    if missing:
        sys.exit(f"spares-used test: FAIL, the plan has no {' '.join(missing)}")

    # A flop outside the spares and the release's table
    _, components, nets = spares.read_def(def_file)
    by_pin = spares.connectivity(nets)
    for name, component in components.items():
        cell_pins = pins.get(component["cell"], {})
        outputs = [pin for pin, direction in cell_pins.items() if direction == "OUTPUT"]
        if name.startswith("spare_") or name in taken or cell_pins.get("D") != "INPUT" or \
                cell_pins.get("CLK") != "INPUT" or len(outputs) != 1:
            continue
        data, clock, output = (by_pin.get((name, pin)) for pin in ("D", "CLK", outputs[0]))
        if all(net and re.fullmatch(r"[A-Za-z_]\w*", net) for net in (data, clock, output)):
            break
    else:
        sys.exit(f"spares-used test: FAIL, {def_file} has no flop to tap")

    rows = [
        [spare["inv_0"], "A", data], [spare["inv_0"], "Y", "example_data_n"],
        [spare["nand2_0"], "A", "example_data_n"], [spare["nand2_0"], "B", output],
        [spare["nand2_0"], "Y", "example_next_n"],
        [spare["inv_1"], "A", "example_next_n"], [spare["inv_1"], "Y", "example_next"],
        [spare["dff_0"], "D", "example_next"], [spare["dff_0"], "CLK", clock], [spare["dff_0"], "QN", "example_held_n"],
        [spare["nand2_1"], "A", "example_held_n"], [spare["nand2_1"], "B", data], [spare["nand2_1"], "Y", "example_out"],
        [name, "D", "example_out"],
    ]
    return spare, data, output, [["example"] + row for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="folder of a routed top's 6_final.def and 6_final.v")
    parser.add_argument("--plan", default="flow/howse_eq/spares.csv")
    parser.add_argument("--used", default="flow/howse_eq/spares_used.csv", help="the release's table for that top")
    parser.add_argument("--out", default="build/spares-used")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def out(name):
        return os.path.join(args.out, name)

    base = (os.path.join(args.base, "6_final.def"), os.path.join(args.base, "6_final.v"))
    for path in base:
        if not os.path.isfile(path):
            sys.exit(f"spares-used test: FAIL, no {path}")
    release = read_rows(args.used)
    if not release or release[0] != ["change", "instance", "pin", "net"]:
        sys.exit(f"spares-used test: FAIL, {args.used} has no header")
    header, release = ",".join(release[0]), release[1:]
    plan = spares.read_plan(args.plan)
    pins = spares.read_pins(spares.CELL_LEF)
    spare, data, output, rows = example_change(plan, release, base[0], pins)
    moves = {(inst, pin): net for _, inst, pin, net in rows}
    released = len({inst for _, inst, _, _ in release if inst.startswith("spare_")})
    flops = sum(row["cell"].startswith("DFF") for row in plan) - sum(pin == "CLK" and inst.startswith("spare_")
                                                                  for _, inst, pin, _ in release)
    print(f"spares-used test: change 'example' of {len(rows)} pins on {' '.join(spare.values())}, "
          f"tapping {data} and {output}")

    # Inputs
    good = (out("example.def"), out("example.v"))
    move_pins(moves, *base, *good)
    stray = (out("stray.def"), out("stray.v"))
    move_pins({**moves, (spare["nor2_0"], "A"): "example_held_n"}, *base, *stray)
    tables = {
        "change": release + rows,
        "short": release + [row for row in rows if row[1] != spare["inv_1"]],
        "wrong_net": release + [row[:3] + [output] if row[1:3] == [spare["inv_0"], "A"] else row for row in rows],
        "short_line": release + rows[:3] + [rows[3][:3]] + rows[4:],
        "unknown_pin": release + rows + [["example", spare["inv_0"], "B", "example_next"]],
        "unknown_instance": release + rows + [["example", "spare_t99_inv_0", "A", "example_next"]],
        "twice": release + rows + [rows[0]],
    }
    for name, table in tables.items():
        write_table(out(f"{name}.csv"), header, table)
    write_table(out("header.csv"), "change,instance,pin", [row[:3] for row in release + rows])
    open(out("no_header.csv"), "w").close()
    table = out("change.csv")
    used_name = os.path.basename(args.used)

    # Case, inputs, table, outcome and a line the output must hold
    cases = [
        ("a", "the top with the release's table", base, args.used, 0,
         f"{released} used as {used_name} lists ({len(release)} pins), {flops} flops with the clock tied"),
        ("b", "the top with the example change listed", base, table, 1, f"{spare['dff_0']} is still as planned"),
        ("c", "text-edited change with its table", good, table, 0,
         f"{released + 5} used as change.csv lists ({len(release) + len(rows)} pins)"),
        ("d", f"text-edited change, the rows of {spare['inv_1']} left out", good, out("short.csv"), 1,
         f"output {spare['inv_1']}/Y drives example_next"),
        ("e", "text-edited change, an unlisted spare input moved", stray, table, 1,
         f"input {spare['nor2_0']}/A is on example_held_n"),
        ("f", "text-edited change, a listed pin on another net", good, out("wrong_net.csv"), 1,
         f"{spare['inv_0']}/A is on {data}, but example lists {output}"),
        ("g", "table with a wrong header", good, out("header.csv"), 1, "cannot read"),
        ("h", "table with a short line", good, out("short_line.csv"), 1, "cannot read"),
        ("i", "table with an unknown pin", good, out("unknown_pin.csv"), 1, "cannot read"),
        ("j", "table with an unknown instance", good, out("unknown_instance.csv"), 1, "cannot read"),
        ("k", "table with a pin twice", good, out("twice.csv"), 1, "cannot read"),
        ("l", "empty file without a header", base, out("no_header.csv"), 1, "cannot read"),
    ]
    wrong = 0
    for case, title, (def_file, netlist), used, expected, line in cases:
        command = [sys.executable, CHECK, "--plan", args.plan, "--def", def_file, "--netlist", netlist, "--used", used]
        command += ["--list", out("c_spares.csv")] if case == "c" else []
        run = subprocess.run(command, capture_output=True, text=True)
        output_text = run.stdout + run.stderr
        with open(out(f"{case}.log"), "w") as log:
            log.write(" ".join(command) + "\n" + output_text)
        ok = run.returncode == expected and line in output_text
        if case == "c" and ok:
            with open(out("c_spares.csv")) as listing:
                ok = sum(row["change"] == "example" for row in csv.DictReader(listing)) == 5
        wrong += not ok
        print(f"case {case}, {title}: {'PASS' if run.returncode == 0 else 'FAIL'}, "
              f"{'as expected' if ok else 'NOT AS EXPECTED'}")
        shown = output_text.splitlines()
        for text in shown[:3] + (["  ..."] if len(shown) > 4 else []) + shown[3:][-1:]:
            print("    " + text)
    print(f"spares-used test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
