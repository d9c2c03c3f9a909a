#!/bin/sh
# Idle power over active power on the final netlists
set -u

out_dir=${OUT_DIR:-${OWN_OUT:-build/own}/power}
figures=${FIGURES:-${OWN_OUT:-build/own}/latency/figures.txt}
limit_percent=${IDLE_LIMIT:-15}
mkdir -p "$out_dir"

if [ -z "${PLACE_ROUTE:-}" ]; then
    echo "idle power: FAIL, no power tool given (PLACE_ROUTE)"
    exit 1
fi
if [ ! -f "$figures" ]; then
    echo "idle power: FAIL, no window figures in $figures (run the latency check first)"
    exit 1
fi

# Read the windows that the bench printed for the workload
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$figures"
}
idle_from=$(figure idle_from_ns)
idle_to=$(figure idle_to_ns)
active_from=$(figure active_from_ns)
active_to=$(figure active_to_ns)
for value in "$idle_from" "$idle_to" "$active_from" "$active_to"; do
    case $value in
        ''|*[!0-9]*) echo "idle power: FAIL, window figures missing or unreadable in $figures"; exit 1 ;;
    esac
done
if [ "$idle_from" -ge "$idle_to" ] || [ "$active_from" -ge "$active_to" ]; then
    echo "idle power: FAIL, empty window in $figures"
    exit 1
fi
echo "idle power: idle window $idle_from to $idle_to ns, active window $active_from to $active_to ns"

# Dump both windows in a second run, which must place them where the first did
first=$(awk -v a="$idle_from" -v b="$active_from" 'BEGIN { print (a < b) ? a : b }')
last=$(awk -v a="$idle_to" -v b="$active_to" 'BEGIN { print (a > b) ? a : b }')
dump=$out_dir/workload.vcd
sh scripts/workload_sim.sh "$out_dir" +dump_file="$dump" +dump_from_ns="$first" +dump_to_ns="$last" > "$out_dir/run.log"
status=$?
cat "$out_dir/run.log"
if [ $status -ne 0 ] || ! tail -5 "$out_dir/workload.log" | grep -q "^BENCH PASS"; then
    echo "idle power: FAIL, the dumping run did not pass (exit $status)"
    exit 1
fi
if ! grep "^FIGURE" "$out_dir/workload.log" | cmp -s - "$figures"; then
    echo "idle power: FAIL, the dumping run moved the windows"
    exit 1
fi

# Take each window's activity at the cell pins from the dump
python3 scripts/window_activity.py "$dump" "$BAND_DIR/layout/final.v" "$TOP_DIR/layout/final.v" "$out_dir" \
    "idle:$idle_from:$idle_to" "active:$active_from:$active_to" || { echo "idle power: FAIL, no activity"; exit 1; }
if [ "${KEEP_DUMP:-0}" = 0 ]; then
    rm -f "$dump"
fi

# Set the partition's own exceptions on each of its instances, as flat timing does
exceptions=$out_dir/partitions_func.sdc
if ! python3 scripts/partition_exceptions.py "flow/${BAND_LEVEL:-feq_band}/constraints/func.sdc" "$exceptions" \
    u_band0 u_band1 u_band2 u_band3 > "$out_dir/partitions_func.log" 2>&1; then
    cat "$out_dir/partitions_func.log"
    echo "idle power: FAIL, the partition's exceptions can't be carried flat"
    exit 1
fi
grep " set on " "$out_dir/partitions_func.log"

# Report the power of each window in a session of its own
for window in idle active; do
    echo "idle power: $window window started"
    TOP_LEVEL=${TOP_LEVEL:-kowmung_feq} PARTITION_SDC=$exceptions WINDOW=$window ACTIVITY="$out_dir/$window.saif" timeout 1800 $PLACE_ROUTE scripts/idle_power.tcl > "$out_dir/$window.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -q "^power result: $window " "$out_dir/$window.log"; then
        grep "FAIL\|ERROR\|Error" "$out_dir/$window.log" | head -5
        echo "idle power: FAIL, the $window window could not be reported (exit $status), see $out_dir/$window.log"
        exit 1
    fi
    grep "^power $window\|^power result" "$out_dir/$window.log"
done

# Compare the standard cells of both windows
idle=$(awk '/^power result: idle / { print $5 }' "$out_dir/idle.log")
active=$(awk '/^power result: active / { print $5 }' "$out_dir/active.log")
awk -v idle="$idle" -v active="$active" -v limit="$limit_percent" 'BEGIN {
    if (active <= 0) { print "idle power: FAIL, no active power"; exit 1 }
    ratio = 100 * idle / active
    printf "%-8s %14s\n", "window", "cells (W)"
    printf "%-8s %14.4e\n", "idle", idle
    printf "%-8s %14.4e\n", "active", active
    printf "idle power: %.2f %% of active, limit %s %%\n", ratio, limit
    if (ratio > limit) { print "idle power: FAIL"; exit 1 }
    print "idle power: PASS"
}'
