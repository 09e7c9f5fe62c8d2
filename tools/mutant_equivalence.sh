#!/usr/bin/env bash
# Proves a mutant written by scripts/mutant_proof.py equal to the RTL, both from the level's reset
# usage: mutant_equivalence.sh PROOF_DIR VARS_SH
set -o pipefail
proof_dir=$1
vars=$(realpath "$2")
tools=$(dirname "$(realpath "$0")")

# Tools and limits, set by tools.mk
: "${SYNTH_EXE:?}" "${EQUIV_EXE:?}" "${THREADS:=4}" "${PROOF_BUDGET_S:=900}"

# The checker refuses paths through links, so everything runs in the real folder
cd "$(realpath "$proof_dir")" || exit 5
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
. "$vars" || exit 5
set -a; . ./proof.env || exit 5; set +a
rm -rf in/stages in/*.v in/*.findings in/*.boxes ./*.log ./*.yaml report*.json diff*.vcd result.txt

fail() { echo "mutant proof: $1"; echo "ERROR $1" >result.txt; exit 5; }

# References of both designs and the mutant's netlist
for side in golden mutant; do
  $SYNTH_EXE ref --top "$PROOF_TOP" $(printf -- '--lib %s ' $SLOW_LIB_FILES) \
    --findings in/$side.findings -o in/$side.v $(cat $side.f) >ref_$side.log 2>&1 || fail "reference of the $side failed, see ref_$side.log"
done

NUM_CORES=$THREADS PROOF_FILES="$(cat mutant.f | tr '\n' ' ')" PROOF_STAGES=in/stages PROOF_NETLIST=in/mutant_net.v \
  $SYNTH_EXE "$tools/mutant_synth.tcl" >synth.log 2>&1 || fail "synthesis of the mutant failed, see synth.log"

# One job a comparison, the mutant's netlist against its own RTL and then against the original
write_job() {
  local golden=$1 job=$2
  local golden_x=free
  grep -qE '^(x|undriven|full_case|parallel_case) ' in/${golden}.findings && golden_x=dont_care
  {
    echo "input_paths:"
    echo "  - ['in/${golden}.v', 'in/${golden}.v.boxes']"
    echo "  - ['in/mutant_net.v', 'in/${golden}.v.boxes']"
    echo "verilog_design1_top: $PROOF_TOP"
    echo "verilog_design2_top: $PROOF_TOP"
    echo "liberty_files: [$(echo $SLOW_LIB_FILES | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(echo $PROOF_CLOCKS | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "reset: {$(echo $PROOF_RESET | sed 's/=/: /')}"
    echo "reset_cycles: $PROOF_RESET_CYCLES"
    [ -n "$PROOF_CONSTANTS" ] && echo "constants: {$(echo $PROOF_CONSTANTS | sed 's/=/: /g; s/ \([^ ]*:\)/, \1/g')}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $PROOF_BUDGET_S"
    echo "threads: $THREADS"
    echo "report_json: report_${job}.json"
    echo "trace_vcd: diff_${job}.vcd"
  } >job_${job}.yaml
}

run_job() {
  local job=$1 start=$SECONDS status
  $EQUIV_EXE --config job_${job}.yaml >equiv_${job}.log 2>&1
  status=$?
  echo "$job: exit $status after $((SECONDS - start)) s: $(grep -o 'Verdict: .*' equiv_${job}.log | cut -c1-160)"
  return $status
}

write_job mutant synthesis
write_job golden original

run_job synthesis || { echo "NOT PROVED the mutant's netlist was not proved equal to its own RTL" >result.txt; cat result.txt; exit 1; }
start=$SECONDS
run_job original
status=$?
case $status in
  0) verdict="EQUIVALENT" ;;
  1) verdict="NOT EQUIVALENT" ;;
  2) verdict="NO ANSWER" ;;
  *) verdict="ERROR exit $status" ;;
esac
echo "$verdict $((SECONDS - start)) s" >result.txt
cat result.txt
[ $status -eq 0 ]
