// Tile registers behind the four-phase request/acknowledge port.
module tile_regs
  import ldec_tile_pkg::*;
#(
  parameter int ROOT_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        enable,
  output logic [15:0] timeout,

  input  logic        status_decoding,
  input  logic        status_open,
  input  logic        status_pending,
  input  logic [2:0]  status_tag,
  input  logic [7:0]  status_rounds,
  input  logic        result_push,
  input  logic [15:0] result_word,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic        discard_beat,
  input  logic        lost_shot,
  input  logic        cycles_valid,
  input  logic [31:0] cycles
);

  localparam logic [3:0] ADDR_CTRL        = 4'd0;
  localparam logic [3:0] ADDR_STATUS      = 4'd1;
  localparam logic [3:0] ADDR_FLAGS       = 4'd2;
  localparam logic [3:0] ADDR_SHOTS       = 4'd3;
  localparam logic [3:0] ADDR_DISCARDS    = 4'd4;
  localparam logic [3:0] ADDR_LAST_CYCLES = 4'd5;
  localparam logic [3:0] ADDR_MAX_CYCLES  = 4'd6;
  localparam logic [3:0] ADDR_LAST_RESULT = 4'd7;
  localparam logic [3:0] ADDR_PARAMS      = 4'd8;

  logic        access;
  logic        write;
  logic [3:0]  flags_q;
  logic [3:0]  flags_set;
  logic [31:0] shots_q;
  logic [31:0] discards_q;
  logic [31:0] last_cycles_q;
  logic [31:0] max_cycles_q;
  logic [15:0] last_result_q;
  logic [31:0] read_value;

  // HANDSHAKE
  // The request level is registered first. Address and data are held by the
  // requester until the acknowledge, so they are used straight from the port.
  logic req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  assign access = req_q && !reg_ack;
  assign write  = access && reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end else if (!req_q) begin
      reg_ack <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable  <= 1'b1;
      timeout <= 16'h0100;
    end else if (write && reg_addr == ADDR_CTRL) begin
      enable  <= reg_wdata[0];
      timeout <= reg_wdata[31:16];
    end
  end

  // FLAGS
  assign flags_set = {lost_shot,
                      result_push & result_word[7],
                      result_push & result_word[2],
                      result_push & result_word[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else if (write && reg_addr == ADDR_FLAGS) begin
      flags_q <= (flags_q & ~reg_wdata[3:0]) | flags_set;
    end else begin
      flags_q <= flags_q | flags_set;
    end
  end

  // COUNTERS
  // the strobes are registered first to keep the port paths off the counters
  logic        taken_q;
  logic        discard_q;
  logic        cycles_valid_q;
  logic [31:0] cycles_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q        <= 1'b0;
      discard_q      <= 1'b0;
      cycles_valid_q <= 1'b0;
    end else begin
      taken_q        <= res_valid && res_ready;
      discard_q      <= discard_beat;
      cycles_valid_q <= cycles_valid;
    end
  end

  always_ff @(posedge clk) begin
    cycles_q <= cycles;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shots_q       <= '0;
      discards_q    <= '0;
      last_cycles_q <= '0;
      max_cycles_q  <= '0;
      last_result_q <= '0;
    end else begin
      if (taken_q) begin
        shots_q <= shots_q + 1'b1;
      end
      if (discard_q) begin
        discards_q <= discards_q + 1'b1;
      end
      if (cycles_valid_q) begin
        last_cycles_q <= cycles_q;
      end
      if (write && reg_addr == ADDR_MAX_CYCLES) begin
        max_cycles_q <= '0;
      end else if (cycles_valid_q && cycles_q > max_cycles_q) begin
        max_cycles_q <= cycles_q;
      end
      if (result_push) begin
        last_result_q <= result_word;
      end
    end
  end

  // READ
  always_comb begin
    case (reg_addr)
      ADDR_CTRL:        read_value = {timeout, 15'd0, enable};
      ADDR_STATUS:      read_value = {16'd0, status_rounds, 1'b0, status_tag, 1'b0,
                                      status_pending, status_open, status_decoding};
      ADDR_FLAGS:       read_value = {28'd0, flags_q};
      ADDR_SHOTS:       read_value = shots_q;
      ADDR_DISCARDS:    read_value = discards_q;
      ADDR_LAST_CYCLES: read_value = last_cycles_q;
      ADDR_MAX_CYCLES:  read_value = max_cycles_q;
      ADDR_LAST_RESULT: read_value = {16'd0, last_result_q};
      ADDR_PARAMS:      read_value = {16'd0, 8'(WINDOW), 8'(ROOT_ENTRIES)};
      default:          read_value = '0;
    endcase
  end

endmodule
