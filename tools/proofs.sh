#!/bin/bash
set -uo pipefail

golden=$(realpath "$1")
candidate=$(realpath "$2")
work=$candidate/equivalence
rm -rf "$work"
mkdir -p "$work/in"
libs=$(for file in $LIBS; do realpath "$file"; done)
lib_flags=$(printf -- '--lib %s ' $libs)
common=$(realpath -e $COMMON_FILES) || { echo "undecided: missing $COMMON_FILES"; exit 2; }

# REFERENCES AND NETLIST
# Both RTL versions are read as references. The candidate is also synthesized, because the checker
# takes a netlist as its second design.
for side in golden candidate; do
  files=$(cd "${!side}" && realpath -e $FILES) || { echo "undecided: the $side lacks a file of $FILES"; exit 2; }
  gatesyn ref --top "$TOP" $lib_flags --ignore-assertions --findings "$work/in/$side.findings" \
    -o "$work/in/$side.v" $files $common > "$work/${side}_ref.log" 2>&1 \
    || { tail -20 "$work/${side}_ref.log"; echo "undecided: no reference of the $side"; exit 2; }
done
files=$(cd "$candidate" && realpath -e $FILES)
gatesyn --top "$TOP" $lib_flags --same-polarity --threads "${THREADS:-4}" -o "$work/in/candidate_net.v" $files $common \
  > "$work/candidate_synth.log" 2>&1 \
  || { tail -20 "$work/candidate_synth.log"; echo "undecided: the candidate did not synthesize"; exit 2; }

# Both designs start with rst_n low for one clk tick, and their registers need not pair one to one.
check() {
  cat > "$work/$1.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - 'in/candidate_net.v'
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: reset
reset: {rst_n: 0}
reset_cycles: 1
coarse_cells: true
clock: ['clk']
threads: ${THREADS:-4}
budget_wall_s: ${PROOF_BUDGET:-300}
report_json: '$1.json'
log_file: '$1_check.log'
JOB
  local status=0
  (cd "$work" && eqcheck --config "$1.yaml") > "$work/$1.log" 2>&1 || status=$?
  grep -m1 'Verdict:' "$work/$1.log" | sed 's/^.*\] //'
  return $status
}

# The candidate's netlist against its own RTL, so that the claim below speaks of the RTL
status=0
check netlist candidate || status=$?
if [ $status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT (exit 0)' "$work/netlist.log"; then
  echo "undecided: the candidate's netlist is not proved equal to its RTL (see $work/netlist.log)"
  exit 2
fi

# CLAIM
status=0
check claim golden || status=$?
if [ $status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' "$work/claim.log"; then
  echo "holds: $TOP, $(basename "$candidate") equals the golden from reset"
  exit 0
fi
if [ $status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' "$work/claim.log"; then
  echo "fails: $TOP, $(basename "$candidate") differs from the golden: $(grep -m1 -o 'Found difference for PO: .*' "$work/claim.log")"
  exit 1
fi
echo "undecided: $TOP, exit $status (see $work/claim.log)"
exit 2
