#!/usr/bin/env bash
# Installed tools that the checks call
# A missing tool fails here because none of them can be fetched.
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        missing=1
    fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
    echo "missing flow platform: asap7"
    missing=1
fi
exit $missing
