// March C- BIST of the two record FIFO banks, bank 0 first.
module beam_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_mode,

  // SRAM BIST PORTS
  output logic [1:0]       select,       // one-hot bank under access
  output logic             write,
  output logic [8:0]       addr,
  output logic [63:0]      wdata,
  output logic [1:0]       capture,      // read data of this bank lands now
  input  logic [1:0][63:0] rdata,        // captured read data per bank

  output logic             running,
  output logic             done,
  output logic             fail
);

  // March C- elements:
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t      phase;
  logic        bank;
  logic [2:0]  element;
  logic        second;                 // second operation at this address
  logic        read_issued;
  logic        read_landed;
  logic        issued_value;
  logic        landed_value;
  logic        issued_bank;
  logic        landed_bank;

  logic        paired;
  logic        down;
  logic        op_read;
  logic        read_one;
  logic        write_one;
  logic        last_addr;
  logic        mismatch;

  // OPERATION
  assign paired    = (element != 3'd0) && (element != 3'd5);
  assign down      = (element == 3'd3) || (element == 3'd4);
  assign op_read   = (element != 3'd0) && !second;
  assign read_one  = (element == 3'd2) || (element == 3'd4);
  assign write_one = (element == 3'd1) || (element == 3'd3);
  assign last_addr = down ? (addr == 9'd0) : (addr == 9'd511);

  assign select  = (phase == RUN) ? (bank ? 2'b10 : 2'b01) : 2'b00;
  assign write   = !op_read;
  assign wdata   = {64{write_one}};
  assign capture = read_issued ? (issued_bank ? 2'b10 : 2'b01) : 2'b00;
  assign running = mbist_mode && (phase != FINISHED);

  // SEQUENCE
  // SETTLE waits one cycle after reset, because the SRAM wrappers forbid an
  // access while their registered BIST mode is still moving.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= IDLE;
      bank    <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      addr    <= 9'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (mbist_mode) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          phase <= RUN;
        end
        RUN: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_addr) begin
              addr <= down ? addr - 9'd1 : addr + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              addr    <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end else begin
              element <= 3'd0;
              addr    <= 9'd0;
              bank    <= 1'b1;
              if (bank) begin
                phase <= DRAIN;
              end
            end
          end
        end
        DRAIN: begin
          if (!read_issued && !read_landed) begin
            phase <= FINISHED;
          end
        end
        FINISHED: begin
          phase <= FINISHED;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // COMPARE
  // Read data is captured by the FIFO's prefetch slots one cycle after the
  // read and compared in the cycle after that.
  assign mismatch = read_landed && (rdata[landed_bank] != {64{landed_value}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_landed  <= 1'b0;
      issued_value <= 1'b0;
      landed_value <= 1'b0;
      issued_bank  <= 1'b0;
      landed_bank  <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      read_issued  <= (phase == RUN) && op_read;
      read_landed  <= read_issued;
      issued_value <= read_one;
      landed_value <= issued_value;
      issued_bank  <= bank;
      landed_bank  <= issued_bank;
      if (phase == DRAIN && !read_issued && !read_landed) begin
        done <= 1'b1;
      end
      if (mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
