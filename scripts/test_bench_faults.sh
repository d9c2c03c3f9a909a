#!/bin/sh
# The bench and its clock gate checks refuse copies of the RTL with a planted fault
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/bench
work=build/bench/faults
failures=0
rm -rf "$work"
mkdir -p "$work"

# Read a variable of the tool settings
tool_setting() {
    printf 'print:\n\t@echo $(%s)\n' "$1" | make -s --no-print-directory -f tools/tools.mk -f - print
}

compiled=${SIMULATION_COMPILED:-$(tool_setting SIMULATION_COMPILED)}
if [ -z "$compiled" ]; then
    echo "test: FAIL, SIMULATION_COMPILED is not set in tools/tools.mk"
    exit 1
fi

# Build the bench on a copy of rtl/ with the patches applied, run one test, and expect it to fail with a message
expect_failure() {
    name=$1
    run=$2
    reason=$3
    shift 3
    folder=$work/$name
    log=$folder/$run.log
    echo "test: $name, test=$run"
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    for patch in "$@"; do
        if ! patch -s -d "$folder" -p1 < "$patch" > "$folder/patch.log" 2>&1; then
            cat "$folder/patch.log"
            echo "test: $name: $patch does not apply: FAILED"
            failures=$((failures + 1))
            return
        fi
    done
    sed "s#^-y rtl\$#-y $folder/rtl#" tb/kowmung_feq_tb.f > "$folder/kowmung_feq_tb.f"
    printf '%s\n' "-f $folder/kowmung_feq_tb.f" tb/clock_gate_check.sv > "$folder/clock_gate_check.f"
    if ! $compiled "$folder/clock_gate_check.f" clock_gate_check "$folder/compiled" > "$folder/build.log" 2>&1; then
        tail -5 "$folder/build.log"
        echo "test: $name: the bench did not build: FAILED"
        failures=$((failures + 1))
        return
    fi
    timeout 600 "$folder/compiled/clock_gate_check" "+test=$run" +period_ns=10 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log" \
        && grep -q '^BENCH PASS$' "$log"; then
        echo "test: $name: the bench passed the bad copy: FAILED"
        failures=$((failures + 1))
    elif ! grep -q "$reason" "$log"; then
        grep -m 3 -E 'BENCH FAIL|^ERROR' "$log"
        echo "test: $name: the bench failed without saying '$reason': FAILED"
        failures=$((failures + 1))
    else
        grep -m 2 "$reason" "$log"
        echo "test: $name: refused as expected"
    fi
}

# Main reset during an AHB transfer
expect_failure ahb_reset_unseen reset_read "OKAY settled .* after the reset asserted" \
    $cases/ahb_reset_unseen.patch
expect_failure hub_read_data_reset reset_read "response 0, 00000000, held" \
    $cases/hub_read_data_reset.patch

# Clock gates
expect_failure store_gate_open workload "clock gate u_band[0-3].u_store_gate.u_cell clocked" \
    $cases/store_gate_open.patch
expect_failure store_gate_pending workload "clock gate u_band[0-3].u_store_gate.u_cell clocked" \
    $cases/store_gate_pending.patch
expect_failure store_gate_quiesce reset_main "u_store_gate.u_cell clocked at the edge of cycle [0-9]* [0-9]* cycles into a main reset" \
    $cases/store_gate_quiesce.patch
expect_failure east_station_open workload "clock gate u_merge.gen_station.[0-3].*clocked .*with no equalized beat" \
    $cases/east_station_open.patch

# Report step
expect_failure step_write_draining report_step "REPORTSTEP written with .* while the report drains: reads" \
    $cases/step_write_draining.patch

# Ignored arm writes
expect_failure hub_without_armlost armlost "TOPSTATUS after a REPORT write of 00000001 while armed at 008: read 00000000, expected 00000002" \
    $cases/hub_without_armlost.patch

# Test-mode reset bypass
expect_failure reset_bypass_inverted reset_bypass "no equalized beat" \
    $cases/reset_bypass_inverted.patch

if [ $failures -ne 0 ]; then
    echo "test-bench-faults: $failures FAILED"
    exit 1
fi
echo "test-bench-faults: every bad copy was refused"
