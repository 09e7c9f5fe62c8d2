#!/usr/bin/env bash
# Proves one netlist of a level equal to another, register by register
# usage: netlist_equivalence.sh GOLDEN.v CANDIDATE.v WORK_DIR VARS_SH TOP
set -o pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$3
vars=$(realpath "$4")
top=$5

# Tools and limits, set by tools.mk
: "${EQUIV_EXE:?}" "${THREADS:=4}" "${PROOF_BUDGET_S:=900}" "${PROOF_CLOCKS:=clk}"

# The checker refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$(realpath "$work")" || exit 5
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
. "$vars" || exit 5
cp "$golden" in/golden.v && cp "$candidate" in/candidate.v || exit 5

{
  echo "input_paths:"
  echo "  - in/golden.v"
  echo "  - in/candidate.v"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(echo $SLOW_LIB_FILES | sed 's/ /, /g')]"
  echo "registers: paired"
  echo "clock: [$(echo $PROOF_CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "budget_wall_s: $PROOF_BUDGET_S"
  echo "threads: $THREADS"
  echo "report_json: report.json"
  echo "trace_vcd: diff.vcd"
} >job.yaml

start=$SECONDS
$EQUIV_EXE --config job.yaml >equiv.log 2>&1
status=$?
case $status in
  0) verdict="EQUIVALENT" ;;
  1) verdict="NOT EQUIVALENT" ;;
  2) verdict="NO ANSWER" ;;
  *) verdict="ERROR exit $status" ;;
esac
grep -o 'Verdict: .*' equiv.log | cut -c1-200
echo "$verdict $((SECONDS - start)) s" | tee result.txt
[ $status -eq 0 ]
