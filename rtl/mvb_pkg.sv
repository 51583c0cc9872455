// Field layouts, sizes and shared types of the motion vector buffer
package mvb_pkg;

  // sizes
  localparam int SOURCES = 3;
  localparam int BANKS_PER_SOURCE = 4;
  localparam int BANKS = SOURCES * BANKS_PER_SOURCE;
  localparam int RECORD_BITS = 128;
  localparam int ADDR_BITS = 8;
  localparam int TAG_BITS = 7;
  localparam int REQ_BITS = 72;
  localparam int RSP_BITS = 96;
  localparam int MW_BITS = 160;
  localparam int HUB_BITS = 256;
  localparam int RSP_QUEUE_DEPTH = 12;
  localparam int WRITER_WAIT = 4;

  // record fields
  localparam int REC_MV0_X = 0;
  localparam int REC_MV0_Y = 16;
  localparam int REC_MV1_X = 32;
  localparam int REC_MV1_Y = 48;
  localparam int REC_REF0 = 64;
  localparam int REC_REF1 = 68;
  localparam int REC_PRED0 = 72;
  localparam int REC_PRED1 = 73;
  localparam int REC_LT0 = 74;
  localparam int REC_LT1 = 75;
  localparam int REC_TD0 = 76;
  localparam int REC_TD1 = 84;
  localparam int REC_DV_X = 92;
  localparam int REC_DV_Y = 105;
  localparam int REC_POS_HI = 113;
  localparam int REC_TAG = 121;
  localparam int MOTION_BITS = 113;

  // fetch request fields
  localparam int REQ_SOURCE = 0;
  localparam int REQ_SET = 2;
  localparam int REQ_COL_FROM_L0 = 3;
  localparam int REQ_NO_BACKWARD = 4;
  localparam int REQ_X = 5;
  localparam int REQ_Y = 18;
  localparam int REQ_DV_X = 31;
  localparam int REQ_DV_Y = 45;
  localparam int REQ_TB0 = 53;
  localparam int REQ_TB1 = 61;
  localparam int REQ_LT0 = 69;
  localparam int REQ_LT1 = 70;

  // fetch response fields
  localparam int RSP_STATUS = 0;
  localparam int RSP_AVAIL0 = 2;
  localparam int RSP_AVAIL1 = 3;
  localparam int RSP_MV0_X = 4;
  localparam int RSP_MV0_Y = 20;
  localparam int RSP_MV1_X = 36;
  localparam int RSP_MV1_Y = 52;
  localparam int RSP_REF0 = 68;
  localparam int RSP_REF1 = 72;
  localparam int RSP_DV_X = 76;
  localparam int RSP_DV_Y = 89;

  localparam logic [1:0] STATUS_FOUND = 2'd0;
  localparam logic [1:0] STATUS_ABSENT = 2'd1;
  localparam logic [1:0] STATUS_LATE = 2'd2;

  // motion write beat fields
  localparam int MW_MOTION = 0;
  localparam int MW_DEST = 113;
  localparam int MW_UNIT_X = 115;
  localparam int MW_UNIT_Y = 126;
  localparam int MW_TAG = 137;
  localparam int MW_SET = 144;
  localparam int MW_END_OF_CTU = 145;

  localparam logic [1:0] DEST_CURRENT = 2'd0;
  localparam logic [1:0] DEST_SOURCE1 = 2'd1;
  localparam logic [1:0] DEST_SOURCE2 = 2'd2;

  // window shapes and source kinds
  localparam logic SHAPE_128X8 = 1'b0;
  localparam logic SHAPE_256X8 = 1'b1;
  localparam logic KIND_VIEW = 1'b0;
  localparam logic KIND_LAYER = 1'b1;

  // register addresses (word index on csr_addr)
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CUR_GEOM = 8'h01;
  localparam logic [7:0] REG_SRC1_CFG = 8'h02;
  localparam logic [7:0] REG_SRC2_CFG = 8'h03;
  localparam logic [7:0] REG_SRC1_SCALE = 8'h04;
  localparam logic [7:0] REG_SRC2_SCALE = 8'h05;
  localparam logic [7:0] REG_RANGE = 8'h06;
  localparam logic [7:0] REG_LATE_LIMIT = 8'h07;
  localparam logic [7:0] REG_SET0_CTRL = 8'h10;
  localparam logic [7:0] REG_SET0_TAGS = 8'h11;
  localparam logic [7:0] REG_SET0_COL_BASE = 8'h12;
  localparam logic [7:0] REG_SET0_SPILL_BASE = 8'h13;
  localparam logic [7:0] REG_SET1_CTRL = 8'h18;
  localparam logic [7:0] REG_SET1_TAGS = 8'h19;
  localparam logic [7:0] REG_SET1_COL_BASE = 8'h1A;
  localparam logic [7:0] REG_SET1_SPILL_BASE = 8'h1B;
  localparam logic [7:0] REG_STATUS = 8'h20;
  localparam logic [7:0] REG_BIST_CTRL = 8'h21;
  localparam logic [7:0] REG_BIST_RESULT = 8'h22;
  localparam logic [7:0] REG_COUNT_FETCH = 8'h28;
  localparam logic [7:0] REG_COUNT_ABSENT = 8'h29;
  localparam logic [7:0] REG_COUNT_LATE = 8'h2A;
  localparam logic [7:0] REG_COUNT_LEAD = 8'h2B;
  localparam logic [7:0] REG_COUNT_CONFLICT = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4D56_4201;

  // one picture set: the current picture and what it reads
  typedef struct packed {
    logic armed;
    logic fill_enable;
    logic [TAG_BITS-1:0] current_tag;
    logic [TAG_BITS-1:0] col_tag;
    logic [TAG_BITS-1:0] source1_tag;
    logic [TAG_BITS-1:0] source2_tag;
    logic [31:0] col_base;
    logic [31:0] spill_base;
  } picture_set_t;

  // geometry of one source picture
  typedef struct packed {
    logic [8:0] width_blocks;
    logic [8:0] height_blocks;
    logic shape;
    logic kind;
    logic [15:0] scale_x;
    logic [15:0] scale_y;
  } source_cfg_t;

  typedef struct packed {
    picture_set_t [1:0] sets;
    logic [8:0] current_width_blocks;
    logic [8:0] current_height_blocks;
    source_cfg_t [2:1] sources;
    logic [5:0] range_blocks;
    logic [15:0] late_limit;
  } config_t;

  // frontier of one source: last CTU whose records are all in the SRAM
  typedef struct packed {
    logic valid;
    logic [TAG_BITS-1:0] tag;
    logic [6:0] ctu_row;
    logic [6:0] ctu_col;
  } frontier_t;

  // current view position: the CTU after the last completed one
  typedef struct packed {
    logic set;
    logic [6:0] ctu_row;
    logic [6:0] ctu_col;
  } position_t;

endpackage
