#!/usr/bin/env python3
"""Cases of the spare check with a table of used spares, on release 1.1's routed top and text-edited copies."""

import argparse
import csv
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_spares.py")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="folder of release 1.1's 6_final.def and 6_final.v")
    parser.add_argument("--plan", default="flow/howse_eq/spares.csv")
    parser.add_argument("--used", default="flow/howse_eq/spares_used.csv")
    parser.add_argument("--out", default="build/spares-used")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def out(name):
        return os.path.join(args.out, name)

    with open(args.used) as table:
        rows = [row for row in csv.reader(line for line in table if not line.startswith("#"))]
    header, rows = ",".join(rows[0]), rows[1:]
    moves = {(inst, pin): net for _, inst, pin, net in rows}
    base = (os.path.join(args.base, "6_final.def"), os.path.join(args.base, "6_final.v"))
    for path in base:
        if not os.path.isfile(path):
            sys.exit(f"spares-used test: FAIL, no {path}")

    # Inputs
    good = (out("eco.def"), out("eco.v"))
    move_pins(moves, *base, *good)
    stray = (out("stray.def"), out("stray.v"))
    move_pins({**moves, ("spare_t21_nor2_0", "A"): "eco_err_new"}, *base, *stray)
    tables = {
        "short": [row for row in rows if row[1] != "spare_t13_inv_0"],
        "wrong_net": [row[:3] + ["_07683_"] if row[1:3] == ["spare_t21_inv_0", "A"] else row for row in rows],
        "short_line": rows[:3] + [rows[3][:3]] + rows[4:],
        "unknown_pin": rows + [["err_new", "spare_t21_inv_0", "B", "eco_err_new"]],
        "unknown_instance": rows + [["err_new", "spare_t99_inv_0", "A", "eco_err_new"]],
        "twice": rows + [rows[0]],
    }
    for name, table in tables.items():
        write_table(out(f"{name}.csv"), header, table)
    write_table(out("header.csv"), "change,instance,pin", [row[:3] for row in rows])

    # Case, inputs, table, outcome and a line the output must hold
    cases = [
        ("a", "1.1 with the table", base, args.used, 1, "spare_t21_dff_0 is still as planned"),
        ("b", "1.1 without a table", base, None, 0, "60 flops with the clock tied"),
        ("c", "text-edited ECO with the table", good, args.used, 0, "11 used as spares_used.csv lists (34 pins)"),
        ("d", "text-edited ECO, the rows of spare_t13_inv_0 left out", good, out("short.csv"), 1,
         "output spare_t13_inv_0/Y drives eco_prdata3_base_n"),
        ("e", "text-edited ECO, an unlisted spare input moved", stray, args.used, 1,
         "input spare_t21_nor2_0/A is on eco_err_new"),
        ("f", "text-edited ECO, a listed pin on another net", good, out("wrong_net.csv"), 1,
         "spare_t21_inv_0/A is on _07682_, but err_new lists _07683_"),
        ("g", "table with a wrong header", good, out("header.csv"), 1, "cannot read"),
        ("h", "table with a short line", good, out("short_line.csv"), 1, "cannot read"),
        ("i", "table with an unknown pin", good, out("unknown_pin.csv"), 1, "cannot read"),
        ("j", "table with an unknown instance", good, out("unknown_instance.csv"), 1, "cannot read"),
        ("k", "table with a pin twice", good, out("twice.csv"), 1, "cannot read"),
    ]
    wrong = 0
    for case, title, (def_file, netlist), table, expected, line in cases:
        command = [sys.executable, CHECK, "--plan", args.plan, "--def", def_file, "--netlist", netlist]
        command += ["--used", table] if table else []
        command += ["--list", out("c_spares.csv")] if case == "c" else []
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        with open(out(f"{case}.log"), "w") as log:
            log.write(" ".join(command) + "\n" + output)
        ok = run.returncode == expected and line in output
        if case == "c" and ok:
            with open(out("c_spares.csv")) as listing:
                ok = sum(row["change"] == "err_new" for row in csv.DictReader(listing)) == 11
        wrong += not ok
        print(f"case {case}, {title}: {'PASS' if run.returncode == 0 else 'FAIL'}, "
              f"{'as expected' if ok else 'NOT AS EXPECTED'}")
        shown = output.splitlines()
        for text in shown[:3] + (["  ..."] if len(shown) > 4 else []) + shown[3:][-1:]:
            print("    " + text)
    print(f"spares-used test: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
