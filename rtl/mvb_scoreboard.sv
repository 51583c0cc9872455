// Frontier of each source and the per-lane readiness compare
module mvb_scoreboard
  import mvb_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           clear,

  input  logic [SOURCES-1:0]             advance,
  input  frontier_t [SOURCES-1:0]        update,

  input  logic [LANES-1:0][1:0]          query_source,
  input  logic [LANES-1:0][TAG_BITS-1:0] query_tag,
  input  logic [LANES-1:0][6:0]          query_ctu_row,
  input  logic [LANES-1:0][6:0]          query_ctu_col,
  output logic [LANES-1:0]               query_ready,

  output logic                           empty
);

  // frontier registers
  logic [SOURCES-1:0]                valid_q;
  logic [SOURCES-1:0][TAG_BITS-1:0]  tag_q;
  logic [SOURCES-1:0][13:0]          place_q;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      valid_q <= '0;
    end else begin
      for (int source = 0; source < SOURCES; source++) begin
        if (advance[source])
          valid_q[source] <= update[source].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (advance[source]) begin
        tag_q[source] <= update[source].tag;
        place_q[source] <= {update[source].ctu_row, update[source].ctu_col};
      end
    end
  end

  assign empty = ~|valid_q;

  // lane compare
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic                valid;
      logic [TAG_BITS-1:0] tag;
      logic [13:0]         place;
      logic [TAG_BITS-1:0] age;
      logic                newer;
      logic                reached;

      valid = 1'b0;
      tag = '0;
      place = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (query_source[lane] == 2'(source)) begin
          valid = valid_q[source];
          tag = tag_q[source];
          place = place_q[source];
        end
      end

      // newer when (frontier tag - needed tag) mod 128 lies in 1 to 63
      age = tag - query_tag[lane];
      newer = (age != '0) && !age[TAG_BITS-1];
      reached = (tag == query_tag[lane]) && (place >= {query_ctu_row[lane], query_ctu_col[lane]});

      query_ready[lane] = (query_source[lane] == 2'd3) || (valid && (newer || reached));
    end
  end

endmodule
