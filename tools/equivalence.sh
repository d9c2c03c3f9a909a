#!/bin/sh
# Equivalence of a placed netlist with the RTL
#
# Usage: tools/equivalence.sh LEVEL DATABASE WORKDIR [FAULT]
# Proves the netlist of DATABASE equal to the RTL of LEVEL in the functional
# mode (scan_en and test_mode held low, scan outputs taken off both sides).
# DESIGN_JSON names another design description (a patched copy's). At the
# top, the partitions are compared at their pins, from their timing view.
# With FAULT set, one NAND2 of the netlist is turned into a NOR2 first, and
# the proof must then fail.
set -eu

level=$1
database=$2
work=$3
fault=${4:-}

project=$(pwd)
kit_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
partition_lef=""
clocks="['clk']"
control=""
sram_lefs="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist"
case $level in
    *_35b)
        libs="$kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib $sram_lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib"
        sram_lefs="RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist"
        partition=feq_band_35b
        ;;
    *)
        partition=feq_band
        ;;
esac
case $level in
    kowmung_feq|kowmung_feq_35b)
        libs="$libs $project/build/$partition/views/${partition}_slow.lib"
        partition_lef="read_lef $project/build/$partition/views/$partition.lef"
        clocks="['clk', 'hclk']"
        control="control_rule: off"
        ;;
esac

# Work in the real folder, with the inputs one folder below, as the checker asks
mkdir -p "$work/in"
work=$(realpath "$work")
rm -f "$work/in/"* "$work/eq_report.json" "$work/eq.log"

# Write the netlist of the database
echo "equivalence: writing the netlist of $database"
cat > "$work/in/write.tcl" <<TCL
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
$(for name in $sram_lefs; do echo "read_lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef"; done)
$partition_lef
read_db $project/$database
write_verilog $work/in/net.v
TCL
laypnr -exit "$work/in/write.tcl" > "$work/in/write.log" 2>&1

# Take the scan outputs off the netlist, keeping their drivers as a wire
awk '
  /^module / { in_header = 1 }
  in_header && /^ *scan_out,$/ { next }
  /^ output (\[[0-9]+:0\] )?scan_out;/ { sub(/output/, "wire") }
  /\);$/ { in_header = 0 }
  { print }
' "$work/in/net.v" > "$work/in/candidate.v"
if [ -n "$fault" ]; then
    echo "equivalence: planting a fault (one NAND2 made a NOR2)"
    sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' "$work/in/candidate.v"
fi

# Write the reference from the RTL
echo "equivalence: writing the reference of $level"
lib_options=""
for lib in $libs; do
    lib_options="$lib_options --lib $lib"
done
description=${DESIGN_JSON:-$([ "$level" = kowmung_feq ] && echo design.json || echo designs/$level.json)}
rtl=$(python3 - "$project" "$description" "$level" <<'PY'
import json, os, re, sys
project, description, level = sys.argv[1:4]
files = json.load(open(os.path.join(project, description)))["files"]
if level in ("kowmung_feq", "kowmung_feq_35b"):
    files = [f for f in files if re.match(r"(kowmung_feq(_35b)?|kfq_\w+|feq_clock_gate|feq_sync2)\.v$", os.path.basename(f))]
print(" ".join(os.path.join(project, f) for f in files))
PY
)
gatesyn ref --top "$level" $lib_options --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $rtl > "$work/in/ref.log" 2>&1

# Write the job and prove it
quoted_libs=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/candidate.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$quoted_libs]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
$control
constants: {scan_en: 0, test_mode: 0}
report_json: 'eq_report.json'
log_file: 'eq.log'
budget_wall_s: 900
threads: 8
YAML
echo "equivalence: proving $level"
cd "$work"
status=0
eqcheck --config job.yaml > run.out 2>&1 || status=$?
grep "Verdict" run.out | sed 's/.*Verdict/verdict/' | cut -c1-200
if [ $status -eq 0 ]; then
    echo "equivalence: PASS"
else
    echo "equivalence: FAIL (exit $status)"
fi
exit $status
