// 1,024-word list FIFO in two single-port banks, with the AXI4-Stream master.
module evb_outfifo
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           mbist_mode,

  input  logic           write_valid,
  input  rec_t           write_data,
  input  logic           write_last,
  output logic [10:0]    free_words,
  output logic [10:0]    level,

  output logic [63:0]    m_axis_tdata,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  input  logic           m_axis_tready,

  input  logic [1:0]     bist_select,     // one-hot bank
  input  logic           bist_write,
  input  logic [8:0]     bist_addr,
  input  logic [63:0]    bist_wdata,
  output logic [127:0]   bist_rdata,      // bank j in bits 64*j+63:64*j

  output logic           busy
);

  localparam int          QUEUE_DEPTH = 4;
  localparam int          COUNT_LSB   = 30;
  localparam logic [10:0] CAPACITY    = 11'd1024;

  // BANK PHASE
  logic        phase;

  // WRITE SIDE
  logic        held_valid;
  rec_t        held_data;
  logic [10:0] write_pointer;     // next address to be written to a bank
  logic        write_now;
  rec_t        write_word;
  logic        hold_word;
  logic        held_clk;
  logic        write_pointer_clk;

  // READ SIDE
  logic [10:0] read_pointer;      // next address to be read from a bank
  logic        room;
  logic        read_now;
  logic        read_pointer_clk;
  logic        fetch_valid;       // read issued last cycle
  logic        fetch_bank;
  logic        catch_valid;       // word in a catch register
  logic        catch_bank;
  rec_t        catch_word [2];
  rec_t        catch_out;
  logic [4:0]  remaining;         // records of the current event still to come
  logic        catch_last;
  logic        tracker_clk;

  // PREFETCH QUEUE
  rec_t        queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_clk;

  // OUTPUT REGISTER
  logic        out_load;
  logic        out_from_queue;
  logic        sent;
  logic        out_clk;
  logic        fill_clk;

  // MEMORY PORTS
  rec_t        bank_rdata [2];

  // BANK PHASE
  // A bank takes writes only in cycles of its own phase and reads in the
  // others, so the writer and the reader never meet on one bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // WRITE SIDE
  // A word that arrives out of phase waits one cycle in the holding register.
  assign write_now  = held_valid || (write_valid && write_pointer[0] == phase);
  assign write_word = held_valid ? held_data : write_data;
  assign hold_word  = write_valid && (held_valid || write_pointer[0] != phase);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= hold_word;
  end

  evb_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (hold_word),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= write_data;
  end

  evb_clock_gate u_gate_write_pointer (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n)
      write_pointer <= 11'd0;
    else
      write_pointer <= write_pointer + 11'd1;
  end

  // READ SIDE
  // Room is counted for every word already fetched, so a caught word can
  // always enter the queue.
  assign room     = 32'(queue_count) + 32'(fetch_valid) + 32'(catch_valid) < QUEUE_DEPTH;
  assign read_now = read_pointer[0] != phase && read_pointer != write_pointer && room && !mbist_mode;

  evb_clock_gate u_gate_read_pointer (
    .clk         (clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n)
      read_pointer <= 11'd0;
    else
      read_pointer <= read_pointer + 11'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_bank  <= 1'b0;
      catch_valid <= 1'b0;
      catch_bank  <= 1'b0;
    end else begin
      fetch_valid <= read_now;
      fetch_bank  <= read_pointer[0];
      catch_valid <= fetch_valid;
      catch_bank  <= fetch_bank;
    end
  end

  // Read data goes straight into a catch register of its own bank.
  for (genvar j = 0; j < 2; j++) begin : g_catch
    logic catch_clk;
    rec_t caught;

    evb_clock_gate u_gate_catch (
      .clk         (clk),
      .enable      (fetch_valid && fetch_bank == 1'(j)),
      .test_enable (scan_en),
      .gated_clk   (catch_clk)
    );

    always_ff @(posedge catch_clk) begin
      caught <= bank_rdata[j];
    end

    assign catch_word[j] = caught;
  end

  assign catch_out = catch_word[catch_bank];

  // END OF EVENT
  // The header's count field says how many records follow, so the last flag
  // is rebuilt here instead of being stored beside every word.
  assign catch_last = (remaining == 5'd0) ? catch_out[COUNT_LSB +: 5] == 5'd0 : remaining == 5'd1;

  evb_clock_gate u_gate_tracker (
    .clk         (clk),
    .enable      (catch_valid),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  always_ff @(posedge tracker_clk or negedge rst_n) begin
    if (!rst_n)
      remaining <= 5'd0;
    else if (remaining == 5'd0)
      remaining <= catch_out[COUNT_LSB +: 5];
    else
      remaining <= remaining - 5'd1;
  end

  // PREFETCH QUEUE
  assign out_from_queue = queue_count != 3'd0;
  assign out_load       = (!m_axis_tvalid || m_axis_tready) && (out_from_queue || catch_valid);
  assign queue_push     = catch_valid && !(out_load && !out_from_queue);
  assign queue_pop      = out_load && out_from_queue;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clk;
    rec_t entry_data;
    logic entry_last;

    evb_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (queue_push && queue_tail == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= catch_out;
      entry_last <= catch_last;
    end

    assign queue_data[e] = entry_data;
    assign queue_last[e] = entry_last;
  end

  evb_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_push || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // OUTPUT REGISTER
  assign sent = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      m_axis_tvalid <= 1'b0;
    else if (!m_axis_tvalid || m_axis_tready)
      m_axis_tvalid <= out_from_queue || catch_valid;
  end

  evb_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= 64'd0;
      m_axis_tlast <= 1'b0;
    end else if (out_from_queue) begin
      m_axis_tdata <= queue_data[queue_head];
      m_axis_tlast <= queue_last[queue_head];
    end else begin
      m_axis_tdata <= catch_out;
      m_axis_tlast <= catch_last;
    end
  end

  // FILL LEVEL
  evb_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (write_valid || sent),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      level      <= 11'd0;
      free_words <= CAPACITY;
    end else begin
      level      <= level + 11'(write_valid) - 11'(sent);
      free_words <= free_words - 11'(write_valid) + 11'(sent);
    end
  end

  // MEMORY BANKS
  for (genvar j = 0; j < 2; j++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_now && phase == 1'(j);
    assign bank_read  = read_now && phase != 1'(j);

    evb_sram_sp u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .mbist_mode  (mbist_mode),
      .access      (bank_write || bank_read),
      .write       (bank_write),
      .addr        (bank_write ? write_pointer[9:1] : read_pointer[9:1]),
      .wdata       (write_word),
      .rdata       (bank_rdata[j]),
      .bist_access (bist_select[j]),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    assign bist_rdata[64*j +: 64] = bank_rdata[j];
  end

  // ACTIVITY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= level != 11'd0 || write_valid;
  end

  // CHECKS
  // The write side follows the event structure too, to show that the rebuilt
  // last flag matches the one the formatter gave.
  logic [4:0] write_remaining;
  logic       inside_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_remaining <= 5'd0;
    else if (write_valid && write_remaining == 5'd0)
      write_remaining <= write_data[COUNT_LSB +: 5];
    else if (write_valid)
      write_remaining <= write_remaining - 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inside_event <= 1'b0;
    else if (sent)
      inside_event <= !m_axis_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(inside_event && !m_axis_tvalid))
        else $error("evb_outfifo: gap inside an event");
      assert (!(held_valid && write_pointer[0] != phase))
        else $error("evb_outfifo: held word out of phase");
      assert (!(write_valid && free_words == 11'd0))
        else $error("evb_outfifo: write into a full FIFO");
      assert (!(queue_push && !queue_pop && queue_count == 3'(QUEUE_DEPTH)))
        else $error("evb_outfifo: prefetch queue overflow");
      assert (!(write_valid && write_last != (write_remaining == 5'd0 ? write_data[COUNT_LSB +: 5] == 5'd0
                                                                        : write_remaining == 5'd1)))
        else $error("evb_outfifo: write_last does not match the header count");
    end
  end

endmodule
