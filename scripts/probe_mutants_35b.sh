#!/bin/sh
# Run the 35b bench with its clock-gate check on copies of the RTL, one for each sign-off mutant that survived
# (tests/cases/35b/mutants), and say for each whether any run refuses it. A mutant that no run refuses is reported,
# not failed: its reading stands in the mutant record. The probe fails where a copy can't be made, built or run.
set -u
cd "$(dirname "$0")/.."

cases=${PROBE_CASES:-tests/cases/35b/mutants}
work=${PROBE_OUT:-build/bench_35b/mutants}
runs="workload loadings edges reset_main+reset_bypass reset_read reset_ahb reset_both collide protocol stalls memories report_step+armlost"
rm -rf "$work"
mkdir -p "$work"

compiled=$(printf 'print:\n\t@echo $(SIMULATION_COMPILED)\n' | make -s --no-print-directory -f tools/tools.mk -f - print)
if [ -z "$compiled" ]; then
    echo "probe: FAIL, SIMULATION_COMPILED is not set in tools/tools.mk"
    exit 1
fi

broken=0
probed=0
for patch in "$cases"/*.patch; do
    [ -f "$patch" ] || { echo "probe: FAIL, no mutant in $cases"; exit 1; }
    name=$(basename "$patch" .patch)
    folder=$work/$name
    mkdir -p "$folder"
    cp -r rtl "$folder/rtl"
    if ! patch -s -d "$folder" -p1 < "$patch" > "$folder/patch.log" 2>&1; then
        cat "$folder/patch.log"; echo "probe: $name does not apply: FAILED"; broken=$((broken + 1)); continue
    fi
    sed -e "s#^-y rtl/35b\$#-y $folder/rtl/35b#" -e "s#^-y rtl\$#-y $folder/rtl#" tb/kowmung_feq_35b_tb.f > "$folder/bench.f"
    printf '%s\n' "-f $folder/bench.f" tb/clock_gate_check_35b.sv > "$folder/check.f"
    if ! $compiled "$folder/check.f" clock_gate_check_35b "$folder/compiled" > "$folder/build.log" 2>&1; then
        tail -5 "$folder/build.log"; echo "probe: $name: the bench did not build: FAILED"; broken=$((broken + 1)); continue
    fi
    refused=""
    message=""
    for run in $runs; do
        log=$folder/$run.log
        timeout 900 "$folder/compiled/clock_gate_check_35b" "+test=$run" +period_ns=10 > "$log" 2>&1
        status=$?
        if [ $status -eq 124 ]; then
            echo "probe: $name test=$run timed out: FAILED"; broken=$((broken + 1)); continue
        fi
        if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed|^ERROR' "$log"; then
            refused="$refused $run"
            first=$(grep -m 1 -E 'BENCH FAIL|^ERROR|%Error|%Fatal|Assertion failed' "$log")
            [ -n "$first" ] || { echo "probe: $name test=$run failed with no message: FAILED"; broken=$((broken + 1)); }
            [ -n "$message" ] || message=$first
        fi
    done
    probed=$((probed + 1))
    if [ -n "$refused" ]; then
        echo "probe: $name refused by test=${refused# }"
        echo "probe: $name first message: $message"
    else
        echo "probe: $name passes every run"
    fi
done
if [ $broken -ne 0 ]; then
    echo "probe: $broken copies or runs could not be judged: FAILED"
    exit 1
fi
echo "probe: $probed mutants probed"
