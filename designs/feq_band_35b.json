{
 "top": "feq_band_35b",
 "files": [
  "rtl/35b/feq_band_35b.v",
  "rtl/35b/feq_datapath_35b.v",
  "rtl/35b/feq_registers_35b.v",
  "rtl/35b/feq_schedule_35b.v",
  "rtl/35b/feq_sram_1024x64_mask.v",
  "rtl/35b/feq_sram_2048x64.v",
  "rtl/35b/feq_store_35b.v",
  "rtl/35b/feq_window_35b.v",
  "rtl/feq_clock_gate.v",
  "rtl/35b/feq_complex_multiplier_35b.v",
  "rtl/35b/feq_equalizer_sum_35b.v",
  "rtl/feq_reset_sequencer.v",
  "rtl/feq_slicer.v",
  "rtl/feq_sync2.v",
  "rtl/feq_tap_update.v",
  "rtl/feq_tap_update_part.v"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "kowmung_feq_35b_tb",
  "files": [
   "rtl/35b/kfq_ahb_slave_35b.v",
   "rtl/35b/kfq_hub_35b.v",
   "rtl/35b/kfq_report_35b.v",
   "rtl/35b/kfq_revision_35b.v",
   "rtl/35b/kowmung_feq_35b.v",
   "rtl/35b/kfq_distributor_35b.v",
   "rtl/kfq_merge.v",
   "rtl/kfq_reset.v",
   "tb/kowmung_feq_35b_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/35b"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=loadings",
   "+test=edges",
   "+test=reset_main+reset_bypass",
   "+test=reset_read",
   "+test=reset_ahb",
   "+test=reset_both",
   "+test=collide",
   "+test=protocol",
   "+test=stalls",
   "+test=memories",
   "+test=report_step+armlost"
  ],
  "instance": "dut.u_band0"
 },
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x64_c2_bm_bist"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/feq_band_35b/constraints/func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/plan_35b.rst",
 "model": "model/feq_model.py",
 "platform": "ihp-sg13g2",
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
