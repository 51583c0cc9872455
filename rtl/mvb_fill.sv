// Fill and spill engine on the memory hub.
// A fill pass reads one collocated picture from the hub in CTU raster order and writes its records into source 0's
// window. A CTU that would break the lead rule against the current view position, or that the block has not yet
// spilled itself, is not read until the position or the spill frontier has moved on, and each finished CTU
// advances source 0's frontier two cycles after its last grant. Current-view records from the write unit are
// paired into 256-bit beats and written to the spill area ahead of any fill read.
module mvb_fill
  import mvb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t                cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   quiesce,
  input  logic                   clear,
  input  position_t              position,

  output logic                   hub_req_valid,
  input  logic                   hub_req_ready,
  output logic                   hub_req_write,
  output logic [31:0]            hub_req_addr,
  output logic [HUB_BITS-1:0]    hub_req_wdata,
  input  logic                   hub_rsp_valid,
  output logic                   hub_rsp_ready,
  input  logic [HUB_BITS-1:0]    hub_rsp_rdata,

  output logic                   wr_valid,
  output logic [1:0]             wr_bank,
  output logic [ADDR_BITS-1:0]   wr_addr,
  output logic [RECORD_BITS-1:0] wr_data,
  input  logic                   wr_grant,
  output logic                   frontier_advance,
  output frontier_t              frontier_update,

  input  logic                   spill_valid,
  output logic                   spill_ready,
  input  logic [RECORD_BITS-1:0] spill_record,
  input  logic                   spill_set,
  input  logic [6:0]             spill_ctu_row,
  input  logic [6:0]             spill_ctu_col,
  input  logic [3:0]             spill_block,

  output logic                   idle
);

  localparam int READ_CREDITS = 2;

  typedef struct packed {
    logic                write;
    logic [26:0]         addr;
    logic [HUB_BITS-1:0] data;
  } request_t;

  // picture geometry in CTUs
  logic [7:0] ctu_cols_q;
  logic [7:0] ctu_rows_q;

  always_ff @(posedge clk) begin
    ctu_cols_q <= 8'(({1'b0, cfg.current_width_blocks} + 10'd3) >> 2);
    ctu_rows_q <= 8'(({1'b0, cfg.current_height_blocks} + 10'd3) >> 2);
  end

  // pass control
  logic         pass_active_q;
  logic         pass_set_q;
  logic         next_set_q;
  logic [1:0]   served_q;
  logic         pass_start;
  logic         fill_start;
  logic         empty_pass;
  logic         pass_dropped;
  logic [1:0]   outstanding_q;
  logic         advance_wait_q;
  logic         advance_last_q;
  logic [6:0]   advance_row_q;
  logic [6:0]   advance_col_q;

  logic [1:0]   armed_q;
  logic [1:0]   lost_q;
  logic         turn_lost;

  // A set disarmed before its pass started has lost its picture, so its next turn is skipped. Otherwise a set
  // re-armed for a later picture would be filled ahead of the other set's pass.
  assign turn_lost = !pass_active_q && lost_q[next_set_q];
  assign pass_start = !pass_active_q && cfg.sets[next_set_q].armed && !served_q[next_set_q] && !lost_q[next_set_q];
  assign fill_start = pass_start && cfg.sets[next_set_q].fill_enable;
  assign empty_pass = pass_start && !cfg.sets[next_set_q].fill_enable;

  // A pass whose set is disarmed, normally because the current view has already left its picture, stops reading
  // and ends once its reads are written. Otherwise it would wait at the lead rule until the position returned.
  // The drop is held until the pass ends, because software may re-arm the set before the last reads return.
  logic         dropped_q;

  assign pass_dropped = pass_active_q && (dropped_q || !cfg.sets[pass_set_q].armed);

  // A set is served once per arming. It stays armed after its pass until the current view leaves its picture,
  // so the flag keeps the next turn of the set order from filling the same picture again.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      pass_active_q <= 1'b0;
      next_set_q <= 1'b0;
      served_q <= '0;
      armed_q <= '0;
      lost_q <= '0;
      dropped_q <= 1'b0;
    end else begin
      dropped_q <= pass_dropped;

      armed_q <= {cfg.sets[1].armed, cfg.sets[0].armed};

      if (fill_start)
        pass_active_q <= 1'b1;
      else if (advance_wait_q && advance_last_q)
        pass_active_q <= 1'b0;
      else if (pass_dropped && outstanding_q == 2'd0 && !advance_wait_q)
        pass_active_q <= 1'b0;

      if (pass_start || turn_lost)
        next_set_q <= !next_set_q;

      for (int set = 0; set < 2; set++) begin
        if (armed_q[set] && !cfg.sets[set].armed && !served_q[set])
          lost_q[set] <= 1'b1;
        else if (turn_lost && next_set_q == 1'(set))
          lost_q[set] <= 1'b0;
      end

      for (int set = 0; set < 2; set++) begin
        if (pass_start && next_set_q == 1'(set))
          served_q[set] <= 1'b1;
        else if (!cfg.sets[set].armed)
          served_q[set] <= 1'b0;
      end
    end
  end

  // A pass keeps its own copy of the set's tags, because software may program the set for a later picture as
  // soon as the block clears its armed bit, while the pass still writes what it has read.
  logic [TAG_BITS-1:0] pass_current_tag_q;
  logic [TAG_BITS-1:0] pass_col_tag_q;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      pass_set_q <= next_set_q;
      pass_current_tag_q <= cfg.sets[next_set_q].current_tag;
      pass_col_tag_q <= cfg.sets[next_set_q].col_tag;
    end
  end

  // Current view's copy of each set. A copy follows its set only while the current view is in the set's picture,
  // so spill beats and the spill frontier of a picture that has ended keep its values after the set has been
  // programmed for a later picture. Reset loads both, so the copy of a set not yet visited is never unknown.
  logic [1:0][TAG_BITS-1:0] view_tag_q;
  logic [1:0][23:0]         view_spill_base_q;

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (position.set == 1'(set) || !reset_n) begin
        view_tag_q[set] <= cfg.sets[set].current_tag;
        view_spill_base_q[set] <= cfg.sets[set].spill_base[31:8];
      end
    end
  end

  // request queue
  request_t [1:0] request_q;
  logic     [1:0] request_valid_q;
  logic     [1:0] request_remaining;
  logic     [1:0] request_load;
  request_t       request_in;
  logic           request_push;
  logic           request_pop;
  logic           request_room;

  // read issue
  logic        reading_q;
  logic [6:0]  read_row_q;
  logic [6:0]  read_col_q;
  logic [2:0]  read_beat_q;
  logic [26:0] read_addr_q;
  logic        lead_ok_q;
  logic        lead_fresh_q;
  logic        read_issue;
  logic        read_ctu_end;
  logic        read_row_end;
  logic        read_last_row;
  logic        read_pop;

  assign read_ctu_end = (read_beat_q == 3'd7);
  assign read_row_end = ({1'b0, read_col_q} + 8'd1 >= ctu_cols_q);
  assign read_last_row = ({1'b0, read_row_q} + 8'd1 >= ctu_rows_q);

  assign read_issue = pass_active_q && reading_q && !quiesce && !spill_valid && request_room
                   && (outstanding_q < 2'(READ_CREDITS))
                   && ((read_beat_q != 3'd0) || (lead_ok_q && lead_fresh_q));

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      reading_q <= 1'b0;
    else if (fill_start)
      reading_q <= 1'b1;
    else if (pass_dropped || (read_issue && read_ctu_end && read_row_end && read_last_row))
      reading_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      read_row_q <= '0;
      read_col_q <= '0;
      read_beat_q <= '0;
      read_addr_q <= cfg.sets[next_set_q].col_base[31:5];
    end else if (read_issue) begin
      read_beat_q <= read_beat_q + 3'd1;
      read_addr_q <= read_addr_q + 27'd1;
      if (read_ctu_end) begin
        if (!read_row_end) begin
          read_col_q <= read_col_q + 7'd1;
        end else begin
          read_col_q <= '0;
          read_row_q <= read_row_q + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      outstanding_q <= '0;
    else
      outstanding_q <= outstanding_q + 2'(read_issue) - 2'(read_pop);
  end

  // Lead rule for fill, 128x8 with R = 0. The rightmost block 4 * col + 3 of a CTU must not pass P + 127, so a
  // CTU may be read up to 31 CTUs right of the position in its row and up to column 31 in the next row. The check
  // is registered and is not trusted in the cycle after the reader moves to another CTU.
  logic [8:0]       fill_row;
  logic signed [9:0] lead_distance;
  logic             lead_ok;
  logic             spill_wait;

  assign fill_row = {2'b00, read_row_q} + ((pass_set_q != position.set) ? {1'b0, ctu_rows_q} : 9'd0);
  assign lead_distance = $signed({1'b0, fill_row}) - $signed({3'b000, position.ctu_row});
  assign lead_ok = !spill_wait
                && ((lead_distance < 10'sd0)
                 || ((lead_distance == 10'sd0) && ({1'b0, read_col_q} <= {1'b0, position.ctu_col} + 8'd31))
                 || ((lead_distance == 10'sd1) && (read_col_q <= 7'd31)));

  always_ff @(posedge clk) begin
    lead_ok_q <= lead_ok;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      lead_fresh_q <= 1'b0;
    else
      lead_fresh_q <= !(fill_start || (read_issue && read_ctu_end));
  end

  // Reads are issued only against free read buffer entries, so there is always room for a response.
  logic                read_clk;
  logic                rsp_valid_q;
  logic                rsp_ready_q;
  logic [HUB_BITS-1:0] rsp_data_q;

  mvb_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (outstanding_q != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  assign hub_rsp_ready = rsp_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_ready_q <= 1'b1;
      rsp_valid_q <= hub_rsp_valid && hub_rsp_ready;
    end
  end

  always_ff @(posedge read_clk) begin
    rsp_data_q <= hub_rsp_rdata;
  end

  // read buffer
  logic [1:0][HUB_BITS-1:0] read_entries_q;
  logic [1:0]               read_valid_q;
  logic [1:0]               read_remaining;
  logic [1:0]               read_load;

  assign read_remaining = read_pop ? {1'b0, read_valid_q[1]} : read_valid_q;
  assign read_load = {2{rsp_valid_q}} & ~read_remaining & {read_remaining[0], 1'b1};

  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid_q <= '0;
    else
      read_valid_q <= read_remaining | read_load;
  end

  always_ff @(posedge read_clk) begin
    if (read_load[0])
      read_entries_q[0] <= rsp_data_q;
    else if (read_pop)
      read_entries_q[0] <= read_entries_q[1];
    if (read_load[1])
      read_entries_q[1] <= rsp_data_q;
  end

  // window writer
  logic [6:0]             write_row_q;
  logic [6:0]             write_col_q;
  logic [3:0]             write_slot_q;
  logic [8:0]             write_bx;
  logic [8:0]             write_by;
  logic                   write_inside;
  logic                   write_step;
  logic                   ctu_done;
  logic                   write_row_end;
  logic                   write_last_row;
  logic                   flip;
  logic [MOTION_BITS-1:0] write_motion;

  assign write_bx = {write_col_q, write_slot_q[1:0]};
  assign write_by = {write_row_q, write_slot_q[3:2]};
  assign write_inside = (write_bx < cfg.current_width_blocks) && (write_by < cfg.current_height_blocks);
  assign write_motion = write_slot_q[0] ? read_entries_q[0][RECORD_BITS +: MOTION_BITS]
                                        : read_entries_q[0][0 +: MOTION_BITS];
  assign flip = pass_set_q & ctu_rows_q[0];

  assign wr_valid = read_valid_q[0] && write_inside;
  assign wr_bank = {write_by[0], write_bx[0]};
  assign wr_addr = {write_by[2] ^ flip, write_by[1], write_bx[6:1]};
  assign wr_data = {pass_col_tag_q, write_by[8:3], write_bx[8:7], write_motion};

  // blocks outside the picture are stepped over without a bank access
  assign write_step = read_valid_q[0] && (!write_inside || wr_grant);
  assign read_pop = write_step && write_slot_q[0];
  assign ctu_done = write_step && (write_slot_q == 4'd15);
  assign write_row_end = ({1'b0, write_col_q} + 8'd1 >= ctu_cols_q);
  assign write_last_row = ({1'b0, write_row_q} + 8'd1 >= ctu_rows_q);

  always_ff @(posedge clk) begin
    if (fill_start) begin
      write_row_q <= '0;
      write_col_q <= '0;
      write_slot_q <= '0;
    end else if (write_step) begin
      write_slot_q <= write_slot_q + 4'd1;
      if (ctu_done) begin
        if (!write_row_end) begin
          write_col_q <= write_col_q + 7'd1;
        end else begin
          write_col_q <= '0;
          write_row_q <= write_row_q + 7'd1;
        end
      end
    end
  end

  // source 0 frontier
  logic [6:0] last_row;
  logic [6:0] last_col;

  assign last_row = ctu_rows_q[6:0] - 7'd1;
  assign last_col = ctu_cols_q[6:0] - 7'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      advance_wait_q <= 1'b0;
      frontier_advance <= 1'b0;
    end else begin
      advance_wait_q <= ctu_done;
      frontier_advance <= advance_wait_q || empty_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (ctu_done) begin
      advance_row_q <= write_row_q;
      advance_col_q <= write_col_q;
      advance_last_q <= write_row_end && write_last_row;
    end

    if (advance_wait_q)
      frontier_update <= '{valid: 1'b1, tag: pass_current_tag_q, ctu_row: advance_row_q, ctu_col: advance_col_q};
    else if (empty_pass)
      frontier_update <= '{valid: 1'b1, tag: cfg.sets[next_set_q].current_tag, ctu_row: last_row, ctu_col: last_col};
  end

  // Spill CTU index, rebuilt for the spill head in two stages. A record is taken only when the result belongs
  // to its CTU, which costs two idle cycles at each new CTU. The row product is split in two halves and the
  // partner test is done per CTU, so that the spill head only selects registered values on its way to the
  // request queue.
  logic [14:0] spill_key;
  logic [14:0] spill_key_a_q;
  logic [14:0] spill_key_b_q;
  logic [11:0] spill_product_low_q;
  logic [10:0] spill_product_high_q;
  logic [23:0] spill_base_q;
  logic [1:0]  spill_outside_q;
  logic        spill_fresh;

  assign spill_key = {spill_set, spill_ctu_row, spill_ctu_col};
  assign spill_fresh = (spill_key_b_q == spill_key);

  always_ff @(posedge clk) begin
    spill_key_a_q <= spill_key;
    spill_product_low_q <= spill_ctu_row * ctu_cols_q[3:0] + 12'(spill_ctu_col);
    spill_product_high_q <= spill_ctu_row * ctu_cols_q[7:4];
    spill_key_b_q <= spill_key_a_q;
    spill_base_q <= view_spill_base_q[spill_key_a_q[14]] + 24'(spill_product_low_q)
                  + {9'd0, spill_product_high_q, 4'd0};
    spill_outside_q[0] <= ({1'b0, spill_key_a_q[6:0], 2'd1} >= {1'b0, cfg.current_width_blocks});
    spill_outside_q[1] <= ({1'b0, spill_key_a_q[6:0], 2'd3} >= {1'b0, cfg.current_width_blocks});
  end

  // spill pairing
  logic                   spill_accept;
  logic                   spill_odd;
  logic                   partner_outside;
  logic                   spill_push;
  logic                   spill_hold;
  logic                   held_valid_q;
  logic [RECORD_BITS-1:0] held_record_q;
  logic [RECORD_BITS-1:0] even_record;
  logic [HUB_BITS-1:0]    spill_beat;

  assign spill_ready = request_room && spill_fresh;
  assign spill_accept = spill_valid && spill_ready;
  assign spill_odd = spill_block[0];
  assign partner_outside = spill_block[1] ? spill_outside_q[1] : spill_outside_q[0];
  assign spill_push = spill_accept && (spill_odd || partner_outside);
  assign spill_hold = spill_accept && !spill_odd && !partner_outside;
  assign even_record = held_valid_q ? held_record_q : '0;
  assign spill_beat = spill_odd ? {spill_record, even_record} : {{RECORD_BITS{1'b0}}, spill_record};

  always_ff @(posedge clk) begin
    if (!reset_n)
      held_valid_q <= 1'b0;
    else if (spill_hold)
      held_valid_q <= 1'b1;
    else if (spill_push)
      held_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (spill_hold)
      held_record_q <= spill_record;
  end

  // Hub request queue, spill first. A spill head blocks reads, so spill_valid picks the entry. Free entries
  // load whatever is offered and only the valid flags follow the push, which keeps the push decision off the
  // entry enables.
  assign request_room = !request_valid_q[1];
  assign request_push = spill_push || read_issue;
  assign request_pop = request_valid_q[0] && hub_req_ready;
  assign request_in.write = spill_valid;
  assign request_in.addr = spill_valid ? {spill_base_q, spill_block[3:1]} : read_addr_q;
  assign request_in.data = spill_beat;

  assign request_remaining = request_pop ? {1'b0, request_valid_q[1]} : request_valid_q;
  assign request_load = {2{request_push}} & ~request_remaining & {request_remaining[0], 1'b1};

  always_ff @(posedge clk) begin
    if (!reset_n)
      request_valid_q <= '0;
    else
      request_valid_q <= request_remaining | request_load;
  end

  always_ff @(posedge clk) begin
    if (request_pop || !request_valid_q[0])
      request_q[0] <= request_valid_q[1] ? request_q[1] : request_in;
    if (request_valid_q[0] && !request_valid_q[1] && !request_pop)
      request_q[1] <= request_in;
  end

  assign hub_req_valid = request_valid_q[0];
  assign hub_req_write = request_q[0].write;
  assign hub_req_addr = {request_q[0].addr, 5'b00000};
  assign hub_req_wdata = request_q[0].data;

  // Spill frontier. While no record of a completed CTU is left at the spill head, the position is sampled with
  // the number of hub requests queued ahead of the later records. Once the hub has taken those, the sample
  // becomes the frontier: every current-view CTU before it has been spilled. A frontier or sample from the last
  // picture of the set that the current view enters is dropped, since it no longer says where that set stands.
  logic       head_clear;
  logic       picture_turn;
  logic       view_set_q;
  logic       sample_busy_q;
  logic       popped_q;
  logic [1:0] sample_ahead_q;
  position_t  sample_q;
  logic       sample_stale;
  logic       sample_done;
  logic       spilled_valid_q;
  position_t  spilled_q;

  assign head_clear = !spill_valid || (spill_key == position);
  assign picture_turn = (view_set_q != position.set);
  assign sample_stale = picture_turn && (sample_q.set == position.set);
  assign sample_done = sample_busy_q && (sample_ahead_q == 2'd0) && !sample_stale;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      view_set_q <= 1'b0;
      sample_busy_q <= 1'b0;
      spilled_valid_q <= 1'b0;
    end else begin
      view_set_q <= position.set;

      if (sample_busy_q)
        sample_busy_q <= (sample_ahead_q != 2'd0) && !sample_stale;
      else
        sample_busy_q <= head_clear;

      if (sample_done)
        spilled_valid_q <= 1'b1;
      else if (picture_turn && spilled_q.set == position.set)
        spilled_valid_q <= 1'b0;
    end
  end

  // Pops are counted a cycle late, which keeps hub_req_ready on the queue head alone.
  always_ff @(posedge clk) begin
    popped_q <= request_pop;

    if (!sample_busy_q) begin
      sample_q <= position;
      sample_ahead_q <= {request_valid_q[1], request_valid_q[0] ^ request_valid_q[1]};
    end else if (popped_q) begin
      sample_ahead_q <= sample_ahead_q - 2'd1;
    end

    if (sample_done)
      spilled_q <= sample_q;
  end

  // A pass reads a CTU of the picture that the current view is in, or of the one it has left, only once the CTU
  // is behind the spill frontier. The read then follows the CTU's spill writes through the hub's request order.
  logic [1:0] tag_match;
  logic       match_now;
  logic       match_left;
  logic       spilled_here;
  logic       spilled_before;

  for (genvar set = 0; set < 2; set++) begin : g_tag_match
    assign tag_match[set] = (pass_col_tag_q == view_tag_q[set]);
  end

  assign match_now = tag_match[position.set];
  assign match_left = tag_match[!position.set];
  assign spilled_here = spilled_valid_q && (spilled_q.set == position.set);
  assign spilled_before = ({read_row_q, read_col_q} < {spilled_q.ctu_row, spilled_q.ctu_col});
  assign spill_wait = (match_now && !(spilled_here && spilled_before))
                   || (match_left && !spilled_here && !(spilled_valid_q && spilled_before));

  // A record held for its pair does not count, because it touches neither the hub nor the banks until its
  // partner arrives.
  assign idle = !(|request_valid_q) && (outstanding_q == 2'd0) && !advance_wait_q && !frontier_advance;

endmodule
