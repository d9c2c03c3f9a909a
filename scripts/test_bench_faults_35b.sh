#!/bin/sh
# The 35b bench and its clock gate checks refuse copies of the RTL with a planted fault
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/35b/bench
shared=tests/cases/bench
work=build/bench_35b/faults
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
    sed -e "s#^-y rtl/35b\$#-y $folder/rtl/35b#" -e "s#^-y rtl\$#-y $folder/rtl#" tb/kowmung_feq_35b_tb.f > "$folder/kowmung_feq_35b_tb.f"
    # Add the model of the 17a error store, which a copy may take
    echo '${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v' >> "$folder/kowmung_feq_35b_tb.f"
    printf '%s\n' "-f $folder/kowmung_feq_35b_tb.f" tb/clock_gate_check_35b.sv > "$folder/clock_gate_check_35b.f"
    if ! $compiled "$folder/clock_gate_check_35b.f" clock_gate_check_35b "$folder/compiled" > "$folder/build.log" 2>&1; then
        tail -5 "$folder/build.log"
        echo "test: $name: the bench did not build: FAILED"
        failures=$((failures + 1))
        return
    fi
    timeout 600 "$folder/compiled/clock_gate_check_35b" "+test=$run" +period_ns=10 > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log" \
        && grep -q '^BENCH PASS$' "$log"; then
        echo "test: $name: the bench passed the bad copy: FAILED"
        failures=$((failures + 1))
    elif ! grep -q "$reason" "$log"; then
        grep -m 3 -E 'BENCH FAIL|^ERROR|%Fatal|%Error' "$log"
        echo "test: $name: the bench failed without saying '$reason': FAILED"
        failures=$((failures + 1))
    else
        grep -m 2 "$reason" "$log"
        echo "test: $name: refused as expected"
    fi
}

# Tap-store read of two cycles
expect_failure tap_capture_first_edge workload "tap capture flops loaded on an edge other than the second after a read" \
    $cases/tap_capture_first_edge.patch

# Memories of 17a
expect_failure store_17a memories "final record: band [0-3] tone [0-9]* record" \
    $cases/store_17a.patch
expect_failure error_store_whole_word memories "error word [0-9]* at step 0 (band 0 tone [0-9]*): [0-9a-f]*, expected" \
    $cases/error_store_whole_word.patch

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
expect_failure store_gate_quiesce reset_main+reset_bypass "u_store_gate.u_cell clocked at the edge of cycle [0-9]* [0-9]* cycles into a main reset" \
    $cases/store_gate_quiesce.patch
expect_failure store_gate_report_reads workload "clock gate u_band[0-3].u_store_gate.u_cell clocked at the edge of cycle [0-9]* with only a report read of its band" \
    $cases/store_gate_report_reads.patch
expect_failure report_gate_open workload "clock gate u_band[0-3].u_report_gate.u_cell clocked at the edge of cycle [0-9]* with no symbol, access, command or report read of its band" \
    $cases/report_gate_open.patch
# The sign-off's mutant that holds the report gate's enable high outside a quiesce survives the locked bench alone
expect_failure report_enable_mutant workload "clock gate u_band[0-3].u_report_gate.u_cell clocked at the edge of cycle [0-9]* with no symbol, access, command or report read of its band" \
    tests/cases/35b/mutants/report_enable.patch
expect_failure report_gate_alone workload "clock gate u_band[0-3].u_report_gate.u_cell did not clock at the edge of cycle [0-9]* with the store gate of its band" \
    $cases/report_gate_alone.patch
expect_failure report_gate_quiesce reset_main+reset_bypass "u_report_gate.u_cell clocked at the edge of cycle [0-9]* [0-9]* cycles into a main reset" \
    $cases/report_gate_quiesce.patch
expect_failure store_gate_late reset_main+reset_bypass "u_store_gate.u_cell clocked at the edge of cycle [0-9]* 3 cycles into a main reset" \
    $cases/store_gate_late.patch
expect_failure record_gate_open workload "clock gate u_band[0-3].u_datapath.u_record_gate.u_cell clocked at the edge of cycle [0-9]* in slot [0-9]* phase [0-9]*" \
    $cases/record_gate_open.patch
expect_failure beat_valid_gated workload "u_schedule.u_beat_valid_flag: the flag held 1 after an edge of its clock, where its pin gave 0" \
    $cases/beat_valid_gated.patch
expect_failure east_station_open workload "clock gate u_merge.gen_station.[0-3].*clocked .*with no equalized beat" \
    $shared/east_station_open.patch

# Report step and ignored arm writes
expect_failure step_write_draining report_step+armlost "REPORTSTEP written with .* while the report drains: reads" \
    $cases/step_write_draining.patch
expect_failure hub_without_armlost report_step+armlost "TOPSTATUS after a REPORT write of 00000001 while armed at 008: read 00000000, expected 00000002" \
    $cases/hub_without_armlost.patch

# Test-mode reset bypass
expect_failure reset_bypass_inverted reset_main+reset_bypass "no equalized beat" \
    $shared/reset_bypass_inverted.patch

if [ $failures -ne 0 ]; then
    echo "test-bench-faults-35b: $failures FAILED"
    exit 1
fi
echo "test-bench-faults-35b: every bad copy was refused"
