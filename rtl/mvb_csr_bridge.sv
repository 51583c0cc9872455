// Register port bridge from csr_clk into the core clock domain.
// The csr half holds the access and raises a request level, the core half makes exactly one register access
// and answers with an acknowledge level, and both levels return to zero after the master drops csr_req.
// Each half is cleared by its own synchronized reset and by a synchronized copy of the other one, so an access
// cut by the core reset is started again by the csr half once that reset ends, unless the master has already
// seen its acknowledge. The csr half keeps that fact through the core reset.

module mvb_csr_bridge (
  input  logic        csr_clk,
  input  logic        csr_reset_n,
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic [31:0] csr_rdata,

  input  logic        clk,
  input  logic        reset_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // reset copies
  logic core_reset_csr_n;
  logic csr_reset_core_n;

  mvb_sync u_core_reset_sync (
    .clk (csr_clk),
    .d   (reset_n),
    .q   (core_reset_csr_n)
  );

  mvb_sync u_csr_reset_sync (
    .clk (clk),
    .d   (csr_reset_n),
    .q   (csr_reset_core_n)
  );

  // handshake levels
  logic request_level;
  logic request_core;
  logic ack_level;
  logic ack_csr;

  mvb_sync u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_core)
  );

  mvb_sync u_ack_sync (
    .clk (csr_clk),
    .d   (ack_level),
    .q   (ack_csr)
  );

  // csr half
  logic        csr_req_q;
  logic        write_hold;
  logic [7:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        request_q;
  logic        csr_ack_q;
  logic        acknowledged_q;
  logic        csr_start;
  logic        csr_capture;
  logic [31:0] rdata_hold;

  // Start only once the core half has returned to zero from the previous access.
  assign csr_start = !request_q && !csr_ack_q && !acknowledged_q && csr_req_q && !ack_csr;
  assign csr_capture = request_q && !csr_ack_q && ack_csr;

  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n || !core_reset_csr_n) begin
      csr_req_q <= 1'b0;
      request_q <= 1'b0;
      csr_ack_q <= 1'b0;
    end else begin
      csr_req_q <= csr_req;

      if (csr_start) begin
        request_q <= 1'b1;
      end

      if (csr_capture) begin
        csr_ack_q <= 1'b1;
      end

      if (csr_ack_q && !csr_req_q) begin
        request_q <= 1'b0;
        csr_ack_q <= 1'b0;
      end
    end
  end

  // The acknowledge is noted from the gated csr_ack and kept while the csr_req pin stays high, since the core
  // reset copy holds csr_req_q low. An acknowledge raised at the edge where that copy falls is never seen, so
  // its access is started again.
  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      acknowledged_q <= 1'b0;
    end else begin
      acknowledged_q <= (acknowledged_q || csr_ack) && csr_req;
    end
  end

  // The access is taken from the pins as the request rises and held for the core half. These registers have no
  // reset because the core half can still sample them for two clk edges after a csr reset.
  always_ff @(posedge csr_clk) begin
    if (csr_start) begin
      write_hold <= csr_write;
      addr_hold <= csr_addr;
      wdata_hold <= csr_wdata;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (!csr_reset_n) begin
      csr_rdata <= '0;
    end else if (csr_capture) begin
      csr_rdata <= rdata_hold;
    end
  end

  assign request_level = request_q & csr_reset_n;
  assign csr_ack = csr_ack_q & csr_reset_n & core_reset_csr_n;

  // core half
  logic valid_q;
  logic ack_q;
  logic core_start;

  assign core_start = !valid_q && !ack_q && request_core;

  always_ff @(posedge clk) begin
    if (!reset_n || !csr_reset_core_n) begin
      valid_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      valid_q <= core_start;

      if (valid_q) begin
        ack_q <= 1'b1;
      end else if (!request_core) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else if (core_start) begin
      reg_write <= write_hold;
      reg_addr <= addr_hold;
      reg_wdata <= wdata_hold;
    end
  end

  // Read data has no reset either, because the csr half can still sample it for two csr_clk edges after a core reset.
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      rdata_hold <= reg_rdata;
    end
  end

  assign reg_valid = valid_q & reset_n;
  assign ack_level = ack_q & reset_n;

endmodule
