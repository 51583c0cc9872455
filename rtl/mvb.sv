// Motion vector buffer: fetch lanes, crossbar, twelve bank slices, write, fill, scoreboard, registers and BIST
module mvb
  import mvb_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [LANES-1:0]          fetch_req_valid,
  output logic [LANES-1:0]          fetch_req_ready,
  input  logic [REQ_BITS*LANES-1:0] fetch_req_data,
  output logic [LANES-1:0]          fetch_rsp_valid,
  input  logic [LANES-1:0]          fetch_rsp_ready,
  output logic [RSP_BITS*LANES-1:0] fetch_rsp_data,

  input  logic                      mw_valid,
  output logic                      mw_ready,
  input  logic [MW_BITS-1:0]        mw_data,

  output logic                      hub_req_valid,
  input  logic                      hub_req_ready,
  output logic                      hub_req_write,
  output logic [31:0]               hub_req_addr,
  output logic [HUB_BITS-1:0]       hub_req_wdata,
  input  logic                      hub_rsp_valid,
  output logic                      hub_rsp_ready,
  input  logic [HUB_BITS-1:0]       hub_rsp_rdata,

  input  logic                      csr_clk,
  input  logic                      csr_rst_n,
  input  logic                      csr_req,
  output logic                      csr_ack,
  input  logic                      csr_write,
  input  logic [7:0]                csr_addr,
  input  logic [31:0]               csr_wdata,
  output logic [31:0]               csr_rdata,

  input  logic                      scan_mode,
  input  logic                      scan_en,
  input  logic [16:0]               scan_in,
  output logic [16:0]               scan_out
);

  // resets
  logic reset_n;
  logic csr_reset_n;

  mvb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (reset_n)
  );

  // The handshake outputs are gated by a synchronizer of their own. The core reset drives every
  // control flop through a deep buffer tree, which would leave no time for the port budgets.
  logic port_reset_n;

  mvb_reset_sync u_port_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset_n   (port_reset_n)
  );

  mvb_reset_sync u_csr_reset (
    .clk       (csr_clk),
    .rst_n     (csr_rst_n),
    .scan_mode (scan_mode),
    .reset_n   (csr_reset_n)
  );

  // register port
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  mvb_csr_bridge u_csr_bridge (
    .csr_clk     (csr_clk),
    .csr_reset_n (csr_reset_n),
    .csr_req     (csr_req),
    .csr_ack     (csr_ack),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_rdata   (csr_rdata),
    .clk         (clk),
    .reset_n     (reset_n),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata)
  );

  // configuration and status
  config_t              cfg;
  logic [1:0]           set_retire;
  logic                 quiesce;
  logic                 block_idle;
  logic                 windows_clear;
  logic                 windows_empty;
  logic                 bist_start;
  logic                 bist_running;
  logic                 bist_done;
  logic                 bist_pass;
  logic [BANKS-1:0]     bist_fail_banks;
  logic [LANES-1:0]     count_found;
  logic [LANES-1:0]     count_absent;
  logic [LANES-1:0]     count_late;
  logic [LANES-1:0]     count_conflict;
  logic                 count_lead;
  position_t            position;

  mvb_regs #(.LANES(LANES)) u_regs (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .cfg             (cfg),
    .set_retire      (set_retire),
    .current_set     (position.set),
    .busy            (!block_idle),
    .windows_empty   (windows_empty),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_fail_banks (bist_fail_banks),
    .count_found     (count_found),
    .count_absent    (count_absent),
    .count_late      (count_late),
    .count_conflict  (count_conflict),
    .count_lead      (count_lead)
  );

  // memory BIST
  logic                 bist_active;
  logic                 bist_ce;
  logic                 bist_we;
  logic [ADDR_BITS-1:0] bist_addr;
  logic                 bist_wdata;
  logic                 bist_check;
  logic                 bist_expect;
  logic [BANKS-1:0]     bist_mismatch;

  mvb_bist u_bist (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (bist_start),
    .block_idle    (block_idle),
    .quiesce       (quiesce),
    .active        (bist_active),
    .ce            (bist_ce),
    .we            (bist_we),
    .addr          (bist_addr),
    .wdata         (bist_wdata),
    .check         (bist_check),
    .expect_bit    (bist_expect),
    .mismatch      (bist_mismatch),
    .running       (bist_running),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail_banks    (bist_fail_banks),
    .windows_clear (windows_clear)
  );

  // scoreboard
  frontier_t [SOURCES-1:0]   frontier_update;
  logic [SOURCES-1:0]        frontier_advance;
  logic [LANES-1:0][1:0]     query_source;
  logic [LANES-1:0][TAG_BITS-1:0] query_tag;
  logic [LANES-1:0][6:0]     query_ctu_row;
  logic [LANES-1:0][6:0]     query_ctu_col;
  logic [LANES-1:0]          query_ready;

  mvb_scoreboard #(.LANES(LANES)) u_scoreboard (
    .clk              (clk),
    .reset_n          (reset_n),
    .clear            (windows_clear),
    .advance          (frontier_advance),
    .update           (frontier_update),
    .query_source     (query_source),
    .query_tag        (query_tag),
    .query_ctu_row    (query_ctu_row),
    .query_ctu_col    (query_ctu_col),
    .query_ready      (query_ready),
    .empty            (windows_empty)
  );

  // writers, one per source: fill engine for source 0, write unit for 1 and 2
  logic [SOURCES-1:0]                  wr_valid;
  logic [SOURCES-1:0][1:0]             wr_bank;
  logic                                wr_upper;
  logic [SOURCES-1:0][ADDR_BITS-1:0]   wr_addr;
  logic [SOURCES-1:0][RECORD_BITS-1:0] wr_data;
  logic [SOURCES-1:0]                  wr_grant;

  // spill of the current view's kept records
  logic                   spill_valid;
  logic                   spill_ready;
  logic [RECORD_BITS-1:0] spill_record;
  logic                   spill_set;
  logic [6:0]             spill_ctu_row;
  logic [6:0]             spill_ctu_col;
  logic [3:0]             spill_block;
  logic                   write_idle;
  logic                   write_mw_ready;
  logic                   fill_hub_req_valid;
  logic                   fill_hub_rsp_ready;
  logic                   fill_idle;

  mvb_write u_write (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .quiesce          (quiesce),
    .clear            (windows_clear),
    .mw_valid         (mw_valid),
    .mw_ready         (write_mw_ready),
    .mw_data          (mw_data),
    .wr_valid         (wr_valid[2:1]),
    .wr_bank          (wr_bank[2:1]),
    .wr_upper         (wr_upper),
    .wr_addr          (wr_addr[2:1]),
    .wr_data          (wr_data[2:1]),
    .wr_grant         (wr_grant[2:1]),
    .frontier_advance (frontier_advance[2:1]),
    .frontier_update  (frontier_update[2:1]),
    .position         (position),
    .set_retire       (set_retire),
    .spill_valid      (spill_valid),
    .spill_ready      (spill_ready),
    .spill_record     (spill_record),
    .spill_set        (spill_set),
    .spill_ctu_row    (spill_ctu_row),
    .spill_ctu_col    (spill_ctu_col),
    .spill_block      (spill_block),
    .lead_violation   (count_lead),
    .idle             (write_idle)
  );

  mvb_fill u_fill (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .quiesce          (quiesce),
    .clear            (windows_clear),
    .position         (position),
    .hub_req_valid    (fill_hub_req_valid),
    .hub_req_ready    (hub_req_ready),
    .hub_req_write    (hub_req_write),
    .hub_req_addr     (hub_req_addr),
    .hub_req_wdata    (hub_req_wdata),
    .hub_rsp_valid    (hub_rsp_valid),
    .hub_rsp_ready    (fill_hub_rsp_ready),
    .hub_rsp_rdata    (hub_rsp_rdata),
    .wr_valid         (wr_valid[0]),
    .wr_bank          (wr_bank[0]),
    .wr_addr          (wr_addr[0]),
    .wr_data          (wr_data[0]),
    .wr_grant         (wr_grant[0]),
    .frontier_advance (frontier_advance[0]),
    .frontier_update  (frontier_update[0]),
    .spill_valid      (spill_valid),
    .spill_ready      (spill_ready),
    .spill_record     (spill_record),
    .spill_set        (spill_set),
    .spill_ctu_row    (spill_ctu_row),
    .spill_ctu_col    (spill_ctu_col),
    .spill_block      (spill_block),
    .idle             (fill_idle)
  );

  // fetch lanes
  logic [LANES-1:0]                  lane_req_valid;
  logic [LANES-1:0][3:0]             lane_req_bank;
  logic [LANES-1:0][ADDR_BITS-1:0]   lane_req_addr;
  logic [LANES-1:0]                  lane_grant;
  logic [LANES-1:0][RECORD_BITS-1:0] lane_record;
  logic [LANES-1:0]                  lane_idle;
  logic [LANES-1:0]                  lane_fetch_req_ready;
  logic [LANES-1:0]                  lane_fetch_rsp_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mvb_lane u_lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .cfg            (cfg),
      .quiesce        (quiesce),
      .req_valid      (fetch_req_valid[lane]),
      .req_ready      (lane_fetch_req_ready[lane]),
      .req_data       (fetch_req_data[REQ_BITS*lane +: REQ_BITS]),
      .rsp_valid      (lane_fetch_rsp_valid[lane]),
      .rsp_ready      (fetch_rsp_ready[lane]),
      .rsp_data       (fetch_rsp_data[RSP_BITS*lane +: RSP_BITS]),
      .query_source   (query_source[lane]),
      .query_tag      (query_tag[lane]),
      .query_ctu_row  (query_ctu_row[lane]),
      .query_ctu_col  (query_ctu_col[lane]),
      .query_ready    (query_ready[lane]),
      .bank_valid     (lane_req_valid[lane]),
      .bank_select    (lane_req_bank[lane]),
      .bank_addr      (lane_req_addr[lane]),
      .bank_grant     (lane_grant[lane]),
      .record         (lane_record[lane]),
      .count_found    (count_found[lane]),
      .count_absent   (count_absent[lane]),
      .count_late     (count_late[lane]),
      .idle           (lane_idle[lane])
    );
  end

  // crossbar and bank slices
  logic [BANKS-1:0]                  cmd_valid;
  logic [BANKS-1:0]                  cmd_write;
  logic [BANKS-1:0][ADDR_BITS-1:0]   cmd_addr;
  logic [BANKS-1:0][RECORD_BITS-1:0] cmd_wdata;
  logic [BANKS-1:0][RECORD_BITS-1:0] bank_rdata;

  mvb_xbar #(.LANES(LANES)) u_xbar (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_req_valid),
    .lane_bank      (lane_req_bank),
    .lane_addr      (lane_req_addr),
    .lane_grant     (lane_grant),
    .lane_record    (lane_record),
    .source1_wide   (cfg.sources[1].shape),
    .wr_valid       (wr_valid),
    .wr_bank        (wr_bank),
    .wr_upper       (wr_upper),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_grant       (wr_grant),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .bank_rdata     (bank_rdata),
    .count_conflict (count_conflict)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    mvb_bank u_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .cmd_valid   (cmd_valid[bank]),
      .cmd_write   (cmd_write[bank]),
      .cmd_addr    (cmd_addr[bank]),
      .cmd_wdata   (cmd_wdata[bank]),
      .rdata       (bank_rdata[bank]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .mismatch    (bist_mismatch[bank])
    );
  end

  // handshake outputs, low from the cycle a core reset arrives
  assign fetch_req_ready = lane_fetch_req_ready & {LANES{port_reset_n}};
  assign fetch_rsp_valid = lane_fetch_rsp_valid & {LANES{port_reset_n}};
  assign mw_ready = write_mw_ready & port_reset_n;
  assign hub_req_valid = fill_hub_req_valid & port_reset_n;
  assign hub_rsp_ready = fill_hub_rsp_ready & port_reset_n;

  assign block_idle = (&lane_idle) & write_idle & fill_idle;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
