// Record FIFO of 1,024 entries in two single-port SRAM banks with a read prefetch.
module beam_fifo
  import evb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             mbist_mode,
  input  logic             jump,           // every record held turns stale

  // WRITE SIDE
  input  logic             in_valid,
  input  rec_t             in_data,
  output logic             in_ready,

  // READ SIDE
  output logic             out_valid,
  output rec_t             out_data,
  output logic             out_stale,
  input  logic             out_pop,

  // FILL LEVEL, FROM THE TRANSIT STAGE TO THE RECORD PORT
  input  logic             record_entered,
  input  logic             record_taken,
  output logic [10:0]      level,
  output logic             full,
  output logic             empty,

  // BIST
  input  logic [1:0]       bist_select,
  input  logic             bist_write,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_wdata,
  input  logic [1:0]       bist_capture,
  output rec_t [1:0]       bist_rdata
);

  logic [10:0]  write_ptr;             // entry index, bank in bit 0
  logic [10:0]  read_ptr;
  logic [2:0]   head_ptr;
  logic [10:0]  count;
  logic         land_valid;
  logic [1:0]   land_slot;
  logic [3:0]   slot_valid;
  rec_t [3:0]   slot_data;
  rec_t [1:0]   bank_rdata;
  logic [10:0]  stale_end;             // first entry written after the last jump
  logic         stale_pending;
  logic         land_stale;
  logic [3:0]   slot_stale;

  logic         write;
  logic         stored;
  logic [2:0]   reserved;
  logic         read;
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic         write_clk;
  logic         read_clk;
  logic         head_clk;
  logic         count_clk;
  logic         stale_clk;

  // ARBITRATION
  // A read goes ahead of a write to its bank, and the transit stage holds
  // the record meanwhile. The two only meet with two or more entries stored
  // ahead of the write, so the wait never delays a release. The fill level
  // keeps the SRAM from overflowing.
  assign stored   = write_ptr != read_ptr;
  assign reserved = read_ptr[2:0] - head_ptr;
  assign read     = stored && !reserved[2];
  assign in_ready = !(read && (write_ptr[0] == read_ptr[0]));
  assign write    = in_valid && in_ready;

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write && (write_ptr[0] == 1'(b));
    assign bank_read[b]  = read && (read_ptr[0] == 1'(b));

    evb_sram_sp u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .mbist_mode  (mbist_mode),
      .access      (bank_write[b] || bank_read[b]),
      .write       (bank_write[b]),
      .addr        (bank_write[b] ? write_ptr[9:1] : read_ptr[9:1]),
      .wdata       (in_data),
      .rdata       (bank_rdata[b]),
      .bist_access (bist_select[b]),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

  // POINTERS
  evb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 11'd1;
    end
  end

  evb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else begin
      read_ptr <= read_ptr + 11'd1;
    end
  end

  evb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (out_pop),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ptr <= '0;
    end else begin
      head_ptr <= head_ptr + 3'd1;
    end
  end

  // FILL LEVEL
  // The level counts the transit stage and the record port's register as
  // well, so that the three together hold at most 1,024 records.
  evb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (record_entered != record_taken),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= record_entered ? count + 11'd1 : count - 11'd1;
    end
  end

  assign level = count;
  assign full  = count[10];
  assign empty = count == '0;

  // STALE ENTRIES
  // Entries already in the SRAM at a jump are marked by the write position
  // of that cycle and turn stale as they are read. Records written later
  // carry the flag in bit 38 of their word.
  evb_clock_gate u_stale_gate (
    .clk         (clk),
    .enable      (jump),
    .test_enable (scan_en),
    .gated_clk   (stale_clk)
  );

  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_end <= '0;
    end else begin
      stale_end <= write_ptr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_pending <= 1'b0;
      land_stale    <= 1'b0;
    end else begin
      if (jump)
        stale_pending <= stored;
      else if (read_ptr == stale_end)
        stale_pending <= 1'b0;
      land_stale <= jump || (stale_pending && (read_ptr != stale_end));
    end
  end

  // PREFETCH SLOTS
  // Slot i takes entries i, i+4, ... so that it reads one bank only and the
  // SRAM output reaches it without a multiplexer. Three slots cover the
  // round trip from read to release, and the count must be even.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_slot  <= '0;
    end else begin
      land_valid <= read;
      land_slot  <= read_ptr[1:0];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    rec_t slot_value;
    logic slot_load;
    logic slot_clk;

    if (i < 2) begin : g_bist
      assign slot_load = (land_valid && (land_slot == 2'(i))) || bist_capture[i];
    end else begin : g_plain
      assign slot_load = land_valid && (land_slot == 2'(i));
    end

    evb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_value <= '0;
      end else begin
        slot_value <= bank_rdata[i % 2];
      end
    end

    assign slot_data[i] = slot_value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[i] <= 1'b0;
      end else if (land_valid && (land_slot == 2'(i))) begin
        slot_valid[i] <= 1'b1;
      end else if (out_pop && (head_ptr[1:0] == 2'(i))) begin
        slot_valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_stale[i] <= 1'b0;
      end else if (land_valid && (land_slot == 2'(i))) begin
        slot_stale[i] <= land_stale || jump;
      end else begin
        slot_stale[i] <= slot_stale[i] || jump;
      end
    end
  end

  assign out_valid  = slot_valid[head_ptr[1:0]];
  assign out_data   = slot_data[head_ptr[1:0]];
  assign out_stale  = slot_stale[head_ptr[1:0]] || out_data[38];
  assign bist_rdata = slot_data[1:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(out_pop && !out_valid))
        else $error("beam_fifo: pop of an empty head");
      assert (count <= 11'd1024)
        else $error("beam_fifo: more than 1024 records");
      assert (!(record_entered && full))
        else $error("beam_fifo: record entered a full FIFO");
      assert (11'(write_ptr - read_ptr) + 11'(reserved) <= count)
        else $error("beam_fifo: stored records exceed the fill level");
      assert (!(land_valid && slot_valid[land_slot]))
        else $error("beam_fifo: read lands on a full slot");
      assert (reserved <= 3'd4)
        else $error("beam_fifo: prefetch overrun");
      assert (!(in_valid && read && (write_ptr[0] == read_ptr[0]) && (write_ptr - read_ptr < 11'd2)))
        else $error("beam_fifo: write waits behind a read of the last stored entry");
    end
  end

endmodule
