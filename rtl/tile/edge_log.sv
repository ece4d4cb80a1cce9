// Merge log: the 256x64 SRAM and its write pointer, also holding the staged layers.
module edge_log
  import ldec_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,

  input  logic        wr_valid,
  input  log_t        wr_rec,
  output logic [7:0]  count,

  input  logic        stage_we,
  input  logic [6:0]  stage_addr,
  input  logic [39:0] stage_events,

  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_word
);

  // Staged layers take the lower half of the SRAM by layer slot, and merge
  // records the upper half. Staging only happens while the tile is not
  // decoding, so the two never meet on the port.
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (wr_valid) begin
      count <= count + 1'b1;
    end
  end

  always_comb begin
    ram_ce    = wr_valid || stage_we || rd_en;
    ram_we    = wr_valid || stage_we;
    ram_addr  = rd_addr;
    ram_wdata = '0;
    if (wr_valid) begin
      ram_addr  = {1'b1, count[6:0]};
      ram_wdata = {48'b0, wr_rec};
    end else if (stage_we) begin
      ram_addr  = {1'b0, stage_addr};
      ram_wdata = {24'b0, stage_events};
    end
  end

  // The clock stops in cycles without an access, as in the node banks.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rd_word)
  );

endmodule
