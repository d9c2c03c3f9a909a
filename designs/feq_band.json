{
 "top": "feq_band",
 "files": [
  "rtl/feq_band.v",
  "rtl/feq_clock_gate.v",
  "rtl/feq_complex_multiplier.v",
  "rtl/feq_datapath.v",
  "rtl/feq_equalizer_sum.v",
  "rtl/feq_registers.v",
  "rtl/feq_reset_sequencer.v",
  "rtl/feq_schedule.v",
  "rtl/feq_slicer.v",
  "rtl/feq_sram_1024x32.v",
  "rtl/feq_sram_1024x64.v",
  "rtl/feq_store.v",
  "rtl/feq_sync2.v",
  "rtl/feq_tap_update.v",
  "rtl/feq_tap_update_part.v",
  "rtl/feq_window.v"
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
  "top": "kowmung_feq_tb",
  "files": [
   "rtl/kfq_ahb_slave.v",
   "rtl/kfq_distributor.v",
   "rtl/kfq_hub.v",
   "rtl/kfq_merge.v",
   "rtl/kfq_report.v",
   "rtl/kfq_reset.v",
   "rtl/kowmung_feq.v",
   "tb/kowmung_feq_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=loadings",
   "+test=reset_main",
   "+test=reset_read",
   "+test=reset_ahb",
   "+test=reset_both",
   "+test=reset_bypass",
   "+test=collide",
   "+test=protocol",
   "+test=gap",
   "+test=stalls",
   "+test=report_step+armlost"
  ],
  "instance": "dut.u_band0"
 },
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_1P_1024x32_c2_bm_bist"
 ],
 "flow": {
  "config": "Makefile",
  "sdc": [
   "flow/feq_band/constraints/func.sdc"
  ]
 },
 "inc": [],
 "spec": "doc/plan.rst",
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