// Detector input with a two-entry skid buffer, fine offset and detector number.
module beam_ingress
  import evb_pkg::*;
#(
  parameter logic [2:0] DETECTOR = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // DETECTOR
  input  logic        det_valid,
  output logic        det_ready,
  input  rec_t        det_data,

  // CONTROL
  input  ts_t         now,
  input  logic        jump,            // every record held turns stale
  input  logic [7:0]  fine_offset,
  input  logic        admit,           // det_ready may rise at this edge
  output logic        accepted,

  // TO THE MERGE
  output logic        out_valid,
  output ts_t         out_ts,
  output logic [37:0] out_body,        // detector and pulse fields
  output logic        out_stale,
  input  logic        out_ready
);

  ts_t         main_ts;
  logic [34:0] main_pulse;
  logic        main_valid;
  logic        main_stale;
  ts_t         skid_ts;
  logic [34:0] skid_pulse;
  logic        skid_valid;
  logic        skid_stale;

  ts_t         in_ts;
  ts_t         in_ahead;
  logic        in_stale;
  logic [34:0] in_pulse;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        skid_next;
  logic        main_clk;
  logic        skid_clk;

  // INPUT
  assign in_ts    = rec_ts(det_data) + ts_t'(fine_offset);
  assign in_pulse = det_data[34:0];
  assign accepted = det_valid && det_ready;

  // A record that reads further ahead than any fine offset can put it was
  // stamped before the time base restarted, and would wait for the restart.
  assign in_ahead = rec_ts(det_data) + ts_t'(fine_offset) - now;
  assign in_stale = (in_ahead > ts_t'(AHEAD_LIMIT)) && (in_ahead <= ts_t'(FUTURE_SPAN));

  // SKID CONTROL
  assign main_free = !main_valid || out_ready;
  assign main_load = main_free && (skid_valid || accepted);
  assign skid_load = accepted && !main_free;
  assign skid_next = !main_free && (skid_valid || accepted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      det_ready  <= 1'b0;
    end else begin
      main_valid <= !main_free || skid_valid || accepted;
      skid_valid <= skid_next;
      det_ready  <= admit && !skid_next;
    end
  end

  // STALE FLAGS
  // A record accepted in the cycle of a jump was offered against the new
  // time base, so only its own time decides.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_stale <= 1'b0;
      skid_stale <= 1'b0;
    end else begin
      if (main_load)
        main_stale <= skid_valid ? (skid_stale || jump) : in_stale;
      else
        main_stale <= main_stale || jump;
      if (skid_load)
        skid_stale <= in_stale;
      else
        skid_stale <= skid_stale || jump;
    end
  end

  // MAIN ENTRY
  evb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_ts    <= '0;
      main_pulse <= '0;
    end else begin
      main_ts    <= skid_valid ? skid_ts : in_ts;
      main_pulse <= skid_valid ? skid_pulse : in_pulse;
    end
  end

  // SKID ENTRY
  evb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_ts    <= '0;
      skid_pulse <= '0;
    end else begin
      skid_ts    <= in_ts;
      skid_pulse <= in_pulse;
    end
  end

  // OUTPUT
  assign out_valid = main_valid;
  assign out_ts    = main_ts;
  assign out_body  = {DETECTOR, main_pulse};
  assign out_stale = main_stale;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_valid && !main_valid))
        else $error("beam_ingress: skid entry held without a main entry");
    end
  end

endmodule
