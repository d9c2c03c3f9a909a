# Band partition settings, 35b derivative

set design feq_band_35b
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set block_views {}

# Outline
set target_utilization 0.52
set aspect_ratio 2.0
set growth_allowance 0.15
set core_margin 10.0
set macro_halo 10.0
set tap_store_gap 20.0

# Stores by instance
set tap_store_instances {u_store.u_tap_store0.u_macro u_store.u_tap_store1.u_macro}
set error_store_instance u_store.u_error_store.u_macro

# Layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set supply_pin_layer TopMetal1

# Table that holds the pins and outline to release 3.0.1, or empty to place the pins by edge
set pin_table flow/feq_band_35b/release_3.0.1_pins.txt

# Pins by edge
set west_pins {clk rst_n test_mode scan_en scan_in* scan_out* tone_*}
set east_pins {eq_* err_* acc_*}

# Scan chains: head, output port, clock; no chain ends on a synchronizer's first stage
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
}
set sync_first_stage {*stage1*}

# Placement
set place_density 0.60

# Spare islands: kind, cell and count of each island, the cover's radius and bin in um, whether the cover takes the
# placed logic (0), the whole core (1) or the rows (rows), and pins a tie cell
# The cover takes every row, not the placed logic alone, because the clock tree and the repairs put buffers where the
# placement left rows empty. A cover of the placed logic at 160 um left a clock buffer 215.1 um from a spare, in an empty
# pocket below the west tap store. Rows end at the memories' halos, so no site falls under a memory.
set spare_mix {
  {inv sg13g2_inv_2 4} {buf sg13g2_buf_2 2} {nand sg13g2_nand2_1 2} {nor sg13g2_nor2_1 2}
  {and sg13g2_and2_1 1} {or sg13g2_or2_1 1} {xor sg13g2_xor2_1 1} {mux sg13g2_mux2_1 1}
  {aoi sg13g2_a21oi_1 1} {oai sg13g2_o21ai_1 1} {flop sg13g2_sdfrbpq_1 2}
}
set spare_radius 180
set spare_bin 10
set spare_whole_area rows
set spare_tie_fanout 8

# Clock the spare flops from a gate that only test_mode opens, so that they and their tree stand still in the
# functional mode; a change of the metal that uses one moves its CLK to the island's nearest functional leaf
set spare_clock_gate 1

# Repair margins; hold keeps 0.1 ns in hand for the SRAMs' data inputs
set setup_margin 0.05
set hold_margin 0.1

# Hold margin on extracted wires
set routed_hold_margin 0.03

# Finished layout: each net's paths written in order from its driver
set order_wires 1

# Views timed on the sign-off's parasitics, which own-timing also reads, rather than on the flow's own extraction
set view_parasitics signoff_parasitics/parasitics

# Power recovery of the ECO stage, down to a setup slack that keeps room for a later change
source flow/common/power_recovery.tcl
set recovery_margin 0.5
