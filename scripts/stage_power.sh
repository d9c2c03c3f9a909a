#!/bin/sh
# Power of one stage from the workload
set -u

level=${LEVEL:?LEVEL names the level}
stage=${STAGE:?STAGE names the stage}
source_dir=${SOURCE_DIR:-build}
out_dir=${OUT_DIR:-build/power/$level/$stage}
band_level=${BAND_LEVEL:-feq_band_35b}
band_stage=${BAND_STAGE:-final}
band_out=${BAND_OUT:-build/power/$band_level/views_$band_stage}
figures=${FIGURES:-build/power/figures.txt}
limit=${TIME_LIMIT:-1800}
report=$out_dir/report.txt
mkdir -p "$out_dir"
rm -f "$report"

fail() {
    # Stop the window runs, whose simulators run on under timeout
    for name in idle active; do
        [ -f "$out_dir/$name.pid" ] && kill "$(cat "$out_dir/$name.pid")" 2>/dev/null
    done
    echo "stage power: FAIL, $1"
    echo "stage power: FAIL, $1" > "$report"
    exit 1
}

for variable in PLACE_ROUTE SIMULATION SIMULATION_ACTIVITY; do
    eval "value=\${$variable:-}"
    [ -n "$value" ] || fail "no $variable given"
done
echo "stage power: $level at $stage from $source_dir, into $out_dir"

# Write a level's netlist and parasitics from its stage database
views() {
    views_level=$1
    database=$2
    folder=$3
    mkdir -p "$folder"
    STEP=views LEVEL=$views_level BUILD_DIR=$source_dir/$views_level DATABASE=$database OUT_DIR=$folder \
        timeout "$limit" $PLACE_ROUTE scripts/stage_power.tcl > "$folder/views.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$folder/netlist.v" ] || [ ! -s "$folder/parasitics.spef" ]; then
        grep "FAIL\|ERROR\|Error" "$folder/views.log" | head -5
        fail "no netlist or parasitics of $database (exit $status), see $folder/views.log"
    fi
    grep "^stage power:" "$folder/views.log"
}

views "$level" "$source_dir/$level/$stage.odb" "$out_dir"
netlists=$out_dir/netlist.v
if [ "$level" = "$band_level" ]; then
    scope=stage_power_probe.tb.dut.u_band0
else
    views "$band_level" "$source_dir/$band_level/$band_stage.odb" "$band_out"
    netlists="$band_out/netlist.v $out_dir/netlist.v"
    scope=stage_power_probe.tb.dut
fi

# List the kit's cell models, the memories, the netlists and the bench around them
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=${BENCH:-tb/kowmung_feq_35b_tb.sv}
bench_module=$(basename "$bench" .sv)
memories=$(sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' $netlists | sort -u)
[ -n "$memories" ] || fail "no memory found in $netlists"
list=$out_dir/simulation.f
{
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for memory in $memories; do
        echo "$sram_models/$memory.v"
    done
    for netlist in $netlists; do
        echo "$netlist"
    done
    # Name the RTL top outright, because the simulator writes no activity below a module that it found in a library
    if [ "$level" = "$band_level" ]; then
        echo "+libext+.v"
        echo "-y rtl/35b"
        echo "-y rtl"
        echo "rtl/35b/kowmung_feq_35b.v"
    fi
    echo "$bench"
    echo "$out_dir/stage_power_probe.sv"
} > "$list"
for file in $(grep -v "^[-+]" "$list"); do
    [ -f "$file" ] || [ "$file" = "$out_dir/stage_power_probe.sv" ] || fail "no file $file"
done

# Wrap the bench to end a window's run at the window's end
sed "s/@BENCH@/$bench_module/" > "$out_dir/stage_power_probe.sv" <<'EOF'
// Stage power probe, written by scripts/stage_power.sh

module stage_power_probe;

  @BENCH@ tb ();

  initial begin
    real stop_ns;
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("PROBE stopped at %0.1f ns", $realtime / 1ns);
      $finish;
    end
  end

endmodule
EOF

# Run the workload from a tick on, with the activity of every net below the scope
simulate() {
    name=$1
    ticks=$2
    count=$3
    shift 3
    options=$(echo "$SIMULATION_ACTIVITY" | sed "s#FILE#$out_dir/$name.nets.saif#; s#SCOPE#$scope#; s#TICKS#$ticks#; s#COUNT#$count#")
    rm -f "$out_dir/$name.nets.saif" "$out_dir/$name.status"
    timeout "$limit" $SIMULATION "$list" stage_power_probe +test=workload +cases=${CASES:-tests/cases/35b} $options "$@" \
        > "$out_dir/$name.log" 2>&1 &
    echo $! > "$out_dir/$name.pid"
    wait $!
    echo $? > "$out_dir/$name.status"
    rm -f "$out_dir/$name.pid"
}

figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$2"
}

windows_known=0
if [ -f "$figures" ] && [ -n "$(figure tick_ps "$figures")" ]; then
    windows_known=1
fi
start=$(date +%s)
echo "stage power: workload started on $netlists"
# Give the whole run the threads that the two window runs leave
threads=${THREADS:-4}
whole_threads=$((threads > 3 && windows_known == 1 ? threads - 2 : windows_known == 1 ? 1 : threads))
simulate whole 0 $whole_threads &
whole=$!
if [ $windows_known = 0 ]; then
    wait $whole
    echo "stage power: no window figures in $figures, so the windows run after the whole workload"
fi

# Judge the whole run, which alone passes the bench, and keep its windows and tick
wait_whole() {
    wait $whole 2>/dev/null
    status=$(cat "$out_dir/whole.status")
    if [ "$status" != 0 ] || ! tail -5 "$out_dir/whole.log" | grep -q "^BENCH PASS"; then
        grep -m 3 "BENCH FAIL\|Error\|error" "$out_dir/whole.log"
        fail "the workload did not pass on the netlists (exit $status), see $out_dir/whole.log"
    fi
    tick=$(sed -n 's/^(TIMESCALE \([0-9]*\) ps)$/\1/p' "$out_dir/whole.nets.saif")
    [ -n "$tick" ] || fail "no time scale in $out_dir/whole.nets.saif"
    { grep "^FIGURE" "$out_dir/whole.log"; echo "FIGURE tick_ps $tick"; } > "$out_dir/figures.txt"
}
if [ $windows_known = 0 ]; then
    wait_whole
    cp "$out_dir/figures.txt" "$figures"
fi

window_from=$(figure idle_from_ns "$figures")
window_to=$(figure idle_to_ns "$figures")
active_from=$(figure active_from_ns "$figures")
active_to=$(figure active_to_ns "$figures")
tick=$(figure tick_ps "$figures")
for value in "$window_from" "$window_to" "$active_from" "$active_to" "$tick"; do
    case $value in
        ''|*[!0-9]*) fail "window figures missing or unreadable in $figures" ;;
    esac
done
echo "stage power: idle window $window_from to $window_to ns, active window $active_from to $active_to ns"
simulate idle $((window_from * 1000 / tick)) 1 +stop_ns=$window_to &
idle=$!
simulate active $((active_from * 1000 / tick)) 1 +stop_ns=$active_to &
active=$!
if [ $windows_known = 1 ]; then
    wait_whole
    cmp -s "$out_dir/figures.txt" "$figures" || fail "the workload moved its windows from those of $figures"
fi
wait $idle $active
for window in idle active; do
    [ "$(cat "$out_dir/$window.status")" = 0 ] && grep -q "^PROBE stopped" "$out_dir/$window.log" \
        || fail "the $window window's run did not reach its end, see $out_dir/$window.log"
done
echo "stage power: workload runs finished in $(($(date +%s) - start)) s"
grep "^BENCH" "$out_dir/whole.log"

# Carry each net's activity to the cell pins on it, and report each window at the typical corner
netlist_options=""
for netlist in $netlists; do
    netlist_options="$netlist_options --netlist $netlist"
done
for window in whole idle active; do
    python3 scripts/stage_power.py activity --level "$level" --nets "$out_dir/$window.nets.saif" \
        --output "$out_dir/$window.saif" $netlist_options > "$out_dir/${window}_activity.log" 2>&1 \
        || { cat "$out_dir/${window}_activity.log"; fail "no pin activity of the $window window"; }
    grep "pins written" "$out_dir/${window}_activity.log"
    saif_scope=$(sed -n 's/^stage power: scope //p' "$out_dir/${window}_activity.log")
    partition_env=""
    if [ "$level" != "$band_level" ]; then
        partition_env="PARTITION_NETLIST=$band_out/netlist.v PARTITION_SPEF=$band_out/parasitics.spef"
    fi
    env $partition_env STEP=power LEVEL=$level BUILD_DIR=$source_dir/$level BAND_LEVEL=$band_level OUT_DIR=$out_dir \
        NETLIST=$out_dir/netlist.v SPEF=$out_dir/parasitics.spef ACTIVITY=$out_dir/$window.saif SCOPE=$saif_scope \
        WINDOW=$window timeout "$limit" ${POWER_ANALYSIS:-$PLACE_ROUTE} scripts/stage_power.tcl > "$out_dir/${window}_power.log" 2>&1
    status=$?
    grep "^stage power:" "$out_dir/${window}_power.log"
    if [ $status -ne 0 ] || [ ! -s "$out_dir/$window.tsv" ]; then
        grep -m 5 "FAIL\|ERROR\|Error" "$out_dir/${window}_power.log"
        fail "the $window window could not be reported (exit $status), see $out_dir/${window}_power.log"
    fi
done
if [ "${KEEP_ACTIVITY:-0}" = 0 ]; then
    rm -f "$out_dir"/*.nets.saif
fi

# Tabulate the groups and units
parasitics=$(cat "$out_dir/parasitics.txt")
if [ "$level" != "$band_level" ]; then
    parasitics="$parasitics; partition at $band_stage: $(cat "$band_out/parasitics.txt")"
fi
liberty="--liberty $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for memory in $memories; do
    liberty="$liberty --liberty $SRAM_DIR/lib/${memory}_typ_1p20V_25C.lib"
done
python3 scripts/stage_power.py report --level "$level" --stage "$stage" --folder "$out_dir" \
    --parasitics "$parasitics" --output "$out_dir/table.txt" $liberty $netlist_options
status=$?
cp "$out_dir/table.txt" "$report" 2>/dev/null
[ $status = 0 ] || { grep -q FAIL "$report" 2>/dev/null || echo "stage power: FAIL, no table" >> "$report"; exit 1; }
echo "stage power: report written to $report"
