#!/bin/sh
# Simulation of a file list
#
# Usage: tools/simulate.sh LIST TOP [--random-start SEED] [PLUSARGS...]
# Runs the simulator, four-state, on the files of LIST with TOP as the root.
# With --random-start, every variable of the design starts at a random value
# drawn from SEED instead of unknown; RANDOM_START_MODULE names the design's
# top module (kowmung_feq unless set).
set -eu

list=$1
top=$2
shift 2

random=""
if [ "${1:-}" = "--random-start" ]; then
    random="--two-state=random:$2 --two-state-module ${RANDOM_START_MODULE:-kowmung_feq}"
    shift 2
fi

exec poppy sim $random -f "$list" --top "$top" "$@"
