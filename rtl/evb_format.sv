// Writes each closed event, header first, into the output FIFO.
module evb_format
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           event_valid,
  input  rec_t           event_header,
  output logic           event_done,
  output logic [4:0]     slot_addr,
  input  rec_t           slot_data,

  output logic           write_valid,
  output rec_t           write_data,
  output logic           write_last,
  input  logic [10:0]    free_words,

  output logic           event_inc,
  output logic           busy
);

  localparam int COUNT_LSB = 30;
  localparam int SEQ_W     = 20;

  logic             sending;
  logic [4:0]       remaining;        // records not yet written
  logic [4:0]       records;
  logic [11:0]      needed;
  logic             start;
  logic             last_record;
  logic [SEQ_W-1:0] sequence_number;
  logic             word_clk;
  logic             sequence_clk;

  // START
  // The word on write_data is not yet in free_words, so it is reserved here.
  assign records = event_header[COUNT_LSB +: 5];
  assign needed  = 12'(records) + 12'd1 + 12'(write_valid);
  assign start   = !sending && event_valid && 12'(free_words) >= needed;

  assign last_record = sending && remaining == 5'd1;
  assign event_done  = last_record;

  // WORDS
  // The slot read runs one word ahead, so slot_addr rests at 0 between events
  // and the first record follows its header without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      write_valid <= 1'b0;
      event_inc   <= 1'b0;
    end else begin
      if (start)
        sending <= 1'b1;
      else if (last_record)
        sending <= 1'b0;
      write_valid <= start || sending;
      event_inc   <= last_record;
    end
  end

  evb_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (start || sending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 5'd0;
      slot_addr <= 5'd0;
    end else if (start) begin
      remaining <= records;
      slot_addr <= 5'd1;
    end else begin
      remaining <= remaining - 5'd1;
      slot_addr <= last_record ? 5'd0 : slot_addr + 5'd1;
    end
  end

  always_ff @(posedge word_clk) begin
    if (start) begin
      write_data <= {event_header[REC_W-1:SEQ_W], sequence_number};
      write_last <= 1'b0;
    end else begin
      write_data <= slot_data;
      write_last <= last_record;
    end
  end

  // SEQUENCE NUMBER
  evb_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n)
      sequence_number <= '0;
    else
      sequence_number <= sequence_number + SEQ_W'(1);
  end

  // ACTIVITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= sending || write_valid || event_valid;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && records == 5'd0))
        else $error("evb_format: event without records");
      assert (!(write_valid && free_words == 11'd0))
        else $error("evb_format: write into a full FIFO");
    end
  end

endmodule
