#!/usr/bin/env python3
"""Deliberate test bug: plants one fault in the ERR_NEW logic of apb_regs for the sign-off fault check."""
import sys

FAULTS = {
    "clear_beats_copy": (
        "sums_new <= sums_copied | (sums_new & ~(write & (word == STATUS) & apb_pwdata[3]));",
        "sums_new <= (sums_copied | sums_new) & ~(write & (word == STATUS) & apb_pwdata[3]);",
    ),
    "no_reset": (
        "      sums_new <= 1'b0;\n",
        "",
    ),
    "read_as_zero": (
        "STATUS: read_value = {28'd0, sums_new, busy_status, order_error, init_status};",
        "STATUS: read_value = {28'd0, 1'b0, busy_status, order_error, init_status};",
    ),
}

path = "rtl/apb_regs.sv"
old, new = FAULTS[sys.argv[1]]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"fault {sys.argv[1]}: the line to change is not in {path} exactly once")
open(path, "w").write(text.replace(old, new))
print(f"fault {sys.argv[1]} planted in {path}")
