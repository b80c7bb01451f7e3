`timescale 1ns/1ps

module sram_dp_pins (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic        B_MEN,
  input logic        B_WEN,
  input logic        B_REN,
  input logic [7:0]  B_ADDR,
  input logic [31:0] B_DIN,
  input logic        B_BIST_EN,
  input logic        B_BIST_MEN,
  input logic        B_BIST_WEN,
  input logic        B_BIST_REN
);

  string scope;
  int    hist;
  logic  a_select;
  logic  a_write;
  logic  a_read;
  logic  b_select;
  logic  b_write;
  logic  b_read;

  initial begin
    scope       = $sformatf("%m");
    hist        = sram_pins_pkg::hist_of(scope);
    sram_pins_pkg::dp_checkers++;
  end

  assign a_select = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read   = A_BIST_EN ? A_BIST_REN : A_REN;
  assign b_select = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write  = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read   = B_BIST_EN ? B_BIST_REN : B_REN;

  // Both ports run on the one clock of the histogram.
  always @(posedge A_CLK) begin
    if (sram_pins_pkg::armed) begin
      if (a_select === 1'b1 && a_write === 1'b1 && a_read !== 1'b0)
        $error("%0s: a write on port A with REN high, which also reads", scope);
      if (b_select === 1'b1 && b_write === 1'b1 && b_read !== 1'b0)
        $error("%0s: a write on port B with REN high, which also reads", scope);
      if ((a_select === 1'b1 || b_select === 1'b1) && sram_pins_pkg::core_in_reset())
        $error("%0s: selected at a clock edge in reset", scope);
    end
    if (sram_pins_pkg::capture && B_BIST_EN !== 1'b1 && b_select === 1'b1 && b_write === 1'b1)
      sram_pins_pkg::captured.push_back('{hist, int'(B_ADDR), B_DIN});
  end

  // PRESETS
  // Bins are written straight into the kit model's array, so that a test can
  // start a count near the top of its range.
  always @(sram_pins_pkg::preset_round) begin
    foreach (sram_pins_pkg::presets[i])
      if (sram_pins_pkg::presets[i].hist == hist)
        i_SRAM_2P_behavioral_bm_bist.mem_arr[sram_pins_pkg::presets[i].bin] =
          sram_pins_pkg::presets[i].value;
  end

endmodule

// The partition's busy port, which the top only uses to gate its clock.
module beam_busy_pins (
  input logic       clk,
  input logic       busy,
  input logic [7:0] det_ready,
  input logic       rec_valid
);

  string scope;
  bit    in_reset;

  initial begin
    scope      = $sformatf("%m");
    sram_pins_pkg::busy_checkers++;
  end

  // rst_n comes from the top's synchronizer, so the partition is in reset at
  // the top's edges in reset, whichever of them its root gate passes.
  always @(posedge clk) begin
    in_reset = sram_pins_pkg::core_in_reset();
    if (sram_pins_pkg::armed && in_reset && busy !== 1'b1)
      $error("%0s: busy low at a clock edge in reset", scope);
    if (sram_pins_pkg::armed && in_reset && (det_ready !== 8'h00 || rec_valid !== 1'b0))
      $error("%0s: det_ready %02h, rec_valid %b at a clock edge in reset", scope, det_ready, rec_valid);
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_dp_pins u_pins (.*);
bind evb_beam beam_busy_pins u_busy_pins (.clk(clk), .busy(busy), .det_ready(det_ready), .rec_valid(rec_valid));
