+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/evb_pkg.sv
rtl/evb_clock_gate.sv
rtl/evb_clock_mux.sv
rtl/evb_reset_sync.sv
rtl/evb_sync.sv
rtl/evb_sram_sp.sv
rtl/evb_sram_dp.sv
rtl/beam_ingress.sv
rtl/beam_merge_node.sv
rtl/beam_merge.sv
rtl/beam_transit.sv
rtl/beam_fifo.sv
rtl/beam_release.sv
rtl/beam_regs.sv
rtl/beam_mbist.sv
rtl/evb_beam.sv
rtl/evb_merge_node.sv
rtl/evb_merge.sv
rtl/evb_coinc.sv
rtl/evb_hist.sv
rtl/evb_loop.sv
rtl/evb_format.sv
rtl/evb_outfifo.sv
rtl/evb_axil.sv
rtl/evb_regs.sv
rtl/evb_mbist.sv
rtl/puppis_evb.sv
model/evb_model.sv
tb/sram_pins_pkg.sv
tb/sram_pins.sv
tb/top_pins.sv
tb/tb_puppis_evb.sv
