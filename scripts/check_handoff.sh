#!/bin/sh
# Read-back check of the hand-off views
set -u

views=${HANDOFF_DIR:-build/handoff}
work=${OUT_DIR:-build/handoff_check}
limit=${TIME_LIMIT:-600}
tolerance=0.025
corners="slow typ fast"
modes="func shift"
band=${BAND_LEVEL:-feq_band}
top=${TOP_LEVEL:-kowmung_feq}
export BAND_LEVEL=$band TOP_LEVEL=$top
rm -rf "$work"
mkdir -p "$work"

if [ -z "${PLACE_ROUTE:-}" ]; then
    echo "check-handoff: FAIL, no timing tool given (PLACE_ROUTE)"
    exit 1
fi
echo "check-handoff: views from $views"
failed=0

# Find every view of both levels
for level in $band $top; do
    files="$level.gds $level.lef $level.v"
    for corner in $corners; do
        files="$files ${level}_$corner.lib ${level}_$corner.spef"
        for mode in $modes; do
            files="$files ${level}_${mode}_$corner.sdc"
        done
    done
    for file in $files; do
        if [ ! -s "$views/$level/$file" ]; then
            echo "check-handoff: FAIL, no view $views/$level/$file"
            failed=1
        fi
    done
done
if [ $failed -ne 0 ]; then
    echo "check-handoff: FAIL"
    exit 1
fi
echo "check-handoff: every view present"

# Read each layout: one top cell of the abstract's size, and at the top the four partitions with their layout
if ! python3 - "$views" "$band" "$top" <<'EOF'
import re
import sys

import klayout.db

views, band, top = sys.argv[1:4]
failed = False
for level, blocks in ((band, {}), (top, {band: 4})):
    layout = klayout.db.Layout()
    layout.read(f"{views}/{level}/{level}.gds")
    tops = [cell.name for cell in layout.top_cells()]
    size = re.search(r"SIZE (\S+) BY (\S+) ;", open(f"{views}/{level}/{level}.lef").read())
    box = layout.cell(level).dbbox() if level in tops else None
    outline = f"{box.width():.3f} x {box.height():.3f} um" if box else "none"
    if tops != [level] or not size or (box.left, box.bottom) != (0, 0) or \
            abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
        print(f"check-handoff: FAIL, {level}.gds has top cells {tops}, outline {outline}, against the abstract's {size and size.groups()}")
        failed = True
        continue
    for name, count in blocks.items():
        cell = layout.cell(name)
        placed = sum(1 for inst in layout.cell(level).each_inst() if inst.cell.name == name) if cell else 0
        if not cell or cell.is_empty() or placed != count:
            print(f"check-handoff: FAIL, {level}.gds holds {placed} of {count} {name} layouts")
            failed = True
    print(f"check-handoff: {level}.gds read, {outline}")
sys.exit(1 if failed else 0)
EOF
then
    failed=1
fi

# Hold the constraints to the sign-off's helper being absent, to port bounds against the clock pins and to a reason above every exception
for sdc in "$views"/*/*.sdc; do
    if grep -n "^source\|-reference_pin\|at_mean_arrival\|mean_clock_arrival" "$sdc" | head -1 | grep .; then
        echo "check-handoff: FAIL, $sdc still leans on the sign-off's helper"
        failed=1
    fi
    if grep -n "^set_m[axin]*_delay .*-ignore_clock_latency.*get_ports" "$sdc" | head -1 | grep .; then
        echo "check-handoff: FAIL, $sdc bounds a port ignoring clock latency, which a timing model can't carry"
        failed=1
    fi
    unexplained=$(awk '/^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_clock_groups|create_generated_clock)/ && previous !~ /^#/ { print FNR ": " $0 } { previous = $0 }' "$sdc")
    if [ -n "$unexplained" ]; then
        echo "$unexplained" | head -3
        echo "check-handoff: FAIL, $sdc has exceptions without a reason above them"
        failed=1
    fi
done
echo "check-handoff: constraints read alone, bound the ports against the clock pins and give every exception its reason"

# Run one step of the Tcl check in a session of its own
run_step() {
    name=$1
    shift
    log="$work/$name.log"
    if env "$@" HANDOFF_DIR="$views" OUT_DIR="$work" timeout "$limit" $PLACE_ROUTE scripts/check_handoff.tcl > "$log" 2>&1; then
        grep "^check" "$log" | grep -v "passed$"
    else
        grep "^check\|Error\|ERROR" "$log" | tail -5
        echo "check-handoff: $name failed, see $log"
        failed=1
    fi
}

run_step abstract STEP=abstract
for corner in $corners; do
    run_step "liberty-$corner" STEP=liberty CORNER=$corner
    for mode in $modes; do
        run_step "partition-$mode-$corner" STEP=partition CORNER=$corner MODE=$mode
    done
done

# Derive the partition's own exceptions from its written constraints of every corner, which must agree, and hold
# the top's views to carry them on each instance for flat timing
exceptions="$work/exceptions"
mkdir -p "$exceptions"
for mode in $modes; do
    derived="$exceptions/${top}_${mode}_partitions.sdc"
    for corner in $corners; do
        if ! python3 scripts/partition_exceptions.py "$views/$band/${band}_${mode}_$corner.sdc" "$exceptions/$corner.sdc" \
            u_band0 u_band1 u_band2 u_band3 > "$exceptions/${mode}_$corner.log" 2>&1; then
            cat "$exceptions/${mode}_$corner.log"
            echo "check-handoff: FAIL, the partition's exceptions of $mode at $corner can't be carried flat"
            failed=1
            continue
        fi
        if [ -f "$derived" ] && ! tail -n +2 "$exceptions/$corner.sdc" | cmp -s - "$derived"; then
            echo "check-handoff: FAIL, the partition's exceptions of $mode differ between its corners"
            failed=1
        fi
        tail -n +2 "$exceptions/$corner.sdc" > "$derived"
    done
    count=$(grep -c "^set_" "$derived")
    instances=$(grep -c "^current_instance ." "$derived")
    delivered="$views/$top/${top}_${mode}_partitions.sdc"
    if [ "$count" -eq 0 ] && [ ! -e "$delivered" ]; then
        echo "check-handoff: the partition has no exceptions of its own in $mode"
    elif [ ! -s "$delivered" ]; then
        echo "check-handoff: FAIL, the partition has exceptions of its own in $mode, and the top's views have no $delivered"
        failed=1
    elif ! grep -v "^# Exceptions of the partition" "$delivered" | cmp -s - "$derived"; then
        echo "check-handoff: FAIL, $delivered does not hold the exceptions of the partition's written constraints"
        failed=1
    else
        echo "check-handoff: $delivered carries the partition's exceptions of $mode, $count commands on $instances instances"
    fi
done

# Time both levels flat on the written constraints, which also links the netlists and counts the annotated nets
flat="$work/flat"
for level in $band $top; do
    mkdir -p "$flat/$level/layout" "$flat/$level/parasitics"
    ln -sfn "$(cd "$views/$level" && pwd)/$level.v" "$flat/$level/layout/final.v"
    for corner in $corners; do
        ln -sfn "$(cd "$views/$level" && pwd)/${level}_$corner.spef" "$flat/$level/parasitics/$corner.spef"
    done
done
if ! env TOP_DIR="$flat/$top" BAND_DIR="$flat/$band" SDC_DIR="$views/$top" PARTITION_SDC_DIR="$exceptions" PORT_SLACKS=1 \
    MODES="$modes" CORNERS="$corners" OUT_DIR="$work/timing" sh scripts/flat_timing.sh > "$work/flat_timing.log" 2>&1; then
    grep "FAIL\|could not\|negative" "$work/flat_timing.log" | head -5
    echo "check-handoff: flat timing of the views failed, see $work/flat_timing.log"
    failed=1
fi
cat "$work/timing/summary.txt"

# Time the views flat once more on the project's own constraints, whose reset bound ignores clock latency
if ! env TOP_DIR="$flat/$top" BAND_DIR="$flat/$band" PORT_SLACKS=1 \
    MODES="$modes" CORNERS="$corners" OUT_DIR="$work/reference" sh scripts/flat_timing.sh > "$work/reference.log" 2>&1; then
    grep "FAIL\|could not\|negative" "$work/reference.log" | head -5
    echo "check-handoff: flat timing of the views on the project's constraints failed, see $work/reference.log"
    failed=1
fi

# Compare the ports' slack on the top's timing model with flat timing, in every mode and corner
for mode in $modes; do
    for corner in $corners; do
        run_step "model-$mode-$corner" STEP=model CORNER=$corner MODE=$mode
        if ! python3 - "$work/timing/$mode-$corner/port_slacks.tsv" "$work/reference/$mode-$corner/port_slacks.tsv" \
            "$work/model_${mode}_${corner}_port_slacks.tsv" "$tolerance" "$mode at $corner" <<'EOF'
import csv
import sys

# The main reset is bounded by a maximum delay that ignores clock latency. The delivered constraints hold that
# bound against the clock pins, so neither the model nor flat timing on them may beat the project's constraints.
bounded = {"rst_n"}

flat_path, reference_path, model_path, tolerance, where = sys.argv[1:6]
tolerance = float(tolerance)
try:
    flat, reference, model = ({row["port"]: row for row in csv.DictReader(open(path), delimiter="\t")}
                              for path in (flat_path, reference_path, model_path))
except (OSError, KeyError) as error:
    print(f"check-handoff: FAIL, port slacks can't be read: {error}")
    sys.exit(1)
if not flat or set(flat) != set(model) or set(flat) != set(reference) or not bounded <= set(flat):
    print(f"check-handoff: FAIL, the model and flat timing list different ports in {where} "
          f"({len(model)}, {len(flat)} and {len(reference)})")
    sys.exit(1)
worst = (0.0, "", "")
faults = []
for port in sorted(flat):
    for side in ("setup_ns", "hold_ns"):
        check = side[:-3]
        if port in bounded:
            values = {"model": model[port][side], "flat": reference[port][side], "delivered": flat[port][side]}
            if "none" in values.values():
                if len(set(values.values())) > 1:
                    faults.append((float("inf"), f"{port} {check} in {where}: "
                                   + ", ".join(f"{key} {value}" for key, value in values.items())))
                continue
            project = float(values["flat"])
            for key, name in (("model", "the model"), ("delivered", "the delivered constraints")):
                gap = float(values[key]) - project
                if gap > tolerance:
                    faults.append((gap, f"{port} {check} in {where}: {key} {values[key]}, flat {values['flat']}, "
                                        f"{name} optimistic by {gap:.3f} ns"))
            margin = project - float(values["model"])
            print(f"check-handoff: {port} {check} in {where}: model {values['model']}, flat {values['flat']} "
                  f"on the project's constraints and {values['delivered']} on the delivered ones, "
                  f"the model {abs(margin):.3f} ns {'pessimistic' if margin >= 0 else 'optimistic'}")
            continue
        one, other = flat[port][side], model[port][side]
        if "none" in (one, other):
            if one != other:
                faults.append((float("inf"), f"{port} {check} in {where}: flat {one}, model {other}"))
            continue
        gap = abs(float(one) - float(other))
        if gap > worst[0]:
            worst = (gap, port, check)
        if gap > tolerance:
            faults.append((gap, f"{port} {check} in {where}: flat {one}, model {other}"))
print(f"check-handoff: {where}, {len(flat) - len(bounded)} ports, the model within {worst[0]:.3f} ns of flat timing "
      f"({worst[1]} {worst[2]}), limit {tolerance} ns")
# Name the largest misses first, so that a small one on many ports can't hide them
for _, fault in sorted(faults, key=lambda item: -item[0])[:5]:
    print(f"check-handoff: FAIL, {fault}")
sys.exit(1 if faults else 0)
EOF
        then
            failed=1
        fi
    done
done

# Hold the clock arrivals of both levels, on the delivered parasitics and partition views, to the release's own views
if [ -n "${CLOCK_REFERENCE:-}" ]; then
    for level in $band $top; do
        for corner in slow fast; do
            log="$work/clock-$level-$corner.log"
            # The top's final layout is in its own build folder, which a change of a release moves
            layout_dir=build/$level
            if [ "$level" = "$top" ]; then
                layout_dir=${BUILD_DIR:-build/$top}
            fi
            if env LEVEL=$level BUILD_DIR=$layout_dir CORNER=$corner LAYOUT=$layout_dir/final.odb \
                PARASITICS="$views/$level/${level}_$corner.spef" BLOCK_VIEW_DIR="$views/$band" \
                CLOCK_REFERENCE="$CLOCK_REFERENCE" CLOCK_SOURCE=views \
                timeout "$limit" $PLACE_ROUTE scripts/clock_report.tcl > "$log" 2>&1; then
                grep "^clock report $corner: .*\(insertion\|against\)" "$log" | sed "s/^clock report/check-handoff: clock of $level at/"
            else
                grep "^clock report\|Error\|ERROR" "$log" | grep "FAIL\|rror\|against" | tail -5
                echo "check-handoff: FAIL, the clock of $level at $corner, see $log"
                failed=1
            fi
        done
    done
fi

if [ $failed -ne 0 ]; then
    echo "check-handoff: FAIL"
    exit 1
fi
echo "check-handoff: PASS"
