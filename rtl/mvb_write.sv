// Motion write unit for sources 1 and 2 and the current view.
// We register each mw_ beat, keep the top-left 4x4 unit of every 16x16 block and queue it for its destination.
// Sources 1 and 2 have an in-order write queue each, whose head drives the writer port, and an end_of_ctu beat
// queues a marker that advances the frontier two cycles after the CTU's last grant. Current-view records go to the
// spill queue, and current-view end_of_ctu beats move the position that every write is checked against.
// While source 1 is 256x8 its queue also writes the banks of source 2, and beats for source 2 are dropped.
module mvb_write
  import mvb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        scan_en,
  input  config_t                     cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        quiesce,
  input  logic                        clear,

  input  logic                        mw_valid,
  output logic                        mw_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MW_BITS-1:0]          mw_data,
  // verilator lint_on UNUSEDSIGNAL

  output logic [2:1]                  wr_valid,
  output logic [2:1][1:0]             wr_bank,
  output logic                        wr_upper,
  output logic [2:1][ADDR_BITS-1:0]   wr_addr,
  output logic [2:1][RECORD_BITS-1:0] wr_data,
  input  logic [2:1]                  wr_grant,
  output logic [2:1]                  frontier_advance,
  output frontier_t [2:1]             frontier_update,

  output position_t                   position,
  output logic [1:0]                  set_retire,

  output logic                        spill_valid,
  input  logic                        spill_ready,
  output logic [RECORD_BITS-1:0]      spill_record,
  output logic                        spill_set,
  output logic [6:0]                  spill_ctu_row,
  output logic [6:0]                  spill_ctu_col,
  output logic [3:0]                  spill_block,

  output logic                        lead_violation,
  output logic                        idle
);

  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic                   set;
    logic [8:0]             by;
    logic [8:0]             bx;
    logic [TAG_BITS-1:0]    tag;
    logic [MOTION_BITS-1:0] motion;
  } block_t;

  // a source queue entry, with its bank access already worked out
  typedef struct packed {
    logic                   write;
    logic                   marker;
    logic                   upper;
    logic [1:0]             bank;
    logic [ADDR_BITS-1:0]   addr;
    logic [RECORD_BITS-1:0] data;
    logic [6:0]             ctu_row;
    logic [6:0]             ctu_col;
  } entry_t;

  // port register
  logic                    mw_ready_q;
  logic                    beat_valid_q;
  logic [MW_END_OF_CTU:0]  beat_q;

  assign mw_ready = mw_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= mw_valid & mw_ready;
  end

  always_ff @(posedge clk) begin
    if (mw_valid && mw_ready)
      beat_q <= mw_data[MW_END_OF_CTU:0];
  end

  // beat fields
  logic [1:0]  beat_dest;
  logic [10:0] unit_x;
  logic [10:0] unit_y;
  logic        end_of_ctu;
  logic        kept;
  block_t      beat_block;

  assign beat_dest = beat_q[MW_DEST +: 2];
  assign unit_x = beat_q[MW_UNIT_X +: 11];
  assign unit_y = beat_q[MW_UNIT_Y +: 11];
  assign end_of_ctu = beat_q[MW_END_OF_CTU];
  assign kept = (unit_x[1:0] == 2'd0) && (unit_y[1:0] == 2'd0);

  assign beat_block.set = beat_q[MW_SET];
  assign beat_block.by = unit_y[10:2];
  assign beat_block.bx = unit_x[10:2];
  assign beat_block.tag = beat_q[MW_TAG +: TAG_BITS];
  assign beat_block.motion = beat_q[MW_MOTION +: MOTION_BITS];

  // static picture sizes in CTUs
  logic            wide;
  logic [2:1][7:0] source_rows;
  logic [7:0]      current_cols;
  logic [7:0]      current_rows;

  assign wide = (cfg.sources[1].shape == SHAPE_256X8);

  always_ff @(posedge clk) begin
    for (int source = 1; source <= 2; source++)
      source_rows[source] <= 8'(({1'b0, cfg.sources[source].height_blocks} + 10'd3) >> 2);
    current_cols <= 8'(({1'b0, cfg.current_width_blocks} + 10'd3) >> 2);
    current_rows <= 8'(({1'b0, cfg.current_height_blocks} + 10'd3) >> 2);
  end

  // Room is counted after this edge and must leave two free entries, because mw_ready is a register and the
  // beat in the port register still has to be placed.
  logic [2:0] queue_room;
  logic [2:0] queue_empty;

  always_ff @(posedge clk) begin
    if (!reset_n)
      mw_ready_q <= 1'b0;
    else
      mw_ready_q <= !quiesce && (&queue_room);
  end

  // Source write queues. Each holds a head register, which drives the writer port, and a two-entry ring
  // behind it. Beats are always written into the ring at its write pointer, so a grant only moves the head
  // and the pointers.
  logic [2:1] pending_q;

  for (genvar source = 1; source <= 2; source++) begin : g_source
    entry_t    beat_entry;
    // verilator lint_off UNUSEDSIGNAL
    entry_t    head_q;
    // verilator lint_on UNUSEDSIGNAL
    entry_t    ring_q [2];
    logic      head_valid_q;
    logic [1:0] ring_count_q;
    logic      ring_read_q;
    logic      ring_write_q;
    logic      flip;
    logic      push;
    logic      pop;
    logic      head_free;
    logic      ring_busy;
    logic      ring_in;
    logic      ring_out;
    logic [1:0] ring_count_next;
    logic      marker_only;
    logic      granted;
    frontier_t head_frontier;
    frontier_t pending_frontier_q;

    // bank and address by window shape
    assign flip = beat_block.set & source_rows[source][0];
    assign beat_entry.write = kept;
    assign beat_entry.marker = end_of_ctu;
    assign beat_entry.bank = {beat_block.by[0], beat_block.bx[0]};
    assign beat_entry.data = {beat_block.tag, beat_block.by[8:3], beat_block.bx[8:7], beat_block.motion};
    assign beat_entry.ctu_row = beat_block.by[8:2];
    assign beat_entry.ctu_col = beat_block.bx[8:2];

    always_comb begin
      if (source == 1 && wide) begin
        beat_entry.upper = beat_block.by[2] ^ flip;
        beat_entry.addr = {beat_block.by[1], beat_block.bx[7:1]};
      end else begin
        beat_entry.upper = 1'b0;
        beat_entry.addr = {beat_block.by[2] ^ flip, beat_block.by[1], beat_block.bx[6:1]};
      end
    end

    assign push = beat_valid_q && (beat_dest == 2'(source)) && (kept || end_of_ctu) && !(source == 2 && wide);
    assign marker_only = head_valid_q && !head_q.write;
    assign granted = wr_valid[source] && wr_grant[source];
    assign pop = granted || (marker_only && !pending_q[source]);

    assign head_free = !head_valid_q || pop;
    assign ring_busy = (ring_count_q != 2'd0);
    assign ring_out = head_free && ring_busy;
    assign ring_in = push && !(head_free && !ring_busy);
    assign ring_count_next = ring_count_q + 2'(ring_in) - 2'(ring_out);

    // Room is ring_count_next == 0, written out from the present count so that the late writer grant (through
    // head_free) passes only one gate on its way to mw_ready.
    assign queue_room[source] = (ring_count_q == 2'd0 && !push)
                             || (head_free && (ring_count_q == 2'd0 || (ring_count_q == 2'd1 && !push)));
    assign queue_empty[source] = !head_valid_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_valid_q <= 1'b0;
        ring_count_q <= '0;
        ring_read_q <= 1'b0;
        ring_write_q <= 1'b0;
      end else begin
        head_valid_q <= !head_free || ring_busy || push;
        ring_count_q <= ring_count_next;
        ring_read_q <= ring_read_q ^ ring_out;
        ring_write_q <= ring_write_q ^ ring_in;
      end
    end

    always_ff @(posedge clk) begin
      if (head_free)
        head_q <= ring_busy ? ring_q[ring_read_q] : beat_entry;
      if (push)
        ring_q[ring_write_q] <= beat_entry;
    end

    assign wr_valid[source] = head_valid_q && head_q.write;
    assign wr_bank[source] = head_q.bank;
    if (source == 1) begin : g_upper
      assign wr_upper = head_q.upper;
    end
    assign wr_addr[source] = head_q.addr;
    assign wr_data[source] = head_q.data;

    // frontier marker
    assign head_frontier.valid = 1'b1;
    assign head_frontier.tag = head_q.data[RECORD_BITS-1 -: TAG_BITS];
    assign head_frontier.ctu_row = head_q.ctu_row;
    assign head_frontier.ctu_col = head_q.ctu_col;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending_q[source] <= 1'b0;
        frontier_advance[source] <= 1'b0;
      end else begin
        pending_q[source] <= granted && head_q.marker;
        frontier_advance[source] <= pending_q[source] || (marker_only && !pending_q[source]);
      end
    end

    always_ff @(posedge clk) begin
      if (granted && head_q.marker)
        pending_frontier_q <= head_frontier;
      if (pending_q[source])
        frontier_update[source] <= pending_frontier_q;
      else if (marker_only)
        frontier_update[source] <= head_frontier;
    end
  end

  // spill queue
  block_t [QUEUE_DEPTH-1:0] spill_entries_q;
  block_t [QUEUE_DEPTH-1:0] spill_shifted;
  logic   [QUEUE_DEPTH-1:0] spill_valid_q;
  logic   [QUEUE_DEPTH-1:0] spill_remaining;
  logic   [QUEUE_DEPTH-1:0] spill_load;
  block_t                   spill_head;
  logic                     spill_push;
  logic                     spill_pop;

  assign spill_head = spill_entries_q[0];
  assign spill_push = beat_valid_q && (beat_dest == DEST_CURRENT) && kept;
  assign spill_pop = spill_valid && spill_ready;

  assign spill_remaining = spill_pop ? {1'b0, spill_valid_q[QUEUE_DEPTH-1:1]} : spill_valid_q;
  assign spill_load = {QUEUE_DEPTH{spill_push}} & ~spill_remaining & {spill_remaining[QUEUE_DEPTH-2:0], 1'b1};
  assign spill_shifted = {spill_entries_q[QUEUE_DEPTH-1], spill_entries_q[QUEUE_DEPTH-1:1]};
  assign queue_room[0] = !spill_remaining[1] && !spill_load[1];
  assign queue_empty[0] = !spill_valid_q[0];

  always_ff @(posedge clk) begin
    if (!reset_n)
      spill_valid_q <= '0;
    else
      spill_valid_q <= spill_remaining | spill_load;
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (spill_load[slot])
        spill_entries_q[slot] <= beat_block;
      else if (spill_pop)
        spill_entries_q[slot] <= spill_shifted[slot];
    end
  end

  // Source 0 always has the 128x8 shape, so pos_hi is rebuilt from the CTU and block fields.
  assign spill_valid = spill_valid_q[0];
  assign spill_record = {spill_head.tag, spill_head.by[8:3], spill_head.bx[8:7], spill_head.motion};
  assign spill_set = spill_head.set;
  assign spill_ctu_row = spill_head.by[8:2];
  assign spill_ctu_col = spill_head.bx[8:2];
  assign spill_block = {spill_head.by[1:0], spill_head.bx[1:0]};

  // current view position
  logic [7:0] col_next;
  logic [7:0] row_next;
  logic       position_step;
  logic       row_done;
  logic       picture_done;

  assign col_next = {1'b0, position.ctu_col} + 8'd1;
  assign row_next = {1'b0, position.ctu_row} + 8'd1;
  assign position_step = beat_valid_q && (beat_dest == DEST_CURRENT) && end_of_ctu;
  assign row_done = (col_next >= current_cols);
  assign picture_done = row_done && (row_next >= current_rows);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      position <= '0;
      set_retire <= '0;
    end else begin
      set_retire <= '0;
      if (position_step) begin
        if (!row_done) begin
          position.ctu_col <= col_next[6:0];
        end else if (!picture_done) begin
          position.ctu_row <= row_next[6:0];
          position.ctu_col <= '0;
        end else begin
          position <= '{set: !position.set, ctu_row: '0, ctu_col: '0};
          set_retire[position.set] <= 1'b1;
        end
      end
    end
  end

  // Position mapped into each base layer. The accumulators hold column * scale_x + 128 and row * scale_y + 128,
  // which are the specification's rounded layer mapping of a CTU corner with the six zero bits of 64 * x taken
  // out, so the base block is bits 23:12 and the base CTU row bits 23:14. They step one cycle after the position
  // to keep the adders off the position logic, and the lead check runs one cycle late to match.
  logic             layer_step_q;
  logic             layer_row_done_q;
  logic             layer_picture_done_q;
  logic [2:1][23:0] layer_x_q;
  logic [2:1][23:0] layer_y_q;

  always_ff @(posedge clk) begin
    if (!reset_n || clear)
      layer_step_q <= 1'b0;
    else
      layer_step_q <= position_step;
    layer_row_done_q <= row_done;
    layer_picture_done_q <= picture_done;
  end

  for (genvar source = 1; source <= 2; source++) begin : g_layer
    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        layer_x_q[source] <= 24'd128;
        layer_y_q[source] <= 24'd128;
      end else if (layer_step_q) begin
        if (!layer_row_done_q) begin
          layer_x_q[source] <= layer_x_q[source] + 24'(cfg.sources[source].scale_x);
        end else if (!layer_picture_done_q) begin
          layer_x_q[source] <= 24'd128;
          layer_y_q[source] <= layer_y_q[source] + 24'(cfg.sources[source].scale_y);
        end else begin
          layer_x_q[source] <= 24'd128;
          layer_y_q[source] <= 24'd128;
        end
      end
    end
  end

  // lead rule, beat and position as seen by the beat
  logic               lead_valid_q;
  logic               lead_source2_q;
  logic               lead_set_q;
  logic [6:0]         lead_row_q;
  logic [8:0]         lead_bx_q;
  position_t          lead_position_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      lead_valid_q <= 1'b0;
    else
      lead_valid_q <= beat_valid_q && kept && (beat_dest == DEST_SOURCE1 || (beat_dest == DEST_SOURCE2 && !wide));
    lead_source2_q <= beat_dest[1];
    lead_set_q <= beat_block.set;
    lead_row_q <= unit_y[10:4];
    lead_bx_q <= beat_block.bx;
    lead_position_q <= position;
  end

  // lead rule, first stage
  logic               check_layer;
  logic [7:0]         check_rows;
  logic [9:0]         base_row;
  logic [11:0]        base_column;
  logic [8:0]         write_row;
  logic [9:0]         current_row;
  logic [11:0]        current_column;
  logic [5:0]         check_range;
  logic [7:0]         check_width;

  logic               check_valid_q;
  logic signed [10:0] check_distance_q;
  logic [8:0]         check_bx_q;
  logic [12:0]        check_same_limit_q;
  logic [7:0]         check_next_limit_q;

  always_comb begin
    if (lead_source2_q) begin
      check_layer = (cfg.sources[2].kind == KIND_LAYER);
      check_rows = source_rows[2];
      base_row = layer_y_q[2][23:14];
      base_column = layer_x_q[2][23:12];
    end else begin
      check_layer = (cfg.sources[1].kind == KIND_LAYER);
      check_rows = source_rows[1];
      base_row = layer_y_q[1][23:14];
      base_column = layer_x_q[1][23:12];
    end
  end

  // window width less one, 255 for a 256x8 source 1 and 127 otherwise
  assign check_width = {wide && !lead_source2_q, 7'h7F};
  assign write_row = {2'b00, lead_row_q} + ((lead_set_q != lead_position_q.set) ? {1'b0, check_rows} : 9'd0);
  assign current_row = check_layer ? base_row : {3'b000, lead_position_q.ctu_row};
  assign current_column = check_layer ? base_column : {3'b000, lead_position_q.ctu_col, 2'b00};
  assign check_range = check_layer ? 6'd0 : cfg.range_blocks;

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_valid_q <= 1'b0;
    else
      check_valid_q <= lead_valid_q;
  end

  always_ff @(posedge clk) begin
    check_distance_q <= $signed({2'b00, write_row}) - $signed({1'b0, current_row});
    check_bx_q <= lead_bx_q;
    check_same_limit_q <= {1'b0, current_column} + 13'(check_width) - 13'(check_range);
    check_next_limit_q <= check_width - 8'(check_range);
  end

  // lead rule, second stage
  logic far_ahead;
  logic next_row;
  logic same_row;
  logic broken;

  assign far_ahead = (check_distance_q >= 11'sd2);
  assign next_row = (check_distance_q == 11'sd1);
  assign same_row = (check_distance_q == 11'sd0);

  assign broken = far_ahead
               || (next_row && (check_bx_q > {1'b0, check_next_limit_q}))
               || (same_row && ({4'b0000, check_bx_q} > check_same_limit_q));

  always_ff @(posedge clk) begin
    if (!reset_n)
      lead_violation <= 1'b0;
    else
      lead_violation <= check_valid_q && broken;
  end

  assign idle = !beat_valid_q && (&queue_empty) && !(|pending_q) && !(|frontier_advance);

endmodule
