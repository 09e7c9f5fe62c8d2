#!/usr/bin/env python3
"""Writes the original and the mutated sources of one drawn mutant for an equivalence proof."""

import argparse
import csv
import difflib
import json
import os
import re
import shutil
import sys

# Proof set-ups by level
# The partition is proved inside the conditions that the top guarantees at its
# ports, and a mutant drawn in the top's copy of a partition is proved there too.
LEVELS = {
    "rls_engine": {
        "design": "designs/rls_engine.json",
        "top": "rls_engine_env",
        "extra": ["tests/mutants/rls_engine_env.sv"],
        "replace": {"rtl/sram_64x256.sv": "tests/mutants/sram_64x256_access.sv"},
        "strip": r"u_engine[0-7]\.",
        "clocks": ["clk"],
        "reset": "rst_n=0",
        "reset_cycles": 34,
        "constants": {"scan_en": 0},
    },
}

KIND = r"(?P<kind>inverted|stuck at [01])"
PARAMETER = "MUTANT_HERE"


class Refused(Exception):
    pass


def read_record(args):
    if args.record:
        return args.record.strip(), None
    with open(args.csv, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["number"] == str(args.number):
                return row["change"].strip(), row
    raise Refused(f"mutant {args.number} is not in {args.csv}")


def split_record(record):
    match = re.match(r"^(?P<file>[^:\s]+\.s?v):(?P<line>\d+): (?P<change>.*)$", record)
    if not match:
        raise Refused("the record names no source file and line")
    return match["file"], int(match["line"]), match["change"]


def strip_level(path, level):
    return re.sub(r"^" + level["strip"], "", path) if path else path


def parse_change(change, level):
    """Target text on the line, the bit if one, the kind of change and the scope path."""
    change = re.sub(r" \(Yosys's [^)]*\)$", "", change)
    logic = None
    match = re.match(r"^(?P<body>.*), in the logic of (?P<path>\S+)$", change)
    if match:
        change, logic = match["body"], strip_level(match["path"], level)

    def signal(text):
        name = strip_level(text, level).split(".")[-1]
        part = re.match(r"^(\w+)(?:\[(\d+)\])?$", name)
        if not part:
            raise Refused(f"cannot read the signal name {text}")
        return part[1], (int(part[2]) if part[2] else None), strip_level(text, level)

    match = re.match(r"^(?P<net>\S+) " + KIND + r" at pin (?P<pin>\w+) of (?P<inst>\S+)$", change)
    if match:
        inst = strip_level(match["inst"], level)
        return {"form": "pin", "pin": match["pin"], "kind": match["kind"], "bit": None,
                "scope": inst.rsplit(".", 1)[0] if "." in inst else ""}

    match = re.match(r"^(?:bit (?P<bit>\d+) of )?'(?P<expr>.+)' " + KIND + r"(?: in '(?P<outer>.+)')?$", change)
    if match:
        return {"form": "text", "target": match["expr"], "within": match["outer"], "kind": match["kind"],
                "bit": int(match["bit"]) if match["bit"] else None, "scope": scope_of(logic)}

    match = re.match(r"^(?:bit (?P<bit>\d+) of )?(?P<sig>[\w.\[\]]+) " + KIND + r" in '(?P<outer>.+)'$", change)
    if match:
        name, bit, path = signal(match["sig"])
        if match["bit"]:
            bit = int(match["bit"])
        return {"form": "text", "target": name, "within": match["outer"], "kind": match["kind"],
                "bit": bit, "scope": narrower(scope_of(logic), scope_of(path))}

    match = re.match(r"^(?P<sig>[\w.\[\]]+) " + KIND + r"$", change)
    if match:
        name, bit, path = signal(match["sig"])
        return {"form": "net", "target": name, "kind": match["kind"], "bit": bit, "scope": scope_of(path)}

    raise Refused("this form of change has no automatic edit; list the edit in the edits file")


def scope_of(path):
    return path.rsplit(".", 1)[0] if path and "." in path else ""


def narrower(logic, operand):
    """The operand's own generate block where it lies inside the driven signal's scope."""
    if logic is None:
        return operand
    if operand.startswith(logic + ".") or (logic == "" and operand):
        return operand
    return logic


class Sources:
    def __init__(self, root, files):
        self.root = root
        self.text = {}
        self.module_file = {}
        for name in files:
            with open(os.path.join(root, name)) as handle:
                self.text[name] = handle.read()
            for module in re.findall(r"^\s*module\s+(\w+)", self.text[name], re.M):
                self.module_file[module] = name

    def file_of(self, module):
        if module not in self.module_file:
            raise Refused(f"module {module} is not among the design's files")
        return self.module_file[module]


def generate_guard(text, label, index):
    match = re.search(r"for\s*\(\s*genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*" + re.escape(label) + r"\b", text)
    if match:
        return None if index is None else f"({match[1]} == {index})"
    if re.search(r"begin\s*:\s*" + re.escape(label) + r"\b", text):
        return None
    return False


def instantiation(text, instance):
    match = re.search(r"\b(\w+)\s*(#\s*\((?:[^;]*?)\))?\s+" + re.escape(instance) + r"\s*\(", text, re.S)
    return match


def resolve_scope(sources, top, scope):
    """Instances along the scope from the level's top, and the guards left in the last module."""
    module = top
    guards = []
    steps = []
    for part in [p for p in scope.split(".") if p]:
        parsed = re.match(r"^(\w+)(?:\[(\d+)\])?$", part)
        if not parsed:
            raise Refused(f"cannot read the scope {scope}")
        label, index = parsed[1], parsed[2]
        text = sources.text[sources.file_of(module)]
        guard = generate_guard(text, label, index)
        if guard is not False:
            if guard:
                guards.append(guard)
            continue
        found = instantiation(text, label)
        if not found or index is not None:
            raise Refused(f"{part} is neither a generate block nor an instance in {module}")
        steps.append({"parent": module, "instance": label, "child": found[1], "guards": guards})
        module = found[1]
        guards = []
    return module, steps, guards


def conjunction(terms):
    terms = [t for t in terms if t]
    return " && ".join(terms) if terms else "1'b1"


def add_parameter(text, module):
    header = re.search(r"module\s+" + re.escape(module) + r"\b((?:\s*import\s+[^;]+;)*)\s*(#\s*\()?", text)
    declaration = f"parameter bit {PARAMETER} = 1'b0"
    if header[2]:
        at = header.end(2)
        return text[:at] + declaration + ", " + text[at:]
    at = header.end(1)
    return text[:at] + f"\n#({declaration})" + text[at:]


def pass_parameter(text, instance, value):
    found = instantiation(text, instance)
    setting = f".{PARAMETER}({value})"
    if found[2]:
        at = found.start(2) + found[2].index("(") + 1
        return text[:at] + setting + ", " + text[at:]
    at = found.end(1)
    return text[:at] + f" #({setting})" + text[at:]


def mutated(target, kind, bit):
    if bit is None:
        if kind == "inverted":
            return f"(~({target}))"
        return "1'b1" if kind.endswith("1") else "1'b0"
    mask = f"({{{{($bits({target})-1){{1'b0}}}}, 1'b1}} << {bit})"
    if kind == "inverted":
        return f"(({target}) ^ {mask})"
    if kind.endswith("1"):
        return f"(({target}) | {mask})"
    return f"(({target}) & ~{mask})"


def whole_word(text, word):
    pattern = r"(?<![\w'.$])" + re.escape(word) + r"(?![\w])"
    return [m.start() for m in re.finditer(pattern, text)]


def edit_line(line, target, within, replacement):
    """Replaces the one occurrence of target (inside within, if given) on the line."""
    start, end = 0, len(line)
    if within:
        at = line.find(within)
        if at < 0 or line.find(within, at + 1) >= 0:
            raise Refused(f"'{within}' is not found exactly once on the line")
        start, end = at, at + len(within)
    region = line[start:end]
    places = whole_word(region, target) if re.match(r"^\w+$", target) else \
        [m.start() for m in re.finditer(re.escape(target), region)]
    if len(places) != 1:
        raise Refused(f"'{target}' is found {len(places)} times where one was expected")
    at = start + places[0]
    return line[:at] + replacement + line[at + len(target):]


def pin_edit(lines, line, pin, kind, guard):
    """Replaces the expression connected to .pin in the instance that starts on the line."""
    text = "\n".join(lines[line - 1:])
    found = re.search(r"\." + re.escape(pin) + r"\s*\(", text)
    if not found:
        raise Refused(f"pin {pin} is not connected after line {line}")
    depth, at = 1, found.end()
    while depth:
        if text[at] == "(":
            depth += 1
        elif text[at] == ")":
            depth -= 1
        at += 1
    expression = text[found.end():at - 1].strip()
    replacement = f"(({guard}) ? {mutated(expression, kind, None)} : ({expression}))"
    text = text[:found.end()] + replacement + text[at - 1:]
    return lines[:line - 1] + text.split("\n")


def apply_change(lines, line, change, guard):
    if change["form"] == "pin":
        return pin_edit(lines, line, change["pin"], change["kind"], guard)
    current = lines[line - 1]
    if change["form"] == "net":
        assigned = re.match(r"^(\s*assign\s+" + re.escape(change["target"]) + r"\s*=\s*)(.*);(.*)$", current)
        if not assigned:
            raise Refused("a stuck or inverted net is edited only where it is assigned on its line")
        value = assigned[2]
        lines[line - 1] = f"{assigned[1]}(({guard}) ? {mutated(value, change['kind'], change['bit'])} : ({value}));{assigned[3]}"
        return lines
    target = change["target"]
    replacement = f"(({guard}) ? {mutated(target, change['kind'], change['bit'])} : ({target}))"
    lines[line - 1] = edit_line(current, target, change.get("within"), replacement)
    return lines


def listed_edit(edits_file, source, change):
    if not edits_file or not os.path.exists(edits_file):
        return None
    with open(edits_file) as handle:
        for entry in json.load(handle):
            if entry["file"] == source and entry["change"] == change:
                return entry
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="rls_engine", choices=sorted(LEVELS))
    parser.add_argument("--csv", help="mutants.csv of a draw")
    parser.add_argument("--number", help="the mutant's number in the draw")
    parser.add_argument("--record", help="a record as 'file:line: change', instead of --csv and --number")
    parser.add_argument("--edits", default="tests/mutants/edits.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = LEVELS[args.level]

    try:
        record, row = read_record(args)
        source, line, change = split_record(record)
        with open(level["design"]) as handle:
            design = json.load(handle)
        files = design["files"]
        if source not in files:
            raise Refused(f"{source} is not part of {args.level}")
        if source in level["replace"]:
            raise Refused(f"{source} is replaced by a proof model at this level")

        sources = Sources(".", files)
        top = design["top"]
        listed = listed_edit(args.edits, source, change)
        if listed:
            parsed = {"form": "listed", "scope": strip_level(listed.get("scope", ""), level)}
        else:
            parsed = parse_change(change, level)

        module, steps, guards = resolve_scope(sources, top, parsed["scope"])
        if sources.file_of(module) != source:
            raise Refused(f"the scope {parsed['scope'] or top} ends in {module}, not in {source}")

        # Mutant, with the change in its own instance and everything else as written
        mutant = dict(sources.text)
        leaf_guard = conjunction(([PARAMETER] if steps else []) + guards)
        lines = mutant[source].split("\n")
        if parsed["form"] == "listed":
            for edit in sorted(listed["edits"], key=lambda e: -e["line"]):
                at = edit["line"] - 1
                if lines[at].count(edit["old"]) != 1:
                    raise Refused(f"line {edit['line']} does not hold '{edit['old']}' exactly once")
                lines[at] = lines[at].replace(edit["old"], edit["new"].replace("HERE", f"({leaf_guard})"))
        else:
            lines = apply_change(lines, line, parsed, leaf_guard)
        mutant[source] = "\n".join(lines)

        for step in steps:
            child_file = sources.file_of(step["child"])
            mutant[child_file] = add_parameter(mutant[child_file], step["child"])
            value = conjunction(([PARAMETER] if step["parent"] != top else []) + step["guards"])
            parent_file = sources.file_of(step["parent"])
            mutant[parent_file] = pass_parameter(mutant[parent_file], step["instance"], value)

        if mutant == sources.text:
            raise Refused("the edit left the sources as they were")
    except Refused as reason:
        print(f"mutant refused: {reason}", file=sys.stderr)
        return 2

    # Golden and mutant sources one folder below the proof folder
    out = args.out
    for side, texts in (("golden", sources.text), ("mutant", mutant)):
        folder = os.path.join(out, "in", side)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        listing = []
        for name in files:
            target = os.path.join(folder, os.path.basename(name))
            if name in level["replace"]:
                shutil.copy(level["replace"][name], target)
            else:
                with open(target, "w") as handle:
                    handle.write(texts[name])
            listing.append(os.path.relpath(target, out))
        for name in level["extra"]:
            target = os.path.join(folder, os.path.basename(name))
            shutil.copy(name, target)
            listing.append(os.path.relpath(target, out))
        with open(os.path.join(out, f"{side}.f"), "w") as handle:
            handle.write("\n".join(listing) + "\n")

    with open(os.path.join(out, "mutant.diff"), "w") as handle:
        for name in files:
            if mutant[name] != sources.text[name]:
                handle.writelines(difflib.unified_diff(
                    sources.text[name].splitlines(True), mutant[name].splitlines(True), name, name + " (mutant)"))

    with open(os.path.join(out, "proof.env"), "w") as handle:
        handle.write(f"PROOF_TOP={level['top']}\n")
        handle.write(f"PROOF_CLOCKS='{' '.join(level['clocks'])}'\n")
        handle.write(f"PROOF_RESET={level['reset']}\n")
        handle.write(f"PROOF_RESET_CYCLES={level['reset_cycles']}\n")
        handle.write("PROOF_CONSTANTS='" + " ".join(f"{k}={v}" for k, v in level["constants"].items()) + "'\n")

    with open(os.path.join(out, "record.txt"), "w") as handle:
        handle.write(record + "\n")
        if listed:
            handle.write(f"edit from {args.edits}: {listed.get('reason', '')}\n")
    print(f"{source}:{line}: edit in {module}, sources in {out}/in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
