#!/usr/bin/env python3
"""Deliberate test bug: writes a copy of engine_sequencer with one fault in its three-unit program."""
import argparse
import sys

# Unit 1's first y terms issued at every age but 3 to 6
FAULTS = {
    "unit1_y_window": (
        "if ((age >= 3) && (age < 7)) begin\n            op = y_op(ctx, 4'd1,",
        "if (!((age >= 3) && (age < 7))) begin\n            op = y_op(ctx, 4'd1,",
    ),
}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=sorted(FAULTS))
parser.add_argument("--out", required=True)
args = parser.parse_args()

path = "rtl/engine_sequencer.sv"
old, new = FAULTS[args.fault]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"fault {args.fault}: the lines to change are not in {path} exactly once")
open(args.out, "w").write(text.replace(old, new))
print(f"fault {args.fault} planted in a copy of {path}: {args.out}")
