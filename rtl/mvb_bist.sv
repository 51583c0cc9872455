// Memory BIST: March C- over the twelve bank macros in parallel, with all-zero and all-one words.
// A start drains the block through quiesce, then drives one command per cycle to every slice and raises check
// three cycles later, when the read word sits in the slice output register. Mismatches collect per bank, and at
// the end the windows are cleared as at a core reset before the block is released.
module mvb_bist
  import mvb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic                 block_idle,

  output logic                 quiesce,
  output logic                 active,
  output logic                 ce,
  output logic                 we,
  output logic [ADDR_BITS-1:0] addr,
  output logic                 wdata,
  output logic                 check,
  output logic                 expect_bit,
  input  logic [BANKS-1:0]     mismatch,

  output logic                 running,
  output logic                 done,
  output logic                 pass,
  output logic [BANKS-1:0]     fail_banks,
  output logic                 windows_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int READ_LATENCY = 3;

  // Wait a few cycles after quiesce rises before trusting block_idle, so a request taken at that edge shows up.
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;

  // The flush covers the read latency, a registered mismatch in the slice and our own two stages.
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH,
    CLEAR
  } state_t;

  // clock gate
  logic bist_clk;
  logic bist_enable;

  // The gate also opens while reset_n is low, because the reset below is synchronous.
  assign bist_enable = running | start | !reset_n;

  mvb_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  state_t                  state;
  logic [2:0]              element;
  logic                    second_step;
  logic [ADDR_BITS-1:0]    address;
  logic [3:0]              wait_count;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0] expect_pipe;
  logic [BANKS-1:0]        mismatch_q;

  // march element decode
  logic descending;
  logic two_steps;
  logic step_read;
  logic step_data;
  logic last_address;
  logic next_descending;

  assign descending = element == 3'd3 || element == 3'd4;
  assign two_steps = element != 3'd0 && element != LAST_ELEMENT;
  assign step_read = element != 3'd0 && !second_step;

  // Odd elements read zeros and write ones, even elements read ones and write zeros.
  assign step_data = step_read ? !element[0] : element[0];

  assign last_address = descending ? address == '0 : address == '1;
  assign next_descending = element == 3'd2 || element == 3'd3;

  always_ff @(posedge bist_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      element <= '0;
      second_step <= 1'b0;
      address <= '0;
      wait_count <= '0;
      read_pipe <= '0;
      expect_pipe <= '0;
      mismatch_q <= '0;
      quiesce <= 1'b0;
      active <= 1'b0;
      ce <= 1'b0;
      we <= 1'b0;
      addr <= '0;
      wdata <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail_banks <= '0;
      windows_clear <= 1'b0;
    end else begin
      // read alignment and result collection
      read_pipe <= {read_pipe[READ_LATENCY-2:0], ce & !we};
      expect_pipe <= {expect_pipe[READ_LATENCY-2:0], wdata};
      mismatch_q <= mismatch;
      fail_banks <= fail_banks | mismatch_q;

      ce <= 1'b0;
      we <= 1'b0;

      case (state)
        DRAIN: begin
          if (wait_count != SETTLE_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else if (block_idle) begin
            active <= 1'b1;
            element <= '0;
            second_step <= 1'b0;
            address <= '0;
            state <= MARCH;
          end
        end

        MARCH: begin
          ce <= 1'b1;
          we <= !step_read;
          addr <= address;
          wdata <= step_data;

          if (two_steps && !second_step) begin
            second_step <= 1'b1;
          end else begin
            second_step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              wait_count <= '0;
              state <= FLUSH;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? '1 : '0;
            end
          end
        end

        FLUSH: begin
          if (wait_count != FLUSH_CYCLES) begin
            wait_count <= wait_count + 4'd1;
          end else begin
            active <= 1'b0;
            windows_clear <= 1'b1;
            state <= CLEAR;
          end
        end

        CLEAR: begin
          windows_clear <= 1'b0;
          quiesce <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
          pass <= !(|fail_banks);
          state <= IDLE;
        end

        // idle
        default: begin
          if (start) begin
            running <= 1'b1;
            quiesce <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail_banks <= '0;
            wait_count <= '0;
            state <= DRAIN;
          end
        end
      endcase
    end
  end

  assign check = read_pipe[READ_LATENCY-1];
  assign expect_bit = expect_pipe[READ_LATENCY-1];

endmodule
