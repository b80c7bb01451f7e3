`timescale 1ns/1ps

package sram_pins_pkg;

  // BENCH STATE
  logic reset_n;          // rst_n as the bench drives it
  logic bypass;           // test_mode, so the top's synchronizers pass rst_n straight through
  bit   armed;            // the first reset has acted
  bit   core_edge_reset;  // the next rising edge of the top's ungated clk is in reset

  // ATTACHED CHECKERS
  // The bound checkers are left out of the bench that sign-off builds, so each
  // counts itself in at time zero, and a bench reads the counts once its first
  // reset has acted.
  int sp_checkers;        // single-port macros
  int dp_checkers;        // two-port macros, which also write the presets
  int busy_checkers;      // partitions' busy pins

  // LIST FIFO
  longint list_writes;    // bank writes of the top's output FIFO

  // HISTOGRAM BINS
  typedef struct {
    int          hist;
    int          bin;
    logic [31:0] value;
  } bin_value_t;

  bin_value_t presets[$];
  int         preset_round;     // each new round writes the presets into the models
  bit         capture;
  bin_value_t captured[$];      // functional writes while capture is set

  function automatic string attached();
    return $sformatf("%0d on single-port SRAMs, %0d on two-port SRAMs, %0d on partition busy pins",
                     sp_checkers, dp_checkers, busy_checkers);
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Histogram number from an instance path, -1 for another SRAM
  function automatic int hist_of(string scope);
    string key;
    key = "gen_hist[";
    for (int i = 0; i + key.len() < scope.len(); i++)
      if (scope.substr(i, i + key.len() - 1) == key)
        return scope[i + key.len()] - "0";
    return -1;
  endfunction

  // RESET EDGES
  // Every SRAM, a partition's too, is in reset at the top's edges in reset. Its
  // clock comes through a root gate that may skip the edges before the reset,
  // so each bench marks the edges on the ungated clock. In test mode the pin
  // acts at once.
  function automatic bit core_in_reset();
    if (bypass === 1'b1)
      return reset_n !== 1'b1;
    return core_edge_reset;
  endfunction

endpackage
