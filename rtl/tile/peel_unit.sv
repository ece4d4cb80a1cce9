// Peeling: replays the merge log newest first and keeps the odd losers' crossings.
module peel_unit
  import ldec_tile_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  count,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  log_t        rd_rec,
  output logic        done,
  output logic        correction
);

  logic [7:0] left_q;
  logic       issued_q;
  logic       valid_q;
  log_t       rec_q;
  logic       busy_q;

  assign rd_en   = busy_q && left_q != 8'd0;
  assign rd_addr = {1'b1, 7'(left_q - 1'b1)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q     <= 1'b0;
      left_q     <= '0;
      issued_q   <= 1'b0;
      valid_q    <= 1'b0;
      done       <= 1'b0;
      correction <= 1'b0;
    end else if (start) begin
      busy_q     <= 1'b1;
      left_q     <= count;
      issued_q   <= 1'b0;
      valid_q    <= 1'b0;
      done       <= 1'b0;
      correction <= 1'b0;
    end else begin
      issued_q <= rd_en;
      valid_q  <= issued_q;
      if (rd_en) begin
        left_q <= left_q - 1'b1;
      end
      if (valid_q && rec_q.loser_par) begin
        correction <= correction ^ rec_q.crossing;
      end
      if (busy_q && !rd_en && !issued_q && !valid_q) begin
        busy_q <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // read data registered before it is used
  always_ff @(posedge clk) begin
    if (issued_q) begin
      rec_q <= rd_rec;
    end
  end

endmodule
