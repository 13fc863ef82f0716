#!/bin/bash
set -uo pipefail

unit=$1
work=$(realpath "$2")
variant=$(basename "$work")
here=$(dirname "$(realpath "$0")")

cp "$here/$unit.sby" "$here/${unit}_props.sv" "$here/slgcp_model.v" "$work/"
cd "$work"

run() {
  local status=0
  timeout "${PROOF_TIMEOUT:-300}" sby -f "$unit.sby" "$1" > "$1.log" 2>&1 || status=$?
  grep -E 'summary: (engine_|successful|counterexample|  failed|cover trace|  reached)|DONE' "$1.log" | sed 's/^SBY *[0-9:]* //'
  return $status
}

# CLAIM
# sby ends with DONE (PASS, rc=0) on a proof and DONE (FAIL, rc=2) on a failed assertion. A failure
# counts only with a trace from reset, so an induction step that fails alone stays undecided.
status=0
run prove || status=$?
if [ $status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' prove.log \
    && grep -qE 'summary: counterexample trace( \[basecase\])?: ' prove.log; then
  echo "fails: $unit, $variant: $(grep -m1 -oE 'failed assertion .*' prove.log)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' prove.log; then
  echo "undecided: $unit, $variant, sby exit $status (see $work/prove.log)"
  exit 2
fi

# The claim's condition must be reached from reset, or the proof says nothing.
status=0
run reach || status=$?
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' reach.log || ! grep -q 'reached cover statement' reach.log; then
  echo "undecided: $unit, $variant, the claim's condition was not reached (see $work/reach.log)"
  exit 2
fi
echo "holds: $unit, $variant, condition reached at step $(grep -m1 -oE 'reached cover statement .* step [0-9]+' reach.log | grep -oE '[0-9]+$')"
exit 0
