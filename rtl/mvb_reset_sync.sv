// Reset synchronizer: asserted asynchronously, released after two clock edges
module mvb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // scan_mode keeps the reset inactive while the chains shift
  assign reset_n = second | scan_mode;

endmodule
