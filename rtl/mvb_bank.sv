// A bank slice registers the crossbar's command (or the BIST's while bist_active is high),
// clocks it into its macro on the next edge and loads the output register in the cycle after
// each read. The BIST compare is made here against the expected word, and only a mismatch
// bit per bank travels back.
module mvb_bank
  import mvb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   cmd_valid,
  input  logic                   cmd_write,
  input  logic [ADDR_BITS-1:0]   cmd_addr,
  input  logic [RECORD_BITS-1:0] cmd_wdata,
  output logic [RECORD_BITS-1:0] rdata,

  input  logic                   bist_active,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic [ADDR_BITS-1:0]   bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_check,
  input  logic                   bist_expect,
  output logic                   mismatch
);

  // input register
  logic                   ce_next;
  logic                   ce_q;
  logic                   we_q;
  logic                   read_q;
  logic [ADDR_BITS-1:0]   addr_q;
  logic [RECORD_BITS-1:0] wdata_q;
  logic                   input_clk;

  assign ce_next = bist_active ? bist_ce : cmd_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      ce_q <= ce_next;
      we_q <= bist_active ? bist_we : cmd_write;
      read_q <= ce_q & ~we_q;
    end
  end

  mvb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ce_next),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (bist_active) begin
      addr_q <= bist_addr;
      wdata_q <= {RECORD_BITS{bist_wdata}};
    end else begin
      addr_q <= cmd_addr;
      wdata_q <= cmd_wdata;
    end
  end

  // macro
  logic [RECORD_BITS-1:0] macro_rdata;

  mvb_sram u_sram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (macro_rdata)
  );

  // output register
  logic                   output_clk;
  logic [RECORD_BITS-1:0] rdata_q;

  mvb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rdata_q <= macro_rdata;
  end

  assign rdata = rdata_q;

  // BIST compare
  // A read command driven on bist_ce, bist_we and bist_addr in cycle T is in the output
  // register in cycle T+3, so bist_check and bist_expect must be high in cycle T+3.
  // The mismatch pulse follows in cycle T+4.
  logic mismatch_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      mismatch_q <= 1'b0;
    else
      mismatch_q <= bist_check & (|(rdata_q ^ {RECORD_BITS{bist_expect}}));
  end

  assign mismatch = mismatch_q;

endmodule
