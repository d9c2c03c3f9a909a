#!/bin/sh
# Each own check refuses a bad input
set -u

cases=tests/cases/own
work=${OWN_OUT:-build/own}/tests
band_level=${BAND_LEVEL:-feq_band}
top_level=${TOP_LEVEL:-kowmung_feq}
failures=0
rm -rf "$work"
mkdir -p "$work"

# Take the names of the product's layouts that the bad inputs touch
names=$cases/product_${PRODUCT:-17a}.sh
if [ ! -f "$names" ]; then
    echo "test: FAIL, no names of the product's layouts in $names"
    exit 1
fi
. "$names"

for file in "$TOP_DIR/layout/final.v" "$BAND_DIR/layout/final.v" "$DEF"; do
    if [ ! -f "$file" ]; then
        echo "test: FAIL, no layout to test with ($file)"
        exit 1
    fi
done

# Run a check that must fail for the expected reason, and keep its log
expect_refusal() {
    name=$1
    reason=$2
    shift 2
    log="$work/$(echo "$name" | tr " '" '__').log"
    echo "test: $name"
    if "$@" > "$log" 2>&1; then
        tail -5 "$log"
        echo "test: $name: the check passed a bad input: FAILED"
        failures=$((failures + 1))
    elif ! grep -q "$reason" "$log"; then
        tail -5 "$log"
        echo "test: $name: the check failed without saying '$reason': FAILED"
        failures=$((failures + 1))
    else
        grep "$reason" "$log" | head -3
        echo "test: $name: refused as expected"
    fi
}

# Copy a level with one netlist replaced, keeping its parasitics
bad_level() {
    folder=$work/$1/$2
    mkdir -p "$folder/layout"
    ln -sfn "$(cd "$3" && pwd)/parasitics" "$folder/parasitics"
    echo "$folder"
}

# Flat timing: a constraint that no layout meets, and a level without parasitics
expect_refusal "flat timing with 6 ns of setup uncertainty" "has negative slack" \
    env EXTRA_SDC=$cases/tight_clock.sdc MODES=func CORNERS=slow OUT_DIR=$work/timing sh scripts/flat_timing.sh
mkdir -p "$work/no_parasitics/layout"
cp "$TOP_DIR/layout/final.v" "$work/no_parasitics/layout/final.v"
expect_refusal "flat timing without the top's parasitics" "parasitics file" \
    env TOP_DIR=$work/no_parasitics MODES=func CORNERS=slow OUT_DIR=$work/timing_missing sh scripts/flat_timing.sh

# Flat timing: a spare flop on a chain clocked 3 ns late, as from a far leaf
expect_refusal "flat timing with $spare_flop clocked 3 ns late" "beside a spare flop in use" \
    env EXTRA_SDC=$cases/late_spare_clock.sdc CHAIN_FLOPS=$spare_flop MODES=shift CORNERS=fast \
    OUT_DIR=$work/timing_chain sh scripts/flat_timing.sh

# Flat timing: the partition's own exceptions left out, which times the two-cycle reads of its stores in one
if [ -n "$unexcepted_path" ]; then
    expect_refusal "flat timing without the partition's exceptions" "$unexcepted_path" \
        env PARTITION_EXCEPTIONS=none MODES=func CORNERS=slow OUT_DIR=$work/timing_unexcepted sh scripts/flat_timing.sh
fi

# Flat timing: the top's wires from the partitions' acc_ack pins a thousand times as resistive
resistive=$work/resistive_ack
mkdir -p "$resistive/layout" "$resistive/parasitics"
ln -sfn "$(cd "$TOP_DIR/layout" && pwd)/final.v" "$resistive/layout/final.v"
for spef in "$TOP_DIR"/parasitics/slow*.spef; do
    python3 $cases/resistive_net.py "$TOP_DIR/layout/final.v" "$spef" "$resistive/parasitics/$(basename "$spef")" acc_ack \
        "$resistive_factor"
done
expect_refusal "flat timing with resistive acc_ack wires" "FAIL, access_out of u_band" \
    env TOP_DIR="$resistive" MODES=func CORNERS=slow OUT_DIR=$work/timing_budget sh scripts/flat_timing.sh

# Latency: band 2 one cycle late
late=$(bad_level late_band kowmung_feq "$TOP_DIR")
python3 $cases/late_band.py "$TOP_DIR/layout/final.v" "$late/layout/final.v" 2
expect_refusal "latency with u_band2 one cycle late" "latency: band 2" \
    env TOP_DIR="$late" OUT_DIR=$work/latency sh scripts/latency_check.sh

# Idle power: the partitions' root clock gates held open
open=$(bad_level open_gates feq_band "$BAND_DIR")
python3 $cases/tie_pins.py "$BAND_DIR/layout/final.v" "$open/layout/final.v" "$root_gates" SCE "1'b1"
echo "test: workload with open clock gates, for the power windows"
if env BAND_DIR="$open" OUT_DIR=$work/power_latency sh scripts/latency_check.sh > "$work/power_latency.log" 2>&1; then
    expect_refusal "idle power with the partitions' clock gates held open" "% of active" \
        env BAND_DIR="$open" FIGURES=$work/power_latency/figures.txt OUT_DIR=$work/power sh scripts/idle_power.sh
else
    tail -5 "$work/power_latency.log"
    echo "test: the workload failed with open clock gates: FAILED"
    failures=$((failures + 1))
fi

# Scan: one flop without its scan enable
broken=$(bad_level lost_scan_enable feq_band "$BAND_DIR")
python3 $cases/tie_pins.py "$BAND_DIR/layout/final.v" "$broken/layout/final.v" "$scan_flop" SCE "1'b0"
expect_refusal "scan shift with a flop that lost its scan enable" "did not return its pattern" \
    env BAND_DIR="$broken" OUT_DIR=$work/scan python3 scripts/scan_check.py $band_level

# Scan: one flop taken off its chain at each level, with the chain closed around it
unchained=$(bad_level unchained_flop feq_band "$BAND_DIR")
python3 $cases/unchain_flop.py "$BAND_DIR/layout/final.v" "$unchained/layout/final.v" "$band_chain_flop"
expect_refusal "scan count with a partition flop off its chain" "of its flops on no chain" \
    env BAND_DIR="$unchained" OUT_DIR=$work/scan_unchained_band python3 scripts/scan_check.py $band_level
unchained=$(bad_level unchained_flop kowmung_feq "$TOP_DIR")
python3 $cases/unchain_flop.py "$TOP_DIR/layout/final.v" "$unchained/layout/final.v" "$top_chain_flop"
expect_refusal "scan count with a flop of the top off its chain" "of its flops on no chain" \
    env TOP_DIR="$unchained" OUT_DIR=$work/scan_unchained_top python3 scripts/scan_check.py $top_level

# Reset: the error FIFO's pointers without reset
unreset=$(bad_level lost_reset kowmung_feq "$TOP_DIR")
python3 $cases/tie_pins.py "$TOP_DIR/layout/final.v" "$unreset/layout/final.v" "$fifo_pointers" RESET_B "1'b1"
expect_refusal "reset with the error FIFO's pointers unreset" "unknown after reset" \
    env TOP_DIR="$unreset" OUT_DIR=$work/reset sh scripts/reset_check.sh

# Bus plan: a flop of an east station moved into the west strip
awk -v x=200000 -v y=2500000 -f $cases/moved_station.awk "$DEF" > "$work/moved_station.def"
expect_refusal "bus plan with an east station flop in the west strip" "FAIL: east station of u_band1" \
    env DEF="$work/moved_station.def" $PLACE_ROUTE scripts/check_bus_plan.tcl

# Antenna: the diodes beside the partitions' pins taken off their nets
sed -E -f $cases/unguarded.sed "$DEF" > "$work/unguarded.def"
expect_refusal "antenna with the partition pins' diodes off their nets" "ratios over the kit's limits" \
    python3 scripts/antenna_check.py $KIT_LEFS "$work/unguarded.def" "$BAND_DEF"

# Antenna: a partition input at 190 of 200, within the kit's limit but over the margin
expect_refusal "antenna with a partition input at 190 of 200" "over 90% of their limits" \
    python3 scripts/antenna_check.py $KIT_LEFS $cases/margin_top.def $cases/margin_block.def

# IR share: a top that drops 0.96 %, and a report without the figure
expect_refusal "IR share with the top at 0.96 %" "over its share" \
    env TOP_DIR=$cases/high_drop python3 scripts/ir_share.py
expect_refusal "IR share without a drop figure" "no IR drop figure" \
    env TOP_DIR=$cases/no_drop python3 scripts/ir_share.py

# Clock arrivals: the top's mean clk arrival at fast moved in the release table by more than the corner allows
if [ -n "${clock_reference:-}" ]; then
    if awk -v level=$top_level -v clock=clk -v corner=fast -v figure=mean -v shift=$clock_shift \
        -f $cases/shifted_clock.awk "$clock_reference" > "$work/shifted_clock.txt"; then
        expect_refusal "clock report with the release's mean clk arrival at fast moved $clock_shift ns" "FAIL, clk mean" \
            env LEVEL=$top_level BUILD_DIR=build/$top_level CORNER=fast LAYOUT="$DEF" PARASITICS="$TOP_DIR/parasitics" \
            BLOCK_VIEW_DIR=build/$band_level/views CLOCK_REFERENCE="$work/shifted_clock.txt" CLOCK_SOURCE=signoff \
            $PLACE_ROUTE scripts/clock_report.tcl
    else
        echo "test: the release table can't be shifted: FAILED"
        failures=$((failures + 1))
    fi
fi

if [ $failures -ne 0 ]; then
    echo "test-own-checks: $failures FAILED"
    exit 1
fi
echo "test-own-checks: every check refused its bad input"
