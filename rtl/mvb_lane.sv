// A fetch lane locates each request in its source, reads the record through the crossbar and
// scales the record's vectors as HEVC TMVP does. Stages 1 to 4 hold while the fetch at stage 4
// waits for the scoreboard, a credit or a bank, and a skid register behind the registered ready
// catches the request that arrives as the stall begins. Past stage 4 we never stall, because
// every fetch that leaves stage 4 holds a credit for one of the 12 response queue entries.
module mvb_lane
  import mvb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   quiesce,

  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_BITS-1:0]    req_data,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [RSP_BITS-1:0]    rsp_data,

  output logic [1:0]             query_source,
  output logic [TAG_BITS-1:0]    query_tag,
  output logic [6:0]             query_ctu_row,
  output logic [6:0]             query_ctu_col,
  input  logic                   query_ready,

  output logic                   bank_valid,
  output logic [3:0]             bank_select,
  output logic [ADDR_BITS-1:0]   bank_addr,
  input  logic                   bank_grant,
  input  logic [RECORD_BITS-1:0] record,

  output logic                   count_found,
  output logic                   count_absent,
  output logic                   count_late,
  output logic                   idle
);

  localparam int POSITION_BITS = 30;
  localparam int RETURN_DEPTH = 6;
  localparam int SLOTS = RSP_QUEUE_DEPTH - 1;

  // request fields that ride along to the select stage
  typedef struct packed {
    logic       col_from_l0;
    logic       no_backward;
    logic [7:0] tb0;
    logic [7:0] tb1;
    logic       lt0;
    logic       lt1;
  } tmvp_t;

  // magnitude of tx, indexed by td as an 8-bit signed value
  function automatic logic [255:0][14:0] tx_table();
    for (int code = 0; code < 256; code++) begin
      int distance;
      distance = (code < 128) ? code : 256 - code;
      tx_table[code] = (distance == 0) ? 15'd0 : 15'((16384 + distance / 2) / distance);
    end
  endfunction

  localparam logic [255:0][14:0] TX_TABLE = tx_table();

  function automatic logic [8:0] clamp_block(logic signed [12:0] value, logic [8:0] low, logic [8:0] high);
    if (value > $signed({4'b0000, high}))
      return high;
    else if (value < $signed({4'b0000, low}))
      return low;
    else
      return value[8:0];
  endfunction

  // One level of 3:2 carry-save adders over the first count rows, modulo 2^31
  function automatic logic [16:0][30:0] compress(logic [16:0][30:0] rows, int count);
    int groups;
    groups = count / 3;
    compress = '0;
    for (int group = 0; group < 6; group++) begin
      if (group < groups) begin
        compress[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
        compress[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2]) |
                                   (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
      end
    end
    for (int row = 0; row < 17; row++) begin
      if (row >= 3 * groups && row < count)
        compress[2 * groups + row - 3 * groups] = rows[row];
    end
  endfunction

  // reduces count rows to two
  function automatic logic [1:0][30:0] carry_save(logic [16:0][30:0] rows, int count);
    logic [16:0][30:0] level;
    int remaining;
    level = rows;
    remaining = count;
    for (int step = 0; step < 6; step++) begin
      if (remaining > 2) begin
        level = compress(level, remaining);
        remaining = 2 * (remaining / 3) + remaining % 3;
      end
    end
    carry_save = {level[1], level[0]};
  endfunction

  logic       in_valid;
  logic       ready_q;
  logic       advance_port;
  logic       advance_locate;
  logic       advance_block;
  logic       advance_issue;
  logic       issue_leave;
  logic [3:0] owed_q;
  logic       credit_ok;

  assign req_ready = ready_q;
  assign in_valid = req_valid & req_ready;

  // skid and port registers
  logic                skid_valid_q;
  logic [REQ_BITS-1:0] skid_data_q;
  logic                skid_next;
  logic                skid_clk;
  logic                port_valid_q;
  logic [REQ_BITS-1:0] port_data_q;
  logic                port_clk;

  assign skid_next = skid_valid_q ? ~advance_port : (in_valid & ~advance_port);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_next;
      if (advance_port)
        port_valid_q <= skid_valid_q | in_valid;
      ready_q <= ~skid_next & ~quiesce;
    end
  end

  mvb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_valid & ~advance_port),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= req_data;
  end

  mvb_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (advance_port & (skid_valid_q | in_valid)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= skid_valid_q ? skid_data_q : req_data;
  end

  // locate, first stage
  logic [1:0]  port_source;
  logic        port_set;
  logic [12:0] port_x;
  logic [12:0] port_y;
  logic        port_other;
  logic        port_kind;
  logic [8:0]  port_width;
  logic [8:0]  port_height;
  logic [15:0] port_scale_x;
  logic [15:0] port_scale_y;
  tmvp_t       port_tmvp;

  assign port_source = port_data_q[REQ_SOURCE +: 2];
  assign port_set = port_data_q[REQ_SET];
  assign port_x = port_data_q[REQ_X +: 13];
  assign port_y = port_data_q[REQ_Y +: 13];
  assign port_other = (port_source == 2'd1) | (port_source == 2'd2);
  assign port_kind = (port_source == 2'd2) ? cfg.sources[2].kind : cfg.sources[1].kind;
  assign port_scale_x = (port_source == 2'd2) ? cfg.sources[2].scale_x : cfg.sources[1].scale_x;
  assign port_scale_y = (port_source == 2'd2) ? cfg.sources[2].scale_y : cfg.sources[1].scale_y;
  assign port_tmvp.col_from_l0 = port_data_q[REQ_COL_FROM_L0];
  assign port_tmvp.no_backward = port_data_q[REQ_NO_BACKWARD];
  assign port_tmvp.tb0 = port_data_q[REQ_TB0 +: 8];
  assign port_tmvp.tb1 = port_data_q[REQ_TB1 +: 8];
  assign port_tmvp.lt0 = port_data_q[REQ_LT0];
  assign port_tmvp.lt1 = port_data_q[REQ_LT1];

  always_comb begin
    case (port_source)
      2'd1: begin
        port_width = cfg.sources[1].width_blocks;
        port_height = cfg.sources[1].height_blocks;
      end
      2'd2: begin
        port_width = cfg.sources[2].width_blocks;
        port_height = cfg.sources[2].height_blocks;
      end
      default: begin
        port_width = cfg.current_width_blocks;
        port_height = cfg.current_height_blocks;
      end
    endcase
  end

  logic                            port_view;
  logic                            port_layer;
  logic signed [14:0]              offset_x;
  logic signed [14:0]              offset_y;
  logic signed [15:0]              shifted_x;
  logic signed [15:0]              shifted_y;
  logic [1:0][POSITION_BITS-1:0]   position_x;
  logic [1:0][POSITION_BITS-1:0]   position_y;
  logic [8:0]                      high_x;
  logic [8:0]                      high_y;
  logic [8:0]                      low_y;
  logic [8:0]                      row_top;
  logic [8:0]                      row_bottom;
  logic [8:0]                      picture_bottom;

  assign port_view = port_other & (port_kind == KIND_VIEW);
  assign port_layer = port_other & (port_kind == KIND_LAYER);

  // (dv + 2) >> 2 with the sum kept one bit wider
  assign offset_x = port_view ? ($signed({port_data_q[REQ_DV_X + 13], port_data_q[REQ_DV_X +: 14]}) + 15'sd2) >>> 2 : 15'sd0;
  assign offset_y = port_view ? ($signed({{7{port_data_q[REQ_DV_Y + 7]}}, port_data_q[REQ_DV_Y +: 8]}) + 15'sd2) >>> 2 : 15'sd0;
  assign shifted_x = $signed({3'b000, port_x}) + 16'(offset_x);
  assign shifted_y = $signed({3'b000, port_y}) + 16'(offset_y);

  // One rounding shift serves both kinds, because sample positions sit at the product's binary
  // point. The position and its rounding term are left in carry-save form for the next stage.
  always_comb begin
    logic [16:0][30:0] rows_x;
    logic [16:0][30:0] rows_y;
    logic [1:0][30:0]  reduced_x;
    logic [1:0][30:0]  reduced_y;

    rows_x = '0;
    rows_y = '0;
    if (port_layer) begin
      for (int bit_index = 0; bit_index < 13; bit_index++) begin
        rows_x[bit_index] = port_x[bit_index] ? 31'(port_scale_x) << bit_index : 31'd0;
        rows_y[bit_index] = port_y[bit_index] ? 31'(port_scale_y) << bit_index : 31'd0;
      end
    end else begin
      rows_x[0] = 31'({shifted_x, 14'b0});
      rows_y[0] = 31'({shifted_y, 14'b0});
    end
    rows_x[13] = 31'd8192;
    rows_y[13] = 31'd8192;
    reduced_x = carry_save(rows_x, 14);
    reduced_y = carry_save(rows_y, 14);
    position_x = {reduced_x[1][POSITION_BITS-1:0], reduced_x[0][POSITION_BITS-1:0]};
    position_y = {reduced_y[1][POSITION_BITS-1:0], reduced_y[0][POSITION_BITS-1:0]};
  end

  // The clamp works in blocks because every bound falls on a block edge. A width or height
  // of zero wraps to 511 and leaves the position unclamped.
  assign high_x = port_width - 9'd1;
  assign picture_bottom = port_height - 9'd1;
  assign row_top = {port_y[12:6], 2'b00};
  assign row_bottom = {port_y[12:6], 2'b11};
  assign high_y = (port_view && row_bottom < picture_bottom) ? row_bottom : picture_bottom;
  assign low_y = (port_view && row_top < high_y) ? row_top : (port_view ? high_y : 9'd0);

  logic                            locate_valid_q;
  logic                            locate_clk;
  logic [1:0]                      locate_source_q;
  logic                            locate_set_q;
  tmvp_t                           locate_tmvp_q;
  logic [1:0][POSITION_BITS-1:0]   locate_x_q;
  logic [1:0][POSITION_BITS-1:0]   locate_y_q;
  logic [8:0]                      locate_high_x_q;
  logic [8:0]                      locate_high_y_q;
  logic [8:0]                      locate_low_y_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      locate_valid_q <= 1'b0;
    else if (advance_locate)
      locate_valid_q <= port_valid_q;
  end

  mvb_clock_gate u_locate_gate (
    .clk         (clk),
    .enable      (advance_locate & port_valid_q),
    .test_enable (scan_en),
    .gated_clk   (locate_clk)
  );

  // Source 2 has no window while source 1 is 256x8, so its fetches go on as source 3 and are answered absent.
  always_ff @(posedge locate_clk) begin
    locate_source_q <= (port_source == 2'd2 && cfg.sources[1].shape == SHAPE_256X8) ? 2'd3 : port_source;
    locate_set_q <= port_set;
    locate_tmvp_q <= port_tmvp;
    locate_x_q <= position_x;
    locate_y_q <= position_y;
    locate_high_x_q <= high_x;
    locate_high_y_q <= high_y;
    locate_low_y_q <= low_y;
  end

  // locate, second stage
  logic signed [12:0] rounded_x;
  logic signed [12:0] rounded_y;
  logic [8:0]         column;
  logic [8:0]         row;

  logic [POSITION_BITS-1:0] position_sum_x;
  logic [POSITION_BITS-1:0] position_sum_y;

  assign position_sum_x = locate_x_q[0] + locate_x_q[1];
  assign position_sum_y = locate_y_q[0] + locate_y_q[1];
  assign rounded_x = 13'($signed(position_sum_x) >>> 18);
  assign rounded_y = 13'($signed(position_sum_y) >>> 18);
  assign column = clamp_block(rounded_x, 9'd0, locate_high_x_q);
  assign row = clamp_block(rounded_y, locate_low_y_q, locate_high_y_q);

  logic       block_valid_q;
  logic       block_clk;
  logic [1:0] block_source_q;
  logic       block_set_q;
  tmvp_t      block_tmvp_q;
  logic [8:0] block_x_q;
  logic [8:0] block_y_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      block_valid_q <= 1'b0;
    else if (advance_block)
      block_valid_q <= locate_valid_q;
  end

  mvb_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (advance_block & locate_valid_q),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_source_q <= locate_source_q;
    block_set_q <= locate_set_q;
    block_tmvp_q <= locate_tmvp_q;
    block_x_q <= column;
    block_y_q <= row;
  end

  // map the block to its bank, address, pos_hi and tags
  logic                 block_wide;
  logic [8:0]           block_height;
  logic                 block_rows_odd;
  logic                 block_flip;
  logic                 block_upper;
  logic [1:0]           block_group;
  logic [3:0]           block_bank;
  logic [ADDR_BITS-1:0] block_addr;
  logic [7:0]           block_pos_hi;
  logic [TAG_BITS-1:0]  block_query_tag;
  logic [TAG_BITS-1:0]  block_expect_tag;

  always_comb begin
    case (block_source_q)
      2'd1: begin
        block_height = cfg.sources[1].height_blocks;
        block_query_tag = cfg.sets[block_set_q].source1_tag;
      end
      2'd2: begin
        block_height = cfg.sources[2].height_blocks;
        block_query_tag = cfg.sets[block_set_q].source2_tag;
      end
      default: begin
        block_height = cfg.current_height_blocks;
        block_query_tag = cfg.sets[block_set_q].current_tag;
      end
    endcase
  end

  // A 256x8 source 1 keeps alternate CTU rows in its own banks (group 1) and in those of source 2 (group 2).
  assign block_wide = (block_source_q == 2'd1) && (cfg.sources[1].shape == SHAPE_256X8);
  assign block_rows_odd = 1'((10'(block_height) + 10'd3) >> 2);
  assign block_flip = block_set_q & block_rows_odd;
  assign block_upper = block_y_q[2] ^ block_flip;
  assign block_group = block_wide ? {block_upper, ~block_upper} : block_source_q;
  assign block_bank = {block_group, block_y_q[0], block_x_q[0]};
  assign block_addr = block_wide ? {block_y_q[1], block_x_q[7:1]} : {block_upper, block_y_q[1], block_x_q[6:1]};
  assign block_pos_hi = {block_y_q[8:3], block_x_q[8:7]};
  assign block_expect_tag = (block_source_q == 2'd0) ? cfg.sets[block_set_q].col_tag : block_query_tag;

  // issue stage
  logic                 issue_valid_q;
  logic                 issue_ready_q;
  logic [15:0]          issue_wait_q;
  logic                 issue_clk;
  logic [1:0]           issue_source_q;
  logic [3:0]           issue_bank_q;
  logic [ADDR_BITS-1:0] issue_addr_q;
  logic [7:0]           issue_pos_hi_q;
  logic [TAG_BITS-1:0]  issue_query_tag_q;
  logic [TAG_BITS-1:0]  issue_expect_tag_q;
  logic [6:0]           issue_ctu_row_q;
  logic [6:0]           issue_ctu_col_q;
  tmvp_t                issue_tmvp_q;
  logic                 issue_retest;
  logic                 issue_late;
  logic                 issue_reads;

  // A fetch held for the scoreboard is asked again each cycle. Otherwise the query is for
  // the fetch behind it, so that its answer is ready when it enters.
  assign issue_retest = issue_valid_q & ~issue_ready_q;
  assign query_source = issue_retest ? issue_source_q : block_source_q;
  assign query_tag = issue_retest ? issue_query_tag_q : block_query_tag;
  assign query_ctu_row = issue_retest ? issue_ctu_row_q : block_y_q[8:2];
  assign query_ctu_col = issue_retest ? issue_ctu_col_q : block_x_q[8:2];

  assign credit_ok = (owed_q < 4'(RSP_QUEUE_DEPTH));
  assign issue_late = (cfg.late_limit != 16'd0) & (issue_wait_q >= cfg.late_limit);
  assign issue_reads = issue_source_q != 2'd3;
  assign bank_valid = issue_valid_q & issue_ready_q & issue_reads & credit_ok;
  assign bank_select = issue_bank_q;
  assign bank_addr = issue_addr_q;
  assign issue_leave = issue_valid_q & credit_ok & (issue_ready_q ? (~issue_reads | bank_grant) : issue_late);

  assign advance_issue = ~issue_valid_q | issue_leave;
  assign advance_block = advance_issue | ~block_valid_q;
  assign advance_locate = advance_block | ~locate_valid_q;
  assign advance_port = advance_locate | ~port_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
      issue_ready_q <= 1'b0;
      issue_wait_q <= '0;
    end else if (advance_issue) begin
      issue_valid_q <= block_valid_q;
      issue_ready_q <= (block_source_q == 2'd3) | (query_ready & ~issue_retest);
      issue_wait_q <= '0;
    end else if (issue_retest) begin
      issue_ready_q <= query_ready;
      issue_wait_q <= issue_wait_q + 16'd1;
    end
  end

  mvb_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (advance_issue & block_valid_q),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_source_q <= block_source_q;
    issue_bank_q <= block_bank;
    issue_addr_q <= block_addr;
    issue_pos_hi_q <= block_pos_hi;
    issue_query_tag_q <= block_query_tag;
    issue_expect_tag_q <= block_expect_tag;
    issue_ctu_row_q <= block_y_q[8:2];
    issue_ctu_col_q <= block_x_q[8:2];
    issue_tmvp_q <= block_tmvp_q;
  end

  // context while the bank is read
  logic [RETURN_DEPTH-1:0]               return_valid_q;
  logic [RETURN_DEPTH-1:0]               return_late_q;
  logic [RETURN_DEPTH-1:0]               return_reads_q;
  logic [RETURN_DEPTH-1:0][TAG_BITS-1:0] return_tag_q;
  logic [RETURN_DEPTH-1:0][7:0]          return_pos_hi_q;
  tmvp_t [RETURN_DEPTH-1:0]              return_tmvp_q;

  logic [RETURN_DEPTH-1:0]               return_load;
  logic [RETURN_DEPTH-1:0][TAG_BITS-1:0] return_tag_in;
  logic [RETURN_DEPTH-1:0][7:0]          return_pos_hi_in;
  tmvp_t [RETURN_DEPTH-1:0]              return_tmvp_in;

  assign return_load = {return_valid_q[RETURN_DEPTH-2:0], issue_leave};
  assign return_tag_in = {return_tag_q[RETURN_DEPTH-2:0], issue_expect_tag_q};
  assign return_pos_hi_in = {return_pos_hi_q[RETURN_DEPTH-2:0], issue_pos_hi_q};
  assign return_tmvp_in = {return_tmvp_q[RETURN_DEPTH-2:0], issue_tmvp_q};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid_q <= '0;
      return_late_q <= '0;
      return_reads_q <= '0;
    end else begin
      return_valid_q <= return_load;
      return_late_q <= {return_late_q[RETURN_DEPTH-2:0], ~issue_ready_q};
      return_reads_q <= {return_reads_q[RETURN_DEPTH-2:0], issue_ready_q & issue_reads};
    end
  end

  for (genvar depth = 0; depth < RETURN_DEPTH; depth++) begin : g_return
    logic return_clk;

    mvb_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_load[depth]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    logic [TAG_BITS-1:0] tag_q;
    logic [7:0]          pos_hi_q;
    tmvp_t               tmvp_q;

    always_ff @(posedge return_clk) begin
      tag_q <= return_tag_in[depth];
      pos_hi_q <= return_pos_hi_in[depth];
      tmvp_q <= return_tmvp_in[depth];
    end

    assign return_tag_q[depth] = tag_q;
    assign return_pos_hi_q[depth] = pos_hi_q;
    assign return_tmvp_q[depth] = tmvp_q;
  end

  // status and collocated list
  localparam int LAST = RETURN_DEPTH - 1;

  tmvp_t            record_tmvp;
  logic             record_found;
  logic [1:0]       record_status;
  logic             record_pred0;
  logic             record_pred1;
  logic [6:0]       record_dv_y;
  logic [1:0]       target_avail;
  logic [1:0]       target_negative;
  logic [1:0]       target_list;
  logic [1:0][15:0] target_mv_x;
  logic [1:0][15:0] target_mv_y;
  logic [1:0][7:0]  target_tb;
  logic [1:0][14:0] target_tx;

  assign record_tmvp = return_tmvp_q[LAST];
  assign record_found = return_reads_q[LAST] & (record[REC_TAG +: TAG_BITS] == return_tag_q[LAST]) & (record[REC_POS_HI +: 8] == return_pos_hi_q[LAST]);
  assign record_status = return_late_q[LAST] ? STATUS_LATE : (record_found ? STATUS_FOUND : STATUS_ABSENT);
  assign record_pred0 = record[REC_PRED0];
  assign record_pred1 = record[REC_PRED1];

  logic [1:0][14:0] td_tx;

  // Both tables are read while the list is still being chosen.
  assign td_tx[0] = TX_TABLE[record[REC_TD0 +: 8]];
  assign td_tx[1] = TX_TABLE[record[REC_TD1 +: 8]];

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      logic              target_lt;
      logic signed [7:0] target_tb_value;
      logic signed [7:0] target_td;

      target_lt = (list == 0) ? record_tmvp.lt0 : record_tmvp.lt1;
      target_tb_value = (list == 0) ? record_tmvp.tb0 : record_tmvp.tb1;

      if (!record_pred0)
        target_list[list] = 1'b1;
      else if (!record_pred1)
        target_list[list] = 1'b0;
      else if (record_tmvp.no_backward)
        target_list[list] = 1'(list);
      else
        target_list[list] = record_tmvp.col_from_l0;

      target_avail[list] = record_found & (record_pred0 | record_pred1) & (target_lt == record[REC_LT0 + target_list[list]]);
      target_td = target_list[list] ? record[REC_TD1 +: 8] : record[REC_TD0 +: 8];
      target_mv_x[list] = !target_avail[list] ? 16'd0 : (target_list[list] ? record[REC_MV1_X +: 16] : record[REC_MV0_X +: 16]);
      target_mv_y[list] = !target_avail[list] ? 16'd0 : (target_list[list] ? record[REC_MV1_Y +: 16] : record[REC_MV0_Y +: 16]);

      // A copied vector is scaled by tb = 1 and tx = 16384, which gives a factor of exactly 256.
      // tx is odd in td, so the factor's sign is that of tb times td.
      if (target_lt | (target_td == target_tb_value) | (target_td == 8'sd0)) begin
        target_tb[list] = 8'd1;
        target_tx[list] = 15'd16384;
        target_negative[list] = 1'b0;
      end else begin
        target_tb[list] = target_tb_value[7] ? 8'(-target_tb_value) : target_tb_value;
        target_tx[list] = target_list[list] ? td_tx[1] : td_tx[0];
        target_negative[list] = target_tb_value[7] ^ target_td[7];
      end
    end
  end

  // tb * tx plus the rounding term, left in carry-save form for the factor stage
  logic [1:0][1:0][21:0] target_factor;

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      logic [16:0][30:0] rows;
      logic [1:0][30:0]  reduced;

      rows = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        rows[bit_index] = target_tb[list][bit_index] ? 31'(target_tx[list]) << bit_index : 31'd0;
      end
      rows[8] = target_negative[list] ? 31'd31 : 31'd32;
      reduced = carry_save(rows, 9);
      target_factor[list] = {reduced[1][21:0], reduced[0][21:0]};
    end
  end

  assign record_dv_y = ($signed(record[REC_DV_Y +: 8]) > 8'sd63) ? 7'h3F : (($signed(record[REC_DV_Y +: 8]) < -8'sd64) ? 7'h40 : record[REC_DV_Y +: 7]);

  logic             select_valid_q;
  logic             select_clk;
  logic [1:0]       select_status_q;
  logic [1:0]       select_avail_q;
  logic [1:0]       select_negative_q;
  logic [1:0][15:0] select_mv_x_q;
  logic [1:0][15:0] select_mv_y_q;
  logic [1:0][1:0][21:0] select_factor_q;
  logic [3:0]       select_ref0_q;
  logic [3:0]       select_ref1_q;
  logic [12:0]      select_dv_x_q;
  logic [6:0]       select_dv_y_q;

  mvb_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (return_valid_q[LAST]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_status_q <= record_status;
    select_avail_q <= target_avail;
    select_negative_q <= target_negative;
    select_mv_x_q <= target_mv_x;
    select_mv_y_q <= target_mv_y;
    select_factor_q <= target_factor;
    select_ref0_q <= record_found ? record[REC_REF0 +: 4] : 4'd0;
    select_ref1_q <= record_found ? record[REC_REF1 +: 4] : 4'd0;
    select_dv_x_q <= record_found ? record[REC_DV_X +: 13] : 13'd0;
    select_dv_y_q <= record_found ? record_dv_y : 7'd0;
  end

  // distance scale factor and vectors, as sign and magnitude
  logic [1:0][12:0] factor_magnitude;
  logic [3:0][15:0] vector_magnitude;
  logic [3:0]       vector_negative;

  // For a negative factor, (p + 32) >> 6 rounds the magnitude as (|p| + 31) >> 6, and the clip
  // at -4096 allows a magnitude one larger than the clip at 4095.
  always_comb begin
    for (int list = 0; list < 2; list++) begin
      logic [21:0] factor_sum;
      logic [15:0] factor_wide;

      factor_sum = select_factor_q[list][0] + select_factor_q[list][1];
      factor_wide = factor_sum[21:6];
      if (factor_wide[15:13] != 3'd0 || (factor_wide[12] && (select_negative_q[list] ? factor_wide[11:0] != 12'd0 : 1'b1)))
        factor_magnitude[list] = select_negative_q[list] ? 13'd4096 : 13'd4095;
      else
        factor_magnitude[list] = factor_wide[12:0];
    end

    for (int component = 0; component < 4; component++) begin
      logic [15:0] value;

      value = component[0] ? select_mv_y_q[component / 2] : select_mv_x_q[component / 2];
      vector_negative[component] = value[15];
      vector_magnitude[component] = value[15] ? 16'(-value) : value;
    end
  end

  logic             factor_valid_q;
  logic             factor_clk;
  logic [1:0]       factor_status_q;
  logic [1:0]       factor_avail_q;
  logic [3:0][12:0] factor_magnitude_q;
  logic [3:0]       factor_negative_q;
  logic [3:0][15:0] factor_vector_q;
  logic [3:0]       factor_ref0_q;
  logic [3:0]       factor_ref1_q;
  logic [12:0]      factor_dv_x_q;
  logic [6:0]       factor_dv_y_q;

  mvb_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (select_valid_q),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  // The factor is registered once per component to halve the fanout into the multipliers.
  always_ff @(posedge factor_clk) begin
    factor_status_q <= select_status_q;
    factor_avail_q <= select_avail_q;
    for (int component = 0; component < 4; component++) begin
      factor_magnitude_q[component] <= factor_magnitude[component / 2];
      factor_negative_q[component] <= select_negative_q[component / 2] ^ vector_negative[component];
    end
    factor_vector_q <= vector_magnitude;
    factor_ref0_q <= select_ref0_q;
    factor_ref1_q <= select_ref1_q;
    factor_dv_x_q <= select_dv_x_q;
    factor_dv_y_q <= select_dv_y_q;
  end

  // vector products
  logic             product_valid_q;
  logic             product_clk;
  logic [1:0]       product_status_q;
  logic [1:0]       product_avail_q;
  logic [3:0][1:0][30:0] product_q;
  logic [3:0]       product_ref0_q;
  logic [3:0]       product_ref1_q;
  logic [12:0]      product_dv_x_q;
  logic [6:0]       product_dv_y_q;
  logic [3:0][1:0][30:0] product_reduced;

  // A negative result is formed directly as (128 - p) >> 8 for the product magnitude p, rounding as
  // (p + 127) >> 8 does. Each row is inverted, so the 16 rows sum to -p - 16 and the constant row is 144.
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic [16:0][30:0] rows;
      logic              negative;

      negative = factor_negative_q[component];
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        rows[bit_index] = (factor_vector_q[component][bit_index] ? 31'(factor_magnitude_q[component]) << bit_index : 31'd0) ^ {31{negative}};
      end
      rows[16] = negative ? 31'd144 : 31'd127;
      product_reduced[component] = carry_save(rows, 17);
    end
  end

  mvb_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (factor_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_status_q <= factor_status_q;
    product_avail_q <= factor_avail_q;
    for (int component = 0; component < 4; component++) begin
      product_q[component] <= product_reduced[component];
    end
    product_ref0_q <= factor_ref0_q;
    product_ref1_q <= factor_ref1_q;
    product_dv_x_q <= factor_dv_x_q;
    product_dv_y_q <= factor_dv_y_q;
  end

  // round, clip and pack the response
  logic [RSP_BITS-1:0] response;
  logic [3:0][15:0]    rounded_vector;

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic [30:0] sum;

      sum = product_q[component][0] + product_q[component][1];
      if (sum[30:23] != {8{sum[30]}})
        rounded_vector[component] = sum[30] ? 16'h8000 : 16'h7FFF;
      else
        rounded_vector[component] = sum[23:8];
    end

    response = '0;
    response[RSP_STATUS +: 2] = product_status_q;
    response[RSP_AVAIL0] = product_avail_q[0];
    response[RSP_AVAIL1] = product_avail_q[1];
    response[RSP_MV0_X +: 16] = rounded_vector[0];
    response[RSP_MV0_Y +: 16] = rounded_vector[1];
    response[RSP_MV1_X +: 16] = rounded_vector[2];
    response[RSP_MV1_Y +: 16] = rounded_vector[3];
    response[RSP_REF0 +: 4] = product_ref0_q;
    response[RSP_REF1 +: 4] = product_ref1_q;
    response[RSP_DV_X +: 13] = product_dv_x_q;
    response[RSP_DV_Y +: 7] = product_dv_y_q;
  end

  logic                round_valid_q;
  logic                round_clk;
  logic [RSP_BITS-1:0] round_data_q;

  mvb_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_data_q <= response;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid_q <= 1'b0;
      factor_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
    end else begin
      select_valid_q <= return_valid_q[LAST];
      factor_valid_q <= select_valid_q;
      product_valid_q <= factor_valid_q;
      round_valid_q <= product_valid_q;
    end
  end

  // response queue
  // We write every response into a slot, even one that goes straight to the head. This
  // keeps rsp_ready off the write side.
  logic [SLOTS-1:0][RSP_BITS-1:0] slot_data_q;
  logic [SLOTS-1:0]               write_slot_q;
  logic [SLOTS-1:0]               read_slot_q;
  logic [RSP_BITS-1:0]            slot_read;
  logic [3:0]                     stored_q;
  logic                           head_valid_q;
  logic [RSP_BITS-1:0]            head_data_q;
  logic                           head_clk;
  logic                           head_load;
  logic                           head_leave;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    mvb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (round_valid_q & write_slot_q[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [RSP_BITS-1:0] data_q;

    always_ff @(posedge slot_clk) begin
      data_q <= round_data_q;
    end

    assign slot_data_q[slot] = data_q;
  end

  // one-hot pointers keep the slot read to an AND-OR
  always_comb begin
    slot_read = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_read = slot_read | (slot_data_q[slot] & {RSP_BITS{read_slot_q[slot]}});
    end
  end

  assign head_leave = head_valid_q & rsp_ready;
  assign head_load = (~head_valid_q | rsp_ready) & ((stored_q != 4'd0) | round_valid_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot_q <= SLOTS'(1);
      read_slot_q <= SLOTS'(1);
      stored_q <= '0;
      head_valid_q <= 1'b0;
      owed_q <= '0;
    end else begin
      if (round_valid_q)
        write_slot_q <= {write_slot_q[SLOTS-2:0], write_slot_q[SLOTS-1]};
      if (head_load)
        read_slot_q <= {read_slot_q[SLOTS-2:0], read_slot_q[SLOTS-1]};
      stored_q <= stored_q + 4'(round_valid_q) - 4'(head_load);
      head_valid_q <= head_load | (head_valid_q & ~rsp_ready);
      owed_q <= owed_q + 4'(issue_leave) - 4'(head_leave);
    end
  end

  mvb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= (stored_q != 4'd0) ? slot_read : round_data_q;
  end

  assign rsp_valid = head_valid_q;
  assign rsp_data = head_data_q;

  // counters and idle
  logic found_q;
  logic absent_q;
  logic late_q;
  logic idle_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      found_q <= 1'b0;
      absent_q <= 1'b0;
      late_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      found_q <= round_valid_q & (round_data_q[RSP_STATUS +: 2] == STATUS_FOUND);
      absent_q <= round_valid_q & (round_data_q[RSP_STATUS +: 2] == STATUS_ABSENT);
      late_q <= round_valid_q & (round_data_q[RSP_STATUS +: 2] == STATUS_LATE);
      idle_q <= ~in_valid & ~skid_valid_q & ~port_valid_q & ~locate_valid_q & ~block_valid_q & ~issue_valid_q & (owed_q == 4'd0);
    end
  end

  assign count_found = found_q;
  assign count_absent = absent_q;
  assign count_late = late_q;
  assign idle = idle_q;

endmodule
