#!/bin/bash
set -euo pipefail

top=$1
files=$2
log=$3
shift 3

# The plusargs follow the log. Cell and macro models run without their specify blocks, as in
# simulate.sh. The exit status is the simulator's own, and the caller reads the testbench's verdict
# from the log.
# Compilation stays on the run's own thread, because with a build thread of its own a run took
# close to two cores whatever --threads said.
mkdir -p "$(dirname "$log")"
"${SIM:-poppy}" sim -f "$files" --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-1}" --build-threads 0 \
  -nospecify "$@" > "$log" 2>&1
