// One 256-bin arrival histogram in a two-port SRAM, with scan and clear passes.
module evb_hist
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           mbist_mode,

  input  logic           update_valid,
  input  logic [7:0]     update_bin,
  output logic           refused_inc,

  input  logic           clear_start,     // clear-only pass
  input  logic           scan_start,      // read-and-clear pass for the loop
  output logic           scan_valid,
  output logic [7:0]     scan_bin,
  output logic [31:0]    scan_count,
  output logic           scan_done,
  output logic           dirty,           // an update was taken since the last pass
  output logic           pass_active,

  input  logic           bist_access,
  input  logic           bist_write,
  input  logic [7:0]     bist_addr,
  input  logic [31:0]    bist_wdata,
  output logic [31:0]    bist_rdata,

  output logic           busy
);

  localparam logic [8:0] LAST_STEP = 9'd256;

  // Every bit flips when all bits below it are one, and an all-ones count
  // stays. The carries are built as a tree over groups of four bits, so the
  // increment after the SRAM read stays about six gates deep.
  function automatic logic [31:0] saturating_increment(logic [31:0] count);
    logic [7:0]  group_full;
    logic [7:0]  groups_below;
    logic [31:0] carry;
    logic        full;
    for (int g = 0; g < 8; g++)
      group_full[g] = &count[4*g +: 4];
    for (int g = 0; g < 8; g++)
      groups_below[g] = ~|(~group_full & ((8'd1 << g) - 8'd1));
    for (int i = 0; i < 32; i++)
      carry[i] = groups_below[i / 4] & ~|(~count[4*(i/4) +: 4] & ((4'd1 << (i % 4)) - 4'd1));
    full = &group_full;
    return (count ^ carry) | {32{full}};
  endfunction

  // REQUESTS
  logic        request;
  logic        start;
  logic        accept;
  logic        scan_pending;
  logic        clear_pending;
  logic        request_load;
  logic        request_clk;

  // UPDATE PIPELINE
  logic        write_valid;     // bin read last cycle is written now
  logic [7:0]  write_bin;
  logic        match;
  logic        select_last;     // write the last value's successor instead of the read one
  logic [31:0] last_base;       // value the last write added one to
  logic [31:0] last_value;
  logic [31:0] last_next;
  logic [31:0] upper_next;      // base[31:1] plus one, topped with a one so that it saturates
  logic [31:0] base;
  logic [31:0] read_next;
  logic [31:0] new_value;
  logic        bin_clk;
  logic        value_clk;

  // PASSES
  logic        pass_run;
  logic        pass_scan;
  logic [8:0]  pass_step;
  logic [7:0]  clear_bin;
  logic        clearing;
  logic        pass_clk;
  logic        scan_clk;

  // MEMORY PORTS
  logic        sram_read;
  logic [7:0]  sram_read_addr;
  logic [31:0] sram_rdata;
  logic        sram_write;
  logic [7:0]  sram_write_addr;
  logic        collide_ok;

  // REQUESTS
  assign request = scan_start || clear_start || scan_pending || clear_pending;
  assign start   = !pass_run && request && !mbist_mode;
  assign accept  = update_valid && !pass_run && !request && !mbist_mode;

  assign request_load = start || accept || scan_start || clear_start;

  evb_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // The clear after reset is pending from the start, because the SRAM holds
  // unknown data.
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pending  <= 1'b0;
      clear_pending <= 1'b1;
      dirty         <= 1'b0;
    end else begin
      if (start && !(clear_start || clear_pending))
        scan_pending <= 1'b0;
      else if (scan_start)
        scan_pending <= 1'b1;
      if (start)
        clear_pending <= 1'b0;
      if (clear_start && !start)
        clear_pending <= 1'b1;
      if (start)
        dirty <= 1'b0;
      else if (accept)
        dirty <= 1'b1;
    end
  end

  // UPDATE PIPELINE
  // A read that meets the write of the same bin returns undefined data, so
  // the next cycle takes the written value instead.
  assign match = accept && write_valid && update_bin == write_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      select_last <= 1'b0;
    end else begin
      write_valid <= accept;
      select_last <= match || (pass_run && pass_step != LAST_STEP);
    end
  end

  evb_clock_gate u_gate_bin (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    write_bin <= update_bin;
  end

  evb_clock_gate u_gate_value (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  // The base is stored rather than the written value, so that only a
  // multiplexer follows the SRAM read on the way to a flop. The written value
  // and its successor (the base plus two) are rebuilt from it in the next cycle.
  assign base = select_last ? last_value : sram_rdata;

  always_ff @(posedge value_clk) begin
    last_base <= base;
  end

  assign last_value = saturating_increment(last_base);
  assign upper_next = saturating_increment({1'b1, last_base[31:1]});
  assign last_next  = clearing ? 32'd0 : {upper_next[30:0], last_base[0] | &last_base[31:1]};

  // Only the SRAM read, one increment and one multiplexer lie on the write data path.
  assign read_next = saturating_increment(sram_rdata);
  assign new_value = select_last ? last_next : read_next;

  // PASSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pass_run <= 1'b0;
    else if (start)
      pass_run <= 1'b1;
    else if (pass_step == LAST_STEP)
      pass_run <= 1'b0;
  end

  evb_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (start || pass_run),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Step s reads bin s on a scan and clears bin s - 1, so a pass ends after
  // step 256 and its last clear.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_scan <= 1'b0;
      pass_step <= 9'd0;
      clear_bin <= 8'd0;
      clearing  <= 1'b0;
    end else if (start) begin
      pass_scan <= !(clear_start || clear_pending);
      pass_step <= 9'd0;
      clearing  <= 1'b0;
    end else begin
      pass_step <= pass_step + 9'd1;
      clear_bin <= pass_step[7:0];
      clearing  <= pass_step != LAST_STEP;
    end
  end

  assign pass_active = pass_run;

  // SCAN OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scan_valid <= 1'b0;
    else
      scan_valid <= clearing && pass_scan;
  end

  evb_clock_gate u_gate_scan (
    .clk         (clk),
    .enable      (clearing && pass_scan),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    scan_count <= sram_rdata;
    scan_bin   <= clear_bin;
  end

  assign scan_done = scan_valid && &scan_bin;

  // MEMORY PORTS
  assign sram_read       = accept || (pass_run && pass_scan && !pass_step[8]);
  assign sram_read_addr  = pass_run ? pass_step[7:0] : update_bin;
  assign sram_write      = write_valid || clearing;
  assign sram_write_addr = clearing ? clear_bin : write_bin;
  assign collide_ok      = match;

  evb_sram_dp u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .mbist_mode  (mbist_mode),
    .read        (sram_read),
    .read_addr   (sram_read_addr),
    .rdata       (sram_rdata),
    .write       (sram_write),
    .write_addr  (sram_write_addr),
    .wdata       (new_value),
    .collide_ok  (collide_ok),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rdata = sram_rdata;

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_inc <= 1'b0;
      busy        <= 1'b1;
    end else begin
      refused_inc <= update_valid && !accept;
      busy        <= pass_run || scan_pending || clear_pending || write_valid || scan_valid ||
                     update_valid || scan_start || clear_start;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && clearing))
        else $error("evb_hist: update write during a pass");
      assert (!(accept && pass_run))
        else $error("evb_hist: update taken during a pass");
    end
  end

endmodule
