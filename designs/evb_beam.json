{
 "top": "evb_beam",
 "files": [
  "rtl/evb_pkg.sv",
  "rtl/evb_clock_gate.sv",
  "rtl/evb_sync.sv",
  "rtl/evb_sram_sp.sv",
  "rtl/beam_ingress.sv",
  "rtl/beam_merge_node.sv",
  "rtl/beam_merge.sv",
  "rtl/beam_transit.sv",
  "rtl/beam_fifo.sv",
  "rtl/beam_release.sv",
  "rtl/beam_regs.sv",
  "rtl/beam_mbist.sv",
  "rtl/evb_beam.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.7,
   "target_ns": 8.7
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "tb_evb_beam",
  "files": [
   "model/beam_model.sv",
   "tb/sram_pins_pkg.sv",
   "tb/tb_evb_beam.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=basic",
   "+test=merge",
   "+test=release",
   "+test=transit",
   "+test=alias",
   "+test=fifo_full",
   "+test=clock_stop",
   "+test=registers",
   "+test=bist",
   "+test=reset",
   "+test=workload",
   "+test=random"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/beam_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/evb_beam_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}