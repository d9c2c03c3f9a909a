# Top level settings of the 35b derivative

set design kowmung_feq_35b
set sram_masters {}
set block_views [list feq_band_35b build/feq_band_35b/views]

# Outline
set partitions {u_band0 u_band1 u_band2 u_band3}
set aspect_ratio 1.5
set channel 30.0
set stack_margin 15.0
set core_margin 20.0
set macro_halo 10.0
set station_column 30.0

# Layers
set signal_layers Metal2-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set supply_pin_layer TopMetal2

# Table that holds the pins and outline to release 3.0.1, or empty to place the pins by edge
set pin_table flow/kowmung_feq_35b/release_3.0.1_pins.txt

# Pins by edge
set west_pins {tone_*}
set east_pins {eq_* err_*}
set north_pins {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
set south_pins {clk rst_n hclk hresetn test_mode scan_en scan_in* scan_out*}

# Pin pitch along each edge, in tracks
set pin_tracks 2

# Scan chains: head, output port, clock; no chain ends on a synchronizer's first stage
set scan_chains {
  {u_band0/scan_out[0] scan_out[0] clk}
  {u_band0/scan_out[1] scan_out[1] clk}
  {u_band1/scan_out[0] scan_out[2] clk}
  {u_band1/scan_out[1] scan_out[3] clk}
  {u_band2/scan_out[0] scan_out[4] clk}
  {u_band2/scan_out[1] scan_out[5] clk}
  {u_band3/scan_out[0] scan_out[6] clk}
  {u_band3/scan_out[1] scan_out[7] clk}
  {scan_in[8] scan_out[8] hclk}
}
set sync_first_stage {*stage1*}

# Placement
set place_density 0.60

# Units that the bus plan holds to the east strip, which the place stage brings back from the west strip
set east_units {u_merge u_report u_hub u_ahb_slave}

# Units held to places in the east strip: the packer level with the middle of the four bands' error ports
set packer_pattern {^u_report\.}
set packer_height 400.0

# Revision tie cells of the ID register, kept together beside the AHB slave's read multiplexer
set revision_ties {u_ahb_slave.u_revision.u_bit0 u_ahb_slave.u_revision.u_bit1 u_ahb_slave.u_revision.u_bit2 u_ahb_slave.u_revision.u_bit3}

# Spare islands, with the mix of the 17a top
# The cover takes the whole strips, because they are mostly empty and the clock tree and later repairs put buffers far
# from the placed logic. It leaves out the stack's whole column, which has no rows, and an island in a fence joins it,
# since legalization would push either far away.
set spare_mix {
  {inv sg13g2_inv_2 2} {buf sg13g2_buf_2 1} {nand sg13g2_nand2_1 1} {nor sg13g2_nor2_1 1}
  {xor sg13g2_xor2_1 1} {mux sg13g2_mux2_1 1} {aoi sg13g2_a21oi_1 1} {flop sg13g2_sdfrbpq_1 1}
}
set spare_radius 180
set spare_bin 10
set spare_whole_area 1
set spare_stack_column 1
set spare_join_fences 1
set spare_tie_fanout 8

# Clock the spare flops from a gate that only test_mode opens, so that they and their tree stand still in the
# functional mode; a change of the metal that uses one moves its CLK to the island's nearest functional leaf
set spare_clock_gate 1

# Port budgets of the partition, and the part of the top's share that the route and ECO stages keep in hand for the
# clock arriving later at the band than at the top's registers, and for the wires of later stages
set budget_document doc/budgets_35b.rst
set budget_margin 1.0
source flow/kowmung_feq_35b/budgets.tcl

# Repair margins
set setup_margin 0.05
set hold_margin 0.1

# Hold margin on extracted wires, where only the RC corners of the sign-off remain to take slack away
set routed_hold_margin 0.03

# Finished layout: each net's paths written in order from its driver
set order_wires 1

# Hand-off views timed on the sign-off's parasitics, which flat timing also reads, rather than on the flow's own extraction
set view_parasitics signoff_parasitics/parasitics
