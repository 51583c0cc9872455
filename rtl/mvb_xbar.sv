// The crossbar grants each of the twelve banks in the cycle it sees the requests. Lanes come
// first in round-robin order, and every lane that asks for the winner's address is granted
// with it. The bank's writer takes a cycle without lanes, or wins outright once it has waited
// WRITER_WAIT cycles. The granted lanes travel with the command and steer the bank's output
// back to them through two registered AND-OR stages, first within a source and then across.
// While source 1 is 256x8, its write queue is the writer of source 2's banks as well.
module mvb_xbar
  import mvb_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0][3:0]               lane_bank,
  input  logic [LANES-1:0][ADDR_BITS-1:0]     lane_addr,
  output logic [LANES-1:0]                    lane_grant,
  output logic [LANES-1:0][RECORD_BITS-1:0]   lane_record,

  input  logic                                source1_wide,
  input  logic [SOURCES-1:0]                  wr_valid,
  input  logic [SOURCES-1:0][1:0]             wr_bank,
  input  logic                                wr_upper,
  input  logic [SOURCES-1:0][ADDR_BITS-1:0]   wr_addr,
  input  logic [SOURCES-1:0][RECORD_BITS-1:0] wr_data,
  output logic [SOURCES-1:0]                  wr_grant,

  output logic [BANKS-1:0]                    cmd_valid,
  output logic [BANKS-1:0]                    cmd_write,
  output logic [BANKS-1:0][ADDR_BITS-1:0]     cmd_addr,
  output logic [BANKS-1:0][RECORD_BITS-1:0]   cmd_wdata,
  input  logic [BANKS-1:0][RECORD_BITS-1:0]   bank_rdata,

  output logic [LANES-1:0]                    count_conflict
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // pairwise address match
  logic [LANES-1:0][LANES-1:0] same_addr;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_addr[lane][other] = (lane_addr[lane] == lane_addr[other]);
      end
    end
  end

  // writer wait counters
  logic [SOURCES-1:0][2:0] writer_wait_q;
  logic [SOURCES-1:0]      writer_urgent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writer_wait_q <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (!wr_valid[source] || wr_grant[source])
          writer_wait_q[source] <= '0;
        else if (!writer_urgent[source])
          writer_wait_q[source] <= writer_wait_q[source] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      writer_urgent[source] = (writer_wait_q[source] >= 3'(WRITER_WAIT));
    end
  end

  // Writer of each bank group. The select is a local copy of the shape bit, which keeps the long wire from
  // the register file off the request and write data paths.
  logic                                  wide_q;
  logic [SOURCES-1:0]                    group_valid;
  logic [SOURCES-1:0][1:0]               group_bank;
  logic [SOURCES-1:0]                    group_urgent;
  logic [SOURCES-1:0][ADDR_BITS-1:0]     group_addr;
  logic [SOURCES-1:0][RECORD_BITS-1:0]   group_data;

  always_ff @(posedge clk) begin
    wide_q <= source1_wide;
  end

  always_comb begin
    group_valid = wr_valid;
    group_bank = wr_bank;
    group_urgent = writer_urgent;
    group_addr = wr_addr;
    group_data = wr_data;
    group_valid[1] = wr_valid[1] & ~wr_upper;
    if (wide_q) begin
      group_valid[2] = wr_valid[1] & wr_upper;
      group_bank[2] = wr_bank[1];
      group_urgent[2] = writer_urgent[1];
      group_addr[2] = wr_addr[1];
      group_data[2] = wr_data[1];
    end
  end

  // per-bank arbitration
  logic [BANKS-1:0][LANES-1:0]     bank_hit;
  logic [BANKS-1:0][LANES-1:0]     bank_lane_grant;
  logic [BANKS-1:0]                bank_writer_grant;
  logic [BANKS-1:0][LANE_BITS-1:0] bank_winner;
  logic [BANKS-1:0][LANE_BITS-1:0] last_lane_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic                 writer_hit;
      logic                 found;
      logic [LANE_BITS-1:0] winner;
      logic [LANE_BITS-1:0] candidate;

      for (int lane = 0; lane < LANES; lane++) begin
        bank_hit[bank][lane] = lane_valid[lane] & (lane_bank[lane] == 4'(bank));
      end
      writer_hit = group_valid[bank / BANKS_PER_SOURCE] & (group_bank[bank / BANKS_PER_SOURCE] == 2'(bank % BANKS_PER_SOURCE));

      // round-robin from the lane after the last one granted
      found = 1'b0;
      winner = '0;
      for (int step = 1; step <= LANES; step++) begin
        candidate = LANE_BITS'((int'(last_lane_q[bank]) + step) % LANES);
        if (!found && bank_hit[bank][candidate]) begin
          found = 1'b1;
          winner = candidate;
        end
      end
      bank_winner[bank] = winner;

      bank_writer_grant[bank] = writer_hit & (group_urgent[bank / BANKS_PER_SOURCE] | ~found);
      for (int lane = 0; lane < LANES; lane++) begin
        bank_lane_grant[bank][lane] = bank_hit[bank][lane] & ~bank_writer_grant[bank] & same_addr[lane][winner];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_lane_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (|bank_lane_grant[bank])
          last_lane_q[bank] <= bank_winner[bank];
      end
    end
  end

  always_comb begin
    lane_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_grant = lane_grant | bank_lane_grant[bank];
    end
    wr_grant[0] = |bank_writer_grant[0 +: BANKS_PER_SOURCE];
    wr_grant[1] = |bank_writer_grant[BANKS_PER_SOURCE +: BANKS_PER_SOURCE]
                | (wide_q & (|bank_writer_grant[2*BANKS_PER_SOURCE +: BANKS_PER_SOURCE]));
    wr_grant[2] = ~wide_q & (|bank_writer_grant[2*BANKS_PER_SOURCE +: BANKS_PER_SOURCE]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      count_conflict <= '0;
    else
      count_conflict <= lane_valid & ~lane_grant;
  end

  // command registers and return steering
  logic [BANKS-1:0][LANES-1:0] command_lanes_q;
  logic [BANKS-1:0][LANES-1:0] input_lanes_q;
  logic [BANKS-1:0][LANES-1:0] macro_lanes_q;
  logic [BANKS-1:0][LANES-1:0] output_lanes_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= '0;
      cmd_write <= '0;
      command_lanes_q <= '0;
      input_lanes_q <= '0;
      macro_lanes_q <= '0;
      output_lanes_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        cmd_valid[bank] <= (|bank_lane_grant[bank]) | bank_writer_grant[bank];
        cmd_write[bank] <= bank_writer_grant[bank];
      end
      command_lanes_q <= bank_lane_grant;
      input_lanes_q <= command_lanes_q;
      macro_lanes_q <= input_lanes_q;
      output_lanes_q <= macro_lanes_q;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_command
    logic command_clk;

    mvb_clock_gate u_command_gate (
      .clk         (clk),
      .enable      ((|bank_lane_grant[bank]) | bank_writer_grant[bank]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    logic [ADDR_BITS-1:0]   addr_q;
    logic [RECORD_BITS-1:0] wdata_q;

    always_ff @(posedge command_clk) begin
      if (bank_writer_grant[bank])
        addr_q <= group_addr[bank / BANKS_PER_SOURCE];
      else
        addr_q <= lane_addr[bank_winner[bank]];
      wdata_q <= group_data[bank / BANKS_PER_SOURCE];
    end

    assign cmd_addr[bank] = addr_q;
    assign cmd_wdata[bank] = wdata_q;
  end

  // return 1, within a source
  logic [SOURCES-1:0][LANES-1:0]                  source_select;
  logic [SOURCES-1:0][LANES-1:0]                  source_select_q;
  logic [SOURCES-1:0][LANES-1:0][RECORD_BITS-1:0] source_record_q;

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic                   source_clk;
      logic [RECORD_BITS-1:0] source_record;

      always_comb begin
        source_select[source][lane] = 1'b0;
        source_record = '0;
        for (int index = 0; index < BANKS_PER_SOURCE; index++) begin
          source_select[source][lane] = source_select[source][lane] | output_lanes_q[BANKS_PER_SOURCE*source + index][lane];
          source_record = source_record | (bank_rdata[BANKS_PER_SOURCE*source + index] & {RECORD_BITS{output_lanes_q[BANKS_PER_SOURCE*source + index][lane]}});
        end
      end

      mvb_clock_gate u_source_gate (
        .clk         (clk),
        .enable      (source_select[source][lane]),
        .test_enable (scan_en),
        .gated_clk   (source_clk)
      );

      logic [RECORD_BITS-1:0] record_q;

      always_ff @(posedge source_clk) begin
        record_q <= source_record;
      end

      assign source_record_q[source][lane] = record_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      source_select_q <= '0;
    else
      source_select_q <= source_select;
  end

  // return 2, across sources
  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic                   return_clk;
    logic                   return_enable;
    logic [RECORD_BITS-1:0] lane_return;

    always_comb begin
      return_enable = 1'b0;
      lane_return = '0;
      for (int source = 0; source < SOURCES; source++) begin
        return_enable = return_enable | source_select_q[source][lane];
        lane_return = lane_return | (source_record_q[source][lane] & {RECORD_BITS{source_select_q[source][lane]}});
      end
    end

    mvb_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_enable),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    logic [RECORD_BITS-1:0] record_q;

    always_ff @(posedge return_clk) begin
      record_q <= lane_return;
    end

    assign lane_record[lane] = record_q;
  end

endmodule
