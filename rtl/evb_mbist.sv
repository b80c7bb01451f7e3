// March C- BIST for the top's five SRAMs, one at a time.
module evb_mbist (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           mbist_mode,

  output logic [4:0]     select,          // one-hot: histograms 0 to 2, output banks 0 and 1
  output logic           write,
  output logic [8:0]     addr,
  output logic [63:0]    wdata,
  input  logic [95:0]    hist_rdata,      // histogram i in bits 32*i+31:32*i
  input  logic [127:0]   fifo_rdata,      // bank j in bits 64*j+63:64*j

  output logic           done,
  output logic           fail
);

  typedef enum logic [2:0] {
    START,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED,
    OFF
  } state_t;

  // March elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 down r0.
  state_t      state;
  logic [2:0]  element;
  logic        second;            // second operation of a read-write element
  logic        two_operations;
  logic        descending;
  logic        wide;
  logic [8:0]  last_addr;
  logic        at_end;
  logic        step_done;
  logic [2:0]  next_element;

  logic [4:0]  read_select;       // SRAM whose read data arrives this cycle
  logic        read_expect;
  logic [63:0] captured;
  logic        check;
  logic        check_expect;
  logic        check_wide;
  logic [63:0] selected_rdata;
  logic        mismatch;

  // MARCH DECODE
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending     = element >= 3'd3;
  assign wide           = select[3] || select[4];
  assign last_addr      = wide ? 9'd511 : 9'd255;
  assign at_end         = descending ? addr == 9'd0 : addr == last_addr;
  assign step_done      = !two_operations || second;
  assign next_element   = element + 3'd1;

  assign write = element == 3'd0 || second;
  assign wdata = {64{element[0]}};

  // SEQUENCE
  // The SRAM wrappers block every access for two cycles after BIST_EN rises,
  // so the first access waits in SETTLE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= START;
      select  <= '0;
      element <= '0;
      second  <= 1'b0;
      addr    <= '0;
    end else begin
      case (state)
        START: begin
          if (mbist_mode)
            state <= SETTLE;
          else
            state <= OFF;
        end

        SETTLE: begin
          select <= 5'b00001;
          state  <= RUN;
        end

        RUN: begin
          if (!step_done) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!at_end) begin
              if (descending)
                addr <= addr - 9'd1;
              else
                addr <= addr + 9'd1;
            end else if (element != 3'd5) begin
              element <= next_element;
              if (next_element >= 3'd3)
                addr <= last_addr;
              else
                addr <= '0;
            end else begin
              element <= '0;
              addr    <= '0;
              select  <= {select[3:0], 1'b0};
              if (select[4])
                state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (read_select == '0 && !check)
            state <= FINISHED;
        end

        default: ;
      endcase
    end
  end

  assign done = state == FINISHED;

  // READ CAPTURE
  // Read data goes into a register through a one-hot AND-OR select only,
  // because the 512x64 read alone takes most of the cycle.
  always_comb begin
    selected_rdata = '0;
    for (int i = 0; i < 3; i++) begin
      if (read_select[i])
        selected_rdata[31:0] = selected_rdata[31:0] | hist_rdata[32*i +: 32];
    end
    for (int j = 0; j < 2; j++) begin
      if (read_select[3+j])
        selected_rdata = selected_rdata | fifo_rdata[64*j +: 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select  <= '0;
      read_expect  <= 1'b0;
      captured     <= '0;
      check        <= 1'b0;
      check_expect <= 1'b0;
      check_wide   <= 1'b0;
    end else begin
      if (state == RUN && !write)
        read_select <= select;
      else
        read_select <= '0;
      read_expect  <= !element[0];
      captured     <= selected_rdata;
      check        <= read_select != '0;
      check_expect <= read_expect;
      check_wide   <= read_select[3] || read_select[4];
    end
  end

  // COMPARE
  assign mismatch = check && (captured[31:0] != {32{check_expect}}
                              || (check_wide && captured[63:32] != {32{check_expect}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
