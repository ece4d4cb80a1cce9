// Each write-back that a lane skips must leave the bank holding what it would have written.
module writeback_check
  import ldec_tile_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    stage_en,
  input logic                    advance,
  input logic                    table_init,
  input logic [LANES-1:0]        own_valid,
  input logic                    carry_here,
  input logic [LANES-1:0]        wr_en,
  input logic [LANES-1:0][7:0]   wr_addr,
  input logic [1:0]              rotate,
  input logic [LANES-1:0][127:0] lane_wdata,
  input logic [LANES-1:0]        bank_ce,
  input logic [LANES-1:0]        bank_we,
  input logic [LANES-1:0][7:0]   bank_addr,
  input logic [LANES-1:0][127:0] bank_wdata
);

  // WRITES OF RELEASE 2.2
  // Every valid word of a step was written back, as the sequencer's enable was before the rule.
  logic [LANES-1:0] every_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      every_q <= '0;
    end else begin
      if (stage_en || table_init) begin
        every_q <= '0;
      end
      if (advance) begin
        every_q <= {carry_here, own_valid[LANES-2:0]};
      end
    end
  end

  // SHADOW BANKS
  logic [127:0] shadow [LANES][256];
  logic         known  [LANES][256];
  int           skipped;
  int           written;

  initial begin
    skipped = 0;
    written = 0;
    foreach (known[b, a]) known[b][a] = 1'b0;
  end

  always @(posedge clk) begin
    logic [1:0] bank;
    if (rst_n && stage_en) begin
      for (int j = 0; j < LANES; j++) begin
        bank = 2'(j) + rotate;
        if ($isunknown(wr_en[j])) begin
          $error("writeback: lane %0d write enable unknown", j);
        end else if (wr_en[j] && !every_q[j]) begin
          $error("writeback: lane %0d writes a word that release 2.2 did not", j);
        end else if (wr_en[j]) begin
          written++;
        end else if (every_q[j]) begin
          skipped++;
          if (!known[bank][wr_addr[j]]) begin
            $error("writeback: lane %0d skipped word %h of bank %0d, which was never written", j, wr_addr[j], bank);
          end else if (shadow[bank][wr_addr[j]] !== lane_wdata[j]) begin
            $error("writeback: lane %0d skipped word %h of bank %0d, which holds %h, not %h", j, wr_addr[j],
                   bank, shadow[bank][wr_addr[j]], lane_wdata[j]);
          end
        end
      end
    end
    for (int b = 0; b < LANES; b++) begin
      if (bank_ce[b] === 1'b1 && bank_we[b] === 1'b1) begin
        shadow[b][bank_addr[b]] = bank_wdata[b];
        known[b][bank_addr[b]]  = 1'b1;
      end
    end
  end

  final $display("writeback: %0d words written, %0d skipped", written, skipped);

endmodule

bind ldec_tile writeback_check u_writeback_check (
  .clk        (clk),
  .rst_n      (rst_sync_n),
  .stage_en   (stage_en),
  .advance    (advance),
  .table_init (table_init),
  .own_valid  (own_valid),
  .carry_here (u_seq.carry_here_q),
  .wr_en      (u_seq.wr_en_q),
  .wr_addr    (u_seq.wr_addr_q),
  .rotate     (rotate),
  .lane_wdata (lane_wdata),
  .bank_ce    (bank_ce),
  .bank_we    (bank_we),
  .bank_addr  (bank_addr),
  .bank_wdata (bank_wdata)
);
