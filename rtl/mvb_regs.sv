// Register file of the core domain: configuration, picture sets, status, BIST control and event counters.
// The bridge presents each access for one cycle on reg_valid, and read data is a plain function of reg_addr.
// The configuration bank runs on a gated clock that ticks only for register writes, while the armed bits,
// the BIST start pulse and the counters stay on clk because the block changes them on its own.
module mvb_regs
  import mvb_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  output config_t          cfg,
  input  logic [1:0]       set_retire,
  input  logic             current_set,
  input  logic             busy,
  input  logic             windows_empty,

  output logic             bist_start,
  input  logic             bist_running,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic [BANKS-1:0] bist_fail_banks,

  input  logic [LANES-1:0] count_found,
  input  logic [LANES-1:0] count_absent,
  input  logic [LANES-1:0] count_late,
  input  logic [LANES-1:0] count_conflict,
  input  logic             count_lead
);

  localparam int COUNTERS = 5;
  localparam int INCREMENT_BITS = $clog2(LANES + 1);

  // address steps between the two sets and the two sources
  localparam logic [7:0] SET_STRIDE = REG_SET1_CTRL - REG_SET0_CTRL;
  localparam logic [7:0] SOURCE_STRIDE = REG_SRC2_CFG - REG_SRC1_CFG;

  logic write_strobe;

  assign write_strobe = reg_valid & reg_write;

  // configuration bank
  logic config_clk;
  logic config_enable;

  // The reset is synchronous, so the gate must also open while reset_n is low.
  assign config_enable = write_strobe | !reset_n;

  mvb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  logic [8:0]                 current_width;
  logic [8:0]                 current_height;
  source_cfg_t [2:1]          sources;
  logic [5:0]                 range_blocks;
  logic [15:0]                late_limit;
  logic [1:0]                 fill_enable;
  logic [1:0][TAG_BITS-1:0]   current_tag;
  logic [1:0][TAG_BITS-1:0]   col_tag;
  logic [1:0][TAG_BITS-1:0]   source1_tag;
  logic [1:0][TAG_BITS-1:0]   source2_tag;
  logic [1:0][31:0]           col_base;
  logic [1:0][31:0]           spill_base;

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      current_width <= '0;
      current_height <= '0;
      sources <= '0;
      range_blocks <= '0;
      late_limit <= '0;
      fill_enable <= '0;
      current_tag <= '0;
      col_tag <= '0;
      source1_tag <= '0;
      source2_tag <= '0;
      col_base <= '0;
      spill_base <= '0;
    end else if (write_strobe) begin
      if (reg_addr == REG_CUR_GEOM) begin
        current_width <= reg_wdata[8:0];
        current_height <= reg_wdata[24:16];
      end
      if (reg_addr == REG_RANGE) begin
        range_blocks <= reg_wdata[5:0];
      end
      if (reg_addr == REG_LATE_LIMIT) begin
        late_limit <= reg_wdata[15:0];
      end

      // Only source 1 can take the 256x8 shape, so bit 28 of SRC2_CFG stays 0.
      for (int source = 1; source <= 2; source++) begin
        if (reg_addr == REG_SRC1_CFG + SOURCE_STRIDE * 8'(source - 1)) begin
          sources[source].width_blocks <= reg_wdata[8:0];
          sources[source].height_blocks <= reg_wdata[24:16];
          sources[source].shape <= (source == 1) && reg_wdata[28];
          sources[source].kind <= reg_wdata[29];
        end
        if (reg_addr == REG_SRC1_SCALE + SOURCE_STRIDE * 8'(source - 1)) begin
          sources[source].scale_x <= reg_wdata[15:0];
          sources[source].scale_y <= reg_wdata[31:16];
        end
      end

      for (int set = 0; set < 2; set++) begin
        if (reg_addr == REG_SET0_CTRL + SET_STRIDE * 8'(set)) begin
          fill_enable[set] <= reg_wdata[1];
        end
        if (reg_addr == REG_SET0_TAGS + SET_STRIDE * 8'(set)) begin
          current_tag[set] <= reg_wdata[6:0];
          col_tag[set] <= reg_wdata[14:8];
          source1_tag[set] <= reg_wdata[22:16];
          source2_tag[set] <= reg_wdata[30:24];
        end
        if (reg_addr == REG_SET0_COL_BASE + SET_STRIDE * 8'(set)) begin
          col_base[set] <= reg_wdata;
        end
        if (reg_addr == REG_SET0_SPILL_BASE + SET_STRIDE * 8'(set)) begin
          spill_base[set] <= reg_wdata;
        end
      end
    end
  end

  // armed bits
  logic [1:0] armed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (write_strobe && reg_addr == REG_SET0_CTRL + SET_STRIDE * 8'(set)) begin
          armed[set] <= reg_wdata[0];
        end else if (set_retire[set]) begin
          armed[set] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    cfg.current_width_blocks = current_width;
    cfg.current_height_blocks = current_height;
    cfg.sources = sources;
    cfg.range_blocks = range_blocks;
    cfg.late_limit = late_limit;
    for (int set = 0; set < 2; set++) begin
      cfg.sets[set].armed = armed[set];
      cfg.sets[set].fill_enable = fill_enable[set];
      cfg.sets[set].current_tag = current_tag[set];
      cfg.sets[set].col_tag = col_tag[set];
      cfg.sets[set].source1_tag = source1_tag[set];
      cfg.sets[set].source2_tag = source2_tag[set];
      cfg.sets[set].col_base = col_base[set];
      cfg.sets[set].spill_base = spill_base[set];
    end
  end

  // BIST start pulse
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_strobe && reg_addr == REG_BIST_CTRL && reg_wdata[0];
    end
  end

  // event counters
  function automatic logic [INCREMENT_BITS-1:0] ones(input logic [LANES-1:0] bits);
    ones = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ones = ones + INCREMENT_BITS'(bits[lane]);
    end
  endfunction

  // Counter inputs are registered first to keep the lane outputs off the 32-bit carry path.
  logic [COUNTERS-1:0][INCREMENT_BITS-1:0] increment;
  logic [COUNTERS-1:0][31:0]               counter;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      increment <= '0;
      counter <= '0;
    end else begin
      increment[0] <= ones(count_found);
      increment[1] <= ones(count_absent);
      increment[2] <= ones(count_late);
      increment[3] <= INCREMENT_BITS'(count_lead);
      increment[4] <= ones(count_conflict);
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= counter[index] + 32'(increment[index]);
      end
    end
  end

  // read data
  always_comb begin
    reg_rdata = '0;

    case (reg_addr)
      REG_ID: begin
        reg_rdata = ID_VALUE;
      end
      REG_CUR_GEOM: begin
        reg_rdata[8:0] = current_width;
        reg_rdata[24:16] = current_height;
      end
      REG_RANGE: begin
        reg_rdata[5:0] = range_blocks;
      end
      REG_LATE_LIMIT: begin
        reg_rdata[15:0] = late_limit;
      end
      REG_STATUS: begin
        reg_rdata[0] = busy;
        reg_rdata[1] = windows_empty;
        reg_rdata[2] = bist_running;
        reg_rdata[3] = bist_done;
        reg_rdata[4] = bist_pass;
        reg_rdata[8] = current_set;
      end
      REG_BIST_RESULT: begin
        reg_rdata[BANKS-1:0] = bist_fail_banks;
      end
      REG_COUNT_FETCH: begin
        reg_rdata = counter[0];
      end
      REG_COUNT_ABSENT: begin
        reg_rdata = counter[1];
      end
      REG_COUNT_LATE: begin
        reg_rdata = counter[2];
      end
      REG_COUNT_LEAD: begin
        reg_rdata = counter[3];
      end
      REG_COUNT_CONFLICT: begin
        reg_rdata = counter[4];
      end
      default: begin
      end
    endcase

    for (int source = 1; source <= 2; source++) begin
      if (reg_addr == REG_SRC1_CFG + SOURCE_STRIDE * 8'(source - 1)) begin
        reg_rdata[8:0] = sources[source].width_blocks;
        reg_rdata[24:16] = sources[source].height_blocks;
        reg_rdata[28] = sources[source].shape;
        reg_rdata[29] = sources[source].kind;
      end
      if (reg_addr == REG_SRC1_SCALE + SOURCE_STRIDE * 8'(source - 1)) begin
        reg_rdata[15:0] = sources[source].scale_x;
        reg_rdata[31:16] = sources[source].scale_y;
      end
    end

    for (int set = 0; set < 2; set++) begin
      if (reg_addr == REG_SET0_CTRL + SET_STRIDE * 8'(set)) begin
        reg_rdata[0] = armed[set];
        reg_rdata[1] = fill_enable[set];
      end
      if (reg_addr == REG_SET0_TAGS + SET_STRIDE * 8'(set)) begin
        reg_rdata[6:0] = current_tag[set];
        reg_rdata[14:8] = col_tag[set];
        reg_rdata[22:16] = source1_tag[set];
        reg_rdata[30:24] = source2_tag[set];
      end
      if (reg_addr == REG_SET0_COL_BASE + SET_STRIDE * 8'(set)) begin
        reg_rdata = col_base[set];
      end
      if (reg_addr == REG_SET0_SPILL_BASE + SET_STRIDE * 8'(set)) begin
        reg_rdata = spill_base[set];
      end
    end
  end

endmodule
