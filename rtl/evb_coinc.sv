// Coincidence window and event slots in two banks.
module evb_coinc
  import evb_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           in_valid,
  output logic           in_ready,
  input  rec_t           in_data,

  input  ts_t            ts_now,
  input  logic [1:0]     primary,
  input  logic [7:0]     window,
  input  logic [7:0]     guard,
  input  logic [11:0]    holdoff,
  input  logic [15:0]    release_lag,
  input  logic           upstream_empty,  // top merge empty and every rec_valid low

  // HISTOGRAM UPDATES
  output logic           hist_valid,
  output logic [1:0]     hist_index,      // histogram 0 to 2
  output logic [7:0]     hist_bin,

  // CLOSED EVENT TO THE FORMATTER
  output logic           event_valid,
  output rec_t           event_header,    // sequence field zero
  input  logic           event_done,      // formatter has read the bank
  input  logic [4:0]     slot_addr,
  output rec_t           slot_data,       // one cycle after slot_addr

  output logic           unmatched_inc,
  output logic           dropped_inc,
  output logic           doublet_inc,
  output logic           window_open,
  output logic           busy
);

  localparam int BEAM_LSB = CH_LSB + 3;
  localparam int COUNT_W  = 5;

  typedef struct packed {
    logic       earlier;
    logic       beyond;
    logic       in_guard;
    logic [7:0] bin;
  } place_t;

  // Position of a record against a window opened at time t.
  function automatic place_t place(ts_t x, ts_t t, ts_t now, logic [7:0] length, logic [7:0] guard_length);
    place_t result;
    ts_t    distance;
    distance        = x - t;
    result.earlier  = top_key(x, now) < top_key(t, now);
    result.beyond   = distance >= ts_t'(length);
    result.in_guard = distance <= ts_t'(guard_length);
    result.bin      = distance[7:0];
    return result;
  endfunction

  // INPUT STAGE
  logic             stage_valid;
  rec_t             stage_data;
  place_t           stage_place;
  logic             stage_load;
  logic             stage_clk;
  place_t           place_window;
  place_t           place_stage;

  // WINDOW AND BANKS
  ts_t              bank_time [2];
  logic [4:0]       bank_channel [2];
  logic [COUNT_W-1:0] bank_count [2];
  logic [1:0]       bank_doublet;
  logic [1:0]       bank_overflow;
  logic [7:0]       bank_dropped [2];
  rec_t             slot_value [2][N_SLOTS];
  rec_t             slot_pick;
  logic             fill_bank;
  logic             drain_bank;
  logic [1:0]       bank_closed;
  ts_t              window_time;
  ts_t              window_age;
  logic [23:0]      timeout_limit;

  // DECISION
  logic             is_primary;
  logic             new_bank;
  logic             new_bank_free;
  logic             in_open;
  logic             is_late;
  logic             is_beyond;
  logic             joins_primary;
  logic             is_doublet;
  logic             joins_secondary;
  logic             no_window;
  logic             opens;
  logic             unmatched;
  logic             joins;
  logic [COUNT_W-1:0] fill_count;
  logic             has_slot;
  logic             slot_write;
  logic             drops;
  logic             timeout;
  logic             closes;
  logic             consume;
  logic [1:0]       hist_next;
  logic             hist_clk;
  logic             slot_data_clk;

  // INPUT STAGE
  // The position against both possible windows is computed one cycle ahead,
  // so the decision itself only reads registers.
  assign window_time  = bank_time[fill_bank];
  assign place_window = place(rec_ts(in_data), window_time, ts_now, window, guard);
  assign place_stage  = place(rec_ts(in_data), rec_ts(stage_data), ts_now, window, guard);

  assign in_ready   = (!stage_valid || consume) && !(&bank_closed);
  assign stage_load = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (!stage_valid || consume)
      stage_valid <= stage_load;
  end

  evb_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data  <= in_data;
    stage_place <= opens ? place_stage : place_window;
  end

  // DECISION
  assign is_primary    = stage_data[BEAM_LSB +: 2] == primary;
  assign new_bank      = window_open ? !fill_bank : fill_bank;
  assign new_bank_free = !bank_closed[new_bank];

  assign in_open         = stage_valid && window_open;
  assign is_late         = in_open && stage_place.earlier;
  assign is_beyond       = in_open && !stage_place.earlier && stage_place.beyond;
  assign joins_primary   = in_open && !stage_place.earlier && !stage_place.beyond && is_primary && stage_place.in_guard;
  assign is_doublet      = in_open && !stage_place.earlier && !stage_place.beyond && is_primary && !stage_place.in_guard;
  assign joins_secondary = in_open && !stage_place.earlier && !stage_place.beyond && !is_primary;

  // A record that closes the window is then taken as if no window were open.
  assign no_window = stage_valid && (!window_open || is_beyond || is_doublet);
  assign opens     = no_window && is_primary && new_bank_free;
  assign unmatched = is_late || (no_window && !is_primary);
  assign joins     = joins_primary || joins_secondary;
  assign consume   = stage_valid && !(no_window && is_primary && !new_bank_free);

  assign fill_count = bank_count[fill_bank];
  assign has_slot   = fill_count < COUNT_W'(N_SLOTS);
  assign slot_write = joins && has_slot;
  assign drops      = joins && !has_slot;

  // TIMEOUT
  assign window_age    = top_age(window_time, ts_now);
  assign timeout_limit = 24'(window) + 24'(release_lag) + 24'(holdoff) + 24'd16;
  assign timeout       = window_open && !stage_valid && !in_valid && upstream_empty && window_age >= timeout_limit;
  assign closes        = is_beyond || is_doublet || timeout;

  // WINDOW STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      fill_bank   <= 1'b0;
      drain_bank  <= 1'b0;
      bank_closed <= 2'b00;
    end else begin
      if (opens)
        window_open <= 1'b1;
      else if (closes)
        window_open <= 1'b0;
      if (closes)
        fill_bank <= !fill_bank;
      if (event_done)
        drain_bank <= !drain_bank;
      for (int b = 0; b < 2; b++) begin
        if (closes && fill_bank == 1'(b))
          bank_closed[b] <= 1'b1;
        else if (event_done && drain_bank == 1'(b))
          bank_closed[b] <= 1'b0;
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    ts_t                time_of_window;
    logic [4:0]         channel;
    logic [COUNT_W-1:0] count;
    logic               doublet;
    logic               overflow;
    logic [7:0]         dropped;
    logic               open_here;
    logic               fill_here;
    logic               head_load;
    logic               tally_load;
    logic               head_clk;
    logic               tally_clk;

    assign bank_time[b]     = time_of_window;
    assign bank_channel[b]  = channel;
    assign bank_count[b]    = count;
    assign bank_doublet[b]  = doublet;
    assign bank_overflow[b] = overflow;
    assign bank_dropped[b]  = dropped;

    assign open_here  = opens && new_bank == 1'(b);
    assign fill_here  = window_open && fill_bank == 1'(b);
    assign head_load  = open_here;
    assign tally_load = open_here || (fill_here && (joins || is_doublet));

    evb_clock_gate u_gate_head (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      time_of_window <= rec_ts(stage_data);
      channel        <= stage_data[CH_LSB +: 5];
    end

    evb_clock_gate u_gate_tally (
      .clk         (clk),
      .enable      (tally_load),
      .test_enable (scan_en),
      .gated_clk   (tally_clk)
    );

    always_ff @(posedge tally_clk) begin
      if (open_here) begin
        count    <= COUNT_W'(1);
        doublet  <= 1'b0;
        overflow <= 1'b0;
        dropped  <= 8'd0;
      end else begin
        if (slot_write)
          count <= count + COUNT_W'(1);
        if (is_doublet)
          doublet <= 1'b1;
        if (drops)
          overflow <= 1'b1;
        if (drops && dropped != 8'hFF)
          dropped <= dropped + 8'd1;
      end
    end

    // SLOTS
    for (genvar j = 0; j < N_SLOTS; j++) begin : g_slot
      logic write_here;
      logic slot_clk;
      rec_t slot;

      assign write_here = (open_here && j == 0) || (fill_here && slot_write && count == COUNT_W'(j));

      evb_clock_gate u_gate_slot (
        .clk         (clk),
        .enable      (write_here),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot <= stage_data;
      end

      assign slot_value[b][j] = slot;
    end
  end

  // HISTOGRAM UPDATES
  assign hist_next = (stage_data[BEAM_LSB +: 2] < primary) ? stage_data[BEAM_LSB +: 2] : stage_data[BEAM_LSB +: 2] - 2'd1;

  evb_clock_gate u_gate_hist (
    .clk         (clk),
    .enable      (joins_secondary),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    hist_index <= hist_next;
    hist_bin   <= stage_place.bin;
  end

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid    <= 1'b0;
      unmatched_inc <= 1'b0;
      dropped_inc   <= 1'b0;
      doublet_inc   <= 1'b0;
      busy          <= 1'b0;
    end else begin
      hist_valid    <= joins_secondary;
      unmatched_inc <= unmatched;
      dropped_inc   <= drops;
      doublet_inc   <= is_doublet;
      busy          <= stage_valid || window_open || |bank_closed || in_valid;
    end
  end

  // CLOSED EVENT
  assign event_valid  = bank_closed[drain_bank];
  assign event_header = {bank_time[drain_bank], bank_channel[drain_bank], bank_count[drain_bank],
                         bank_doublet[drain_bank], bank_overflow[drain_bank], bank_dropped[drain_bank], 20'd0};

  always_comb begin
    slot_pick = '0;
    for (int j = 0; j < N_SLOTS; j++) begin
      if (slot_addr == 5'(j))
        slot_pick = slot_value[drain_bank][j];
    end
  end

  evb_clock_gate u_gate_slot_data (
    .clk         (clk),
    .enable      (event_valid),
    .test_enable (scan_en),
    .gated_clk   (slot_data_clk)
  );

  always_ff @(posedge slot_data_clk) begin
    slot_data <= slot_pick;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(event_done && !event_valid))
        else $error("evb_coinc: event_done without a closed event");
      assert (!(window_open && fill_count > COUNT_W'(N_SLOTS)))
        else $error("evb_coinc: slot count beyond N_SLOTS");
      assert (!(window_open && bank_closed[fill_bank]))
        else $error("evb_coinc: window open in a closed bank");
    end
  end

endmodule
