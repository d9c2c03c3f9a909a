#!/bin/sh
# Flat timing across both levels, every mode and corner
set -u

out_dir=${OUT_DIR:-${OWN_OUT:-build/own}/timing}
modes=${MODES:-func shift}
corners=${CORNERS:-slow fast}
limit=${TIME_LIMIT:-900}
top_level=${TOP_LEVEL:-kowmung_feq}
band_level=${BAND_LEVEL:-feq_band}
budget_document=${BUDGETS:-doc/budgets.rst}
partitions="u_band0 u_band1 u_band2 u_band3"
mkdir -p "$out_dir"

if [ -z "${PLACE_ROUTE:-}" ]; then
    echo "flat timing: FAIL, no timing tool given (PLACE_ROUTE)"
    exit 1
fi
echo "flat timing: top from $TOP_DIR, partitions from $BAND_DIR"

# Read the port budgets from their document
budget_table="$out_dir/budget_groups.tsv"
if ! python3 scripts/port_budgets.py "$budget_document" "$budget_table" > "$out_dir/budget_groups.log" 2>&1; then
    cat "$out_dir/budget_groups.log"
    echo "flat timing: FAIL, no port budgets"
    exit 1
fi
grep "groups of" "$out_dir/budget_groups.log"

# Take the partition's own exceptions of each mode from its constraints, or from those given in PARTITION_SDC_DIR
for mode in $modes; do
    exceptions="$out_dir/partitions_$mode.sdc"
    if [ "${PARTITION_EXCEPTIONS:-}" = none ]; then
        echo "# No exceptions of the partition, read by a test that must fail" > "$exceptions"
        echo "flat timing: $mode without the partition's exceptions"
    elif [ -n "${PARTITION_SDC_DIR:-}" ]; then
        if ! cp "$PARTITION_SDC_DIR/${top_level}_${mode}_partitions.sdc" "$exceptions"; then
            echo "flat timing: FAIL, no partition exceptions of $mode in $PARTITION_SDC_DIR"
            exit 1
        fi
        echo "flat timing: $mode with the partition's exceptions of $PARTITION_SDC_DIR"
    elif ! python3 scripts/partition_exceptions.py "flow/$band_level/constraints/$mode.sdc" "$exceptions" $partitions \
        > "$out_dir/partitions_$mode.log" 2>&1; then
        cat "$out_dir/partitions_$mode.log"
        echo "flat timing: FAIL, the partition's exceptions of $mode can't be carried flat"
        exit 1
    else
        grep " set on " "$out_dir/partitions_$mode.log"
    fi
done

# Time each mode and corner in a session of its own
failed=0
summary="$out_dir/summary.txt"
budgets="$out_dir/func-slow/budgets.tsv"
rm -f "$budgets"
printf "%-6s %-6s %10s %10s %10s %10s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" > "$summary"
for mode in $modes; do
    for corner in $corners; do
        log="$out_dir/$mode-$corner.log"
        echo "flat timing: $mode at $corner started"
        MODE=$mode CORNER=$corner OUT_DIR="$out_dir/$mode-$corner" TOP_LEVEL=$top_level \
            PARTITION_SDC="$out_dir/partitions_$mode.sdc" BUDGET_TABLE="$budget_table" timeout "$limit" $PLACE_ROUTE scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        line=$(grep "^flat result: $mode $corner " "$log")
        if [ $status -ne 0 ] || [ -z "$line" ]; then
            grep "FAIL\|ERROR\|Error" "$log" | head -5
            echo "flat timing: $mode at $corner could not be timed (exit $status), see $log"
            failed=1
            continue
        fi
        grep "^flat budget:\|^flat chain:\|no spare flop in use" "$log"
        set -- $line
        printf "%-6s %-6s %10.3f %10.3f %10.3f %10.3f\n" "$3" "$4" "$6" "$7" "$9" "${10}" >> "$summary"
        if awk -v a="$6" -v b="$9" 'BEGIN { exit !(a < 0 || b < 0) }'; then
            echo "flat timing: $mode at $corner has negative slack, see $out_dir/$mode-$corner/*_paths.rpt"
            grep "^flat worst:" "$log"
            failed=1
        fi

        # Judge the hold of the scan paths beside each spare flop in use
        if grep "^flat chain:" "$log" | awk '$NF < 0 { found = 1 } END { exit !found }'; then
            echo "flat timing: FAIL, a scan path beside a spare flop in use has negative hold slack in $mode at $corner"
            failed=1
        fi
    done
done

cat "$summary"

# Set the shares that each side takes of the cycle beside the partition port budgets, and fail on a top share over its budget
judged=0
case " $modes " in
    *" func "*) case " $corners " in *" slow "*) judged=1 ;; esac ;;
esac
if [ $judged -eq 0 ]; then
    echo "flat timing: budgets not judged, since func at slow was not timed"
elif [ ! -f "$budgets" ]; then
    echo "flat timing: FAIL, func at slow wrote no budget table $budgets"
    failed=1
elif ! python3 - "$budgets" <<'EOF'
import csv
import sys

period, uncertainty = 10.0, 0.3
rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
if not rows:
    print(f"flat budget: FAIL, {sys.argv[1]} holds no port group")
    sys.exit(1)

# Take the top's share from the outside of each band's pins, the partition's from the inside
for row in rows:
    arrival = float(row["arrival_ns"])
    left = period - uncertainty - float(row["required_ns"])
    row["top"], row["partition"] = (arrival, left) if row["direction"] == "in" else (left, arrival)

print(f"{'ports':<11} {'budget':>6} {'top uses':>15} {'allowance':>9} {'partition uses':>15} {'setup':>13} {'hold':>13}")
for group in dict.fromkeys(row["group"] for row in rows):
    members = [row for row in rows if row["group"] == group]
    budget = float(members[0]["budget_ns"])
    top = max((row["top"], row["band"]) for row in members)
    partition = max((row["partition"], row["band"]) for row in members)
    setup = min((float(row["setup_slack_ns"]), row["band"]) for row in members)
    hold = min((float(row["hold_slack_ns"]), row["band"]) for row in members)
    print(f"{group:<11} {budget:>6.1f} {top[0]:>6.2f} {top[1]:>8} {period - budget - uncertainty:>9.1f} "
          f"{partition[0]:>6.2f} {partition[1]:>8} {setup[0]:>5.2f} {setup[1]:>7} {hold[0]:>5.2f} {hold[1]:>7}")

over = [row for row in rows if row["top"] > float(row["budget_ns"])]
for row in over:
    print(f"flat budget: FAIL, {row['group']} of {row['band']}: the top uses {row['top']:.2f} ns "
          f"of its {float(row['budget_ns']):.1f} ns budget")
if over:
    print(f"flat budget: {len(over)} of {len(rows)} shares of the top over their budget")
    sys.exit(1)
print(f"flat budget: all {len(rows)} shares of the top within their budgets")
EOF
then
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "flat timing: FAIL"
    exit 1
fi
echo "flat timing: PASS"
