#!/usr/bin/env bash
# The installed tools that the checks call; none can be fetched, so a missing one fails here.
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
