// One 256x128 window bank
module mvb_sram
  import mvb_pkg::*;
(
  input  logic                   clk,
  input  logic                   ce,
  input  logic                   we,
  input  logic [ADDR_BITS-1:0]   addr,
  input  logic [RECORD_BITS-1:0] wdata,
  output logic [RECORD_BITS-1:0] rdata
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
