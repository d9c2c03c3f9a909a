#!/bin/sh
# File list of a netlist simulation
# Usage: sim_files.sh LIST NETLIST...
set -u

list=$1
shift
out_dir=$(dirname "$list")
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out_dir"

for file in "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$@"; do
    if [ ! -f "$file" ]; then
        echo "netlist simulation: FAIL, no file $file"
        exit 1
    fi
done

# Find the memories that the netlists hold
memories=$(sed -n 's/^ *\(RM_IHPSG13_[A-Za-z0-9_]*\) .*/\1/p' "$@" | sort -u)
if [ -z "$memories" ]; then
    echo "netlist simulation: FAIL, no memory found in $*"
    exit 1
fi
for memory in $memories; do
    if [ ! -f "$sram_models/$memory.v" ]; then
        echo "netlist simulation: FAIL, no model $sram_models/$memory.v"
        exit 1
    fi
done

# List the kit's cell models without their timing, the memories' functional models and the netlists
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
    for netlist in "$@"; do
        echo "$netlist"
    done
} > "$list"
echo "netlist simulation: files listed in $list"
