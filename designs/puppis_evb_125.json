{
 "top": "puppis_evb",
 "files": [
  "rtl/evb_pkg.sv",
  "rtl/evb_clock_gate.sv",
  "rtl/evb_reset_sync.sv",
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
  "rtl/evb_beam.sv",
  "rtl/evb_clock_mux.sv",
  "rtl/evb_sram_dp.sv",
  "rtl/evb_merge_node.sv",
  "rtl/evb_merge.sv",
  "rtl/evb_coinc.sv",
  "rtl/evb_hist.sv",
  "rtl/evb_loop.sv",
  "rtl/evb_format.sv",
  "rtl/evb_outfifo.sv",
  "rtl/evb_axil.sv",
  "rtl/evb_regs.sv",
  "rtl/evb_mbist.sv",
  "rtl/puppis_evb.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "axil_clk",
   "period_ns": 16.0,
   "target_ns": 16.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tb_puppis_evb",
  "files": [
   "model/evb_model.sv",
   "tb/sram_pins_pkg.sv",
   "tb/tb_puppis_evb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=onebeam",
   "+test=stall",
   "+test=cases",
   "+test=timejump",
   "+test=registers,strobes",
   "+test=resets",
   "+test=loop",
   "+test=bist",
   "+test=bist_done",
   "+test=holdoff"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/evb_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "evb_beam"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/puppis_evb_func.sdc"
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
