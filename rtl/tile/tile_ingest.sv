// Ingest: beat register, detection events, derived layer and layer writes.
module tile_ingest
  import ldec_tile_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  input  logic                     in_valid,
  input  logic [47:0]              in_data,
  output logic                     beat_valid,
  output logic [47:0]              beat,

  input  logic                     shot_start,
  input  logic                     take_round,
  input  logic                     take_readout,
  input  logic                     derive,
  input  logic [6:0]               layer_slot,

  output logic                     raw,
  output logic                     busy,

  input  logic                     expand,
  input  logic [6:0]               first_slot,
  input  logic [7:0]               layer_count,

  output logic                     stage_we,
  output logic [6:0]               stage_addr,
  output logic [39:0]              stage_events,
  output logic                     stage_re,
  output logic [6:0]               stage_raddr,
  input  logic [39:0]              stage_rdata,

  output logic [LANES-1:0]         bank_we,
  output logic [LANES-1:0][7:0]    bank_addr,
  output logic [LANES-1:0][127:0]  bank_wdata
);

  // CLOCK GATES
  logic beat_clk;
  logic round_clk;
  logic round_clk_enable;

  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (beat_clk)
  );

  // runs in reset, which clears the round registers synchronously
  assign round_clk_enable = !rst_n || shot_start || take_round || take_readout;

  clock_gate u_gate_round (
    .clk         (clk),
    .enable      (round_clk_enable),
    .test_enable (test_enable),
    .gclk        (round_clk)
  );

  // INGEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat <= in_data;
  end

  // ROUNDS AND DATA BITS
  logic [39:0] prev_q;
  logic [80:0] data_q;
  logic [39:0] prev_now;
  logic [80:0] data_now;
  logic [1:0]  index;

  assign index    = beat[42:41];
  assign prev_now = shot_start ? '0 : prev_q;
  assign data_now = shot_start ? '0 : data_q;

  always_ff @(posedge round_clk) begin
    if (!rst_n) begin
      prev_q <= '0;
      data_q <= '0;
    end else begin
      if (take_round) begin
        prev_q <= beat[39:0];
      end else begin
        prev_q <= prev_now;
      end
      data_q <= data_now;
      if (take_readout) begin
        case (index)
          2'd0: data_q[26:0]  <= beat[26:0];
          2'd1: data_q[53:27] <= beat[26:0];
          2'd2: data_q[80:54] <= beat[26:0];
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    raw = 1'b0;
    for (int r = 0; r < 9; r++) begin
      raw = raw ^ data_q[9*r+4];
    end
  end

  // DERIVED LAYER
  // The derived events are registered before they are staged.
  logic        derive_q;
  logic        derived_q;
  logic [6:0]  derive_slot_q;
  logic [39:0] values;
  logic [39:0] derived_events_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_q  <= 1'b0;
      derived_q <= 1'b0;
    end else begin
      derive_q  <= derive;
      derived_q <= derive_q;
    end
  end

  logic derive_clk;

  clock_gate u_gate_derive (
    .clk         (clk),
    .enable      (derive || derive_q),
    .test_enable (test_enable),
    .gclk        (derive_clk)
  );

  always_ff @(posedge derive_clk) begin
    if (derive_q) begin
      derived_events_q <= values ^ prev_q;
    end
  end

  always_ff @(posedge derive_clk) begin
    if (derive) begin
      derive_slot_q <= layer_slot;
    end
  end

  always_comb begin
    int row;
    values = '0;
    for (int k = 0; k < 8; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        row = (k % 2 == 0) ? 2 * s : 2 * s - 1;
        for (int dr = 0; dr < 2; dr++) begin
          for (int dc = 0; dc < 2; dc++) begin
            if (row + dr >= 0 && row + dr <= 8) begin
              values[5*k+s] = values[5*k+s] ^ data_q[9*(row+dr) + k + dc];
            end
          end
        end
      end
    end
  end

  // STAGED LAYERS
  // Beats may come every cycle, faster than a layer of eight words can be
  // written. Each layer's 40 events are therefore staged as one word of the
  // log SRAM and spread into the node banks when decoding starts.
  always_comb begin
    stage_we     = take_round || derived_q;
    stage_addr   = derived_q ? derive_slot_q : layer_slot;
    stage_events = derived_q ? derived_events_q : (beat[39:0] ^ prev_now);
  end

  // EXPANSION
  // One staged layer is read every second cycle, which keeps each bank
  // buffer busy for exactly its eight writes as the layers go round the banks.
  logic        expanding_q;
  logic        expand_phase_q;
  logic [7:0]  expand_left_q;
  logic [6:0]  expand_slot_q;
  logic        read_issued_q;
  logic [6:0]  read_slot_q;
  logic        read_valid_q;
  logic [6:0]  layer_slot_q;
  logic [39:0] layer_events_q;

  assign stage_re    = expanding_q && !expand_phase_q;
  assign stage_raddr = expand_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding_q    <= 1'b0;
      expand_phase_q <= 1'b0;
      expand_left_q  <= '0;
      read_issued_q  <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      read_issued_q <= stage_re;
      read_valid_q  <= read_issued_q;
      if (expand) begin
        expanding_q    <= 1'b1;
        expand_phase_q <= 1'b0;
        expand_left_q  <= layer_count;
        expand_slot_q  <= first_slot;
      end else if (expanding_q) begin
        expand_phase_q <= !expand_phase_q;
        if (!expand_phase_q) begin
          expand_left_q <= expand_left_q - 1'b1;
          expand_slot_q <= expand_slot_q + 1'b1;
          expanding_q   <= expand_left_q != 8'd1;
        end
      end
    end
  end

  // read data registered before it is used
  logic expand_clk;

  clock_gate u_gate_expand (
    .clk         (clk),
    .enable      (stage_re || read_issued_q || read_valid_q),
    .test_enable (test_enable),
    .gclk        (expand_clk)
  );

  always_ff @(posedge expand_clk) begin
    if (stage_re) begin
      read_slot_q <= expand_slot_q;
    end
    if (read_issued_q) begin
      layer_slot_q   <= read_slot_q;
      layer_events_q <= stage_rdata;
    end
  end

  // LAYER WRITES
  logic [LANES-1:0]        buf_valid;
  logic [LANES-1:0][39:0]  buf_events;
  logic [LANES-1:0][4:0]   buf_row;
  logic [LANES-1:0][2:0]   buf_word;

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (!rst_n) begin
        buf_valid[b] <= 1'b0;
      end else if (read_valid_q && layer_slot_q[1:0] == 2'(b)) begin
        buf_valid[b] <= 1'b1;
      end else if (buf_valid[b] && buf_word[b] == 3'd7) begin
        buf_valid[b] <= 1'b0;
      end
      if (read_valid_q && layer_slot_q[1:0] == 2'(b)) begin
        buf_word[b] <= '0;
      end else if (buf_valid[b]) begin
        buf_word[b] <= buf_word[b] + 1'b1;
      end
    end
  end

  always_ff @(posedge expand_clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (read_valid_q && layer_slot_q[1:0] == 2'(b)) begin
        buf_events[b] <= layer_events_q;
        buf_row[b]    <= layer_slot_q[6:2];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_we[b]    = buf_valid[b];
      bank_addr[b]  = {buf_row[b], buf_word[b]};
      bank_wdata[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        bank_wdata[b][22*s+18] = buf_events[b][5*buf_word[b]+s];
      end
    end
  end

  assign busy = |buf_valid || derived_q || derive_q || derive || expand || expanding_q
                || read_issued_q || read_valid_q;

endmodule
