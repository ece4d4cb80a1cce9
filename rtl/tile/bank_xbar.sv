// Crossbar from the lanes and the ingest port to the four node banks.
module bank_xbar
  import ldec_tile_pkg::*;
(
  input  logic                          decoding,
  input  logic [1:0]                    rotate,

  input  logic [LANES-1:0]              ingest_we,
  input  logic [LANES-1:0][7:0]         ingest_addr,
  input  logic [LANES-1:0][127:0]       ingest_wdata,

  input  logic [LANES-1:0]              lane_ce,
  input  logic [LANES-1:0]              lane_we,
  input  logic [LANES-1:0][7:0]         lane_addr,
  input  logic [LANES-1:0][127:0]       lane_wdata,
  output logic [LANES-1:0][127:0]       lane_rdata,

  output logic [LANES-1:0]              bank_ce,
  output logic [LANES-1:0]              bank_we,
  output logic [LANES-1:0][7:0]         bank_addr,
  output logic [LANES-1:0][127:0]       bank_wdata,
  input  logic [LANES-1:0][127:0]       bank_rdata
);

  // lane j owns bank (t0 + j) mod 4 for the whole decode
  always_comb begin
    logic [1:0] lane;
    logic [1:0] bank;
    for (int b = 0; b < LANES; b++) begin
      lane = 2'(b) - rotate;
      if (decoding) begin
        bank_ce[b]    = lane_ce[lane];
        bank_we[b]    = lane_we[lane];
        bank_addr[b]  = lane_addr[lane];
        bank_wdata[b] = lane_wdata[lane];
      end else begin
        bank_ce[b]    = ingest_we[b];
        bank_we[b]    = ingest_we[b];
        bank_addr[b]  = ingest_addr[b];
        bank_wdata[b] = ingest_wdata[b];
      end
    end
    for (int j = 0; j < LANES; j++) begin
      bank          = 2'(j) + rotate;
      lane_rdata[j] = bank_rdata[bank];
    end
  end

endmodule
