// AXI4-Lite register slave on axi_clk.
module axi_regs (
  input  logic        axi_clk,
  input  logic        rst_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // clk domain, read directly
  input  logic        core_in_reset,
  input  logic [15:0] core_status,
  input  logic        align_lost,
  input  logic [31:0] frames,
  input  logic [31:0] crc_errors,
  input  logic [31:0] align_losses,
  input  logic [31:0] results,
  input  logic        clear_ack,
  input  logic [15:0] result_flags,
  input  logic        flags_clear_ack,

  // control levels
  output logic [7:0]  tile_enable,
  output logic [5:0]  phy_ctrl,
  output logic        clear_req,
  output logic        flags_clear_req,
  output logic [15:0] flags_clear_mask,

  // tile register bridge
  output logic        tile_start,
  output logic        tile_write,
  output logic [2:0]  tile_index,
  output logic [3:0]  tile_addr,
  output logic [31:0] tile_wdata,
  input  logic        tile_done,
  input  logic        tile_error,
  input  logic [31:0] tile_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CTRL         = 10'h001;
  localparam logic [9:0] REG_STATUS       = 10'h002;
  localparam logic [9:0] REG_PHY_CTRL     = 10'h003;
  localparam logic [9:0] REG_FRAMES       = 10'h004;
  localparam logic [9:0] REG_CRC_ERRORS   = 10'h005;
  localparam logic [9:0] REG_ALIGN_LOSSES = 10'h006;
  localparam logic [9:0] REG_RESULTS      = 10'h007;
  localparam logic [9:0] REG_COUNT_CLEAR  = 10'h008;
  localparam logic [9:0] REG_RESULT_FLAGS = 10'h009;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TILE,
    CLEAR,
    WRITE_RESP,
    READ_RESP,
    FLAGS_CLEAR
  } state_t;

  state_t      state;
  logic        is_write;
  logic [9:0]  word_addr;
  logic [31:0] wdata;
  logic        wstrb_low;
  logic        wstrb_byte1;
  logic        tile_window;
  logic [31:0] read_value;

  // ADDRESS DECODE
  // Tile t register a sits at byte address 0x100 + 0x40 t + 4 a.
  assign tile_window = word_addr >= 10'h040 && word_addr < 10'h0C0;

  assign tile_start = state == DECODE && tile_window && !core_in_reset;
  assign tile_write = is_write;
  assign tile_index = {!word_addr[6], word_addr[5:4]};
  assign tile_addr  = word_addr[3:0];
  assign tile_wdata = wdata;

  // wdata and the strobes keep their values from DECODE until the next IDLE,
  // so the clear mask holds while flags_clear_req is high.
  assign flags_clear_mask = {wstrb_byte1 ? wdata[15:8] : 8'h0, wstrb_low ? wdata[7:0] : 8'h0};

  always_comb begin
    case (word_addr)
      REG_ID:           read_value = ID_VALUE;
      REG_CTRL:         read_value = {24'h0, tile_enable};
      REG_STATUS:       read_value = {14'h0, align_lost, core_in_reset, core_status};
      REG_PHY_CTRL:     read_value = {26'h0, phy_ctrl};
      REG_FRAMES:       read_value = frames;
      REG_CRC_ERRORS:   read_value = crc_errors;
      REG_ALIGN_LOSSES: read_value = align_losses;
      REG_RESULTS:      read_value = results;
      REG_RESULT_FLAGS: read_value = {16'h0, result_flags};
      default:          read_value = '0;
    endcase
  end

  // RESPONSE VALIDS
  // Both fall as soon as the reset is asserted, since AXI4 wants them low during reset.
  logic bvalid_q;
  logic rvalid_q;

  assign s_axi_bvalid = bvalid_q & rst_n;
  assign s_axi_rvalid = rvalid_q & rst_n;

  // TRANSACTIONS
  // One access at a time, and a write waiting beside a read goes first.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      is_write      <= 1'b0;
      word_addr     <= '0;
      wdata         <= '0;
      wstrb_low     <= 1'b0;
      wstrb_byte1   <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      bvalid_q      <= 1'b0;
      s_axi_bresp   <= OKAY;
      rvalid_q      <= 1'b0;
      s_axi_rresp   <= OKAY;
      s_axi_rdata   <= '0;
      tile_enable   <= 8'hFF;
      phy_ctrl      <= 6'b00_00_11;
      clear_req     <= 1'b0;
      flags_clear_req <= 1'b0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;

      case (state)
        IDLE: begin
          is_write  <= s_axi_awvalid && s_axi_wvalid;
          word_addr <= s_axi_awvalid && s_axi_wvalid ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
          wdata     <= s_axi_wdata;
          wstrb_low <= s_axi_wstrb[0];
          wstrb_byte1 <= s_axi_wstrb[1];
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= DECODE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= DECODE;
          end
        end

        DECODE: begin
          if (tile_window) begin
            if (core_in_reset) begin
              s_axi_bresp  <= SLVERR;
              s_axi_rresp  <= SLVERR;
              s_axi_rdata  <= '0;
              bvalid_q <= is_write;
              rvalid_q <= !is_write;
              state        <= is_write ? WRITE_RESP : READ_RESP;
            end else begin
              state <= TILE;
            end
          end else if (is_write) begin
            case (word_addr)
              REG_CTRL:
                if (wstrb_low) tile_enable <= wdata[7:0];
              REG_PHY_CTRL:
                if (wstrb_low) phy_ctrl <= wdata[5:0];
              default: ;
            endcase
            if (word_addr == REG_COUNT_CLEAR && wstrb_low && wdata[0] && !core_in_reset) begin
              state <= CLEAR;
            end else if (word_addr == REG_RESULT_FLAGS && flags_clear_mask != '0 && !core_in_reset) begin
              state <= FLAGS_CLEAR;
            end else begin
              s_axi_bresp  <= OKAY;
              bvalid_q <= 1'b1;
              state        <= WRITE_RESP;
            end
          end else begin
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= read_value;
            rvalid_q <= 1'b1;
            state        <= READ_RESP;
          end
        end

        TILE: begin
          if (tile_done) begin
            s_axi_bresp  <= tile_error ? SLVERR : OKAY;
            s_axi_rresp  <= tile_error ? SLVERR : OKAY;
            s_axi_rdata  <= tile_error ? '0 : tile_rdata;
            bvalid_q <= is_write;
            rvalid_q <= !is_write;
            state        <= is_write ? WRITE_RESP : READ_RESP;
          end
        end

        // Count clear is a request and acknowledge level pair. The request
        // waits for the previous acknowledge to fall, and the write is
        // answered once the clk side has cleared.
        CLEAR: begin
          if (core_in_reset || (clear_req && clear_ack)) begin
            clear_req    <= 1'b0;
            s_axi_bresp  <= OKAY;
            bvalid_q <= 1'b1;
            state        <= WRITE_RESP;
          end else if (!clear_ack) begin
            clear_req <= 1'b1;
          end
        end

        // RESULT_FLAGS has its own request and acknowledge pair, handled as for
        // CLEAR.
        FLAGS_CLEAR: begin
          if (core_in_reset || (flags_clear_req && flags_clear_ack)) begin
            flags_clear_req <= 1'b0;
            s_axi_bresp     <= OKAY;
            bvalid_q        <= 1'b1;
            state           <= WRITE_RESP;
          end else if (!flags_clear_ack) begin
            flags_clear_req <= 1'b1;
          end
        end

        WRITE_RESP: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            state    <= IDLE;
          end
        end

        READ_RESP: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
