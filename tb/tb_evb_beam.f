+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/evb_pkg.sv
rtl/evb_clock_gate.sv
rtl/evb_sync.sv
rtl/evb_sram_sp.sv
rtl/beam_ingress.sv
rtl/beam_merge_node.sv
rtl/beam_merge.sv
rtl/beam_transit.sv
rtl/beam_fifo.sv
rtl/beam_release.sv
rtl/beam_regs.sv
rtl/beam_mbist.sv
rtl/evb_beam.sv
model/beam_model.sv
tb/sram_pins_pkg.sv
tb/sram_pins.sv
tb/tb_evb_beam.sv
