// Bridge from the AXI register slave to the tiles' register handshakes.
module tile_reg_bridge (
  // axi_clk side
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_in_reset, // clk domain, read directly
  input  logic        start,         // one axi_clk cycle
  input  logic        write,
  input  logic [2:0]  tile,
  input  logic [3:0]  addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  reg_req,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [7:0]  reg_ack,
  input  logic [31:0] reg_rdata [8],
  input  logic [7:0]  readout_end,   // last readout beat sent to a tile
  output logic [7:0]  tile_decoding,
  output logic [7:0]  tile_flagged
);

  localparam logic [3:0] ADDR_STATUS = 4'd1;
  localparam logic [3:0] ADDR_FLAGS  = 4'd2;

  // AXI_CLK SIDE
  // The request and its fields are axi_clk levels held until the clk side
  // answers. The clk domain reset state is read without a synchronizer
  // because the two clocks are synchronous.
  typedef enum logic [1:0] {
    A_IDLE,
    A_WAIT_FREE,
    A_WAIT_ACK
  } axi_state_t;

  axi_state_t  axi_state;
  logic        axi_req;
  logic        axi_write;
  logic [2:0]  axi_tile;
  logic [3:0]  axi_addr;
  logic [31:0] axi_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_state <= A_IDLE;
      axi_req   <= 1'b0;
      axi_write <= 1'b0;
      axi_tile  <= '0;
      axi_addr  <= '0;
      axi_wdata <= '0;
      done      <= 1'b0;
      error     <= 1'b0;
      rdata     <= '0;
    end else begin
      done <= 1'b0;
      case (axi_state)
        A_IDLE: begin
          if (start) begin
            axi_write <= write;
            axi_tile  <= tile;
            axi_addr  <= addr;
            axi_wdata <= wdata;
            axi_state <= A_WAIT_FREE;
          end
        end
        A_WAIT_FREE: begin
          if (core_in_reset) begin
            done      <= 1'b1;
            error     <= 1'b1;
            rdata     <= '0;
            axi_state <= A_IDLE;
          end else if (!core_ack) begin
            axi_req   <= 1'b1;
            axi_state <= A_WAIT_ACK;
          end
        end
        A_WAIT_ACK: begin
          if (core_in_reset) begin
            axi_req   <= 1'b0;
            done      <= 1'b1;
            error     <= 1'b1;
            rdata     <= '0;
            axi_state <= A_IDLE;
          end else if (core_ack) begin
            axi_req   <= 1'b0;
            done      <= 1'b1;
            error     <= 1'b0;
            rdata     <= core_rdata;
            axi_state <= A_IDLE;
          end
        end
        default: axi_state <= A_IDLE;
      endcase
    end
  end

  // CLK SIDE
  // AXI accesses go to one tile. Between them all eight tiles are polled
  // at once for STATUS, and for FLAGS every fourth time, each tile
  // finishing its own handshake.
  typedef enum logic [1:0] {
    C_IDLE,
    C_SETUP,
    C_REQUEST,
    C_RELEASE
  } core_state_t;

  core_state_t core_state;
  logic        serving_axi;
  logic        axi_dropped;          // request fell while the tile worked
  logic [2:0]  current;              // tile of an AXI access
  logic [7:0]  selected;             // tiles in the access
  logic [1:0]  poll;                 // FLAGS when 3, else STATUS
  logic        poll_flags;
  logic [7:0]  polled_decoding;
  logic [7:0]  expected;             // decoding foreseen from a readout end
  logic [2:0]  expected_wait [8];
  logic [7:0]  confirming;           // STATUS poll late enough to replace it

  assign poll_flags    = poll == 2'd3;
  assign tile_decoding = polled_decoding | expected;

  // DECODING FORESEEN
  // A tile starts decoding a few cycles after its last readout beat passes
  // the router, sooner than a poll can tell. That beat marks the tile as
  // decoding until a STATUS poll whose request rose at least seven cycles
  // later has answered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected   <= '0;
      confirming <= '0;
      for (int t = 0; t < 8; t++)
        expected_wait[t] <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (readout_end[t]) begin
          expected[t]      <= 1'b1;
          expected_wait[t] <= 3'd7;
          confirming[t]    <= 1'b0;
        end else begin
          if (expected_wait[t] != '0)
            expected_wait[t] <= expected_wait[t] - 3'd1;
          if (core_state == C_SETUP && !serving_axi && !poll_flags)
            confirming[t] <= expected[t] && expected_wait[t] == '0;
          if (core_state == C_REQUEST && !serving_axi && !poll_flags && reg_req[t] && reg_ack[t]
              && confirming[t])
            expected[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state    <= C_IDLE;
      serving_axi   <= 1'b0;
      axi_dropped   <= 1'b0;
      current       <= '0;
      selected      <= '0;
      poll          <= '0;
      reg_req       <= '0;
      reg_write     <= 1'b0;
      reg_addr      <= '0;
      reg_wdata     <= '0;
      core_ack        <= 1'b0;
      polled_decoding <= '0;
      tile_flagged    <= '0;
    end else begin
      if (core_ack && !axi_req)
        core_ack <= 1'b0;
      if (!axi_req)
        axi_dropped <= 1'b1;

      case (core_state)
        C_IDLE: begin
          if (axi_req && !core_ack) begin
            serving_axi <= 1'b1;
            axi_dropped <= 1'b0;
            current     <= axi_tile;
            selected    <= 8'h1 << axi_tile;
            reg_write   <= axi_write;
            reg_addr    <= axi_addr;
            reg_wdata   <= axi_wdata;
          end else begin
            serving_axi <= 1'b0;
            selected    <= '1;
            reg_write   <= 1'b0;
            reg_addr    <= poll_flags ? ADDR_FLAGS : ADDR_STATUS;
          end
          core_state <= C_SETUP;
        end
        C_SETUP: begin
          reg_req    <= selected;
          core_state <= C_REQUEST;
        end
        C_REQUEST: begin
          for (int t = 0; t < 8; t++) begin
            if (reg_req[t] && reg_ack[t]) begin
              reg_req[t] <= 1'b0;
              if (!serving_axi) begin
                if (poll_flags)
                  tile_flagged[t] <= reg_rdata[t][3:0] != '0;
                else
                  polled_decoding[t] <= reg_rdata[t][0];
              end
            end
          end
          if ((reg_req & ~reg_ack) == '0) begin
            if (serving_axi && axi_req && !axi_dropped)
              core_ack <= 1'b1;
            if (!serving_axi)
              poll <= poll + 2'd1;
            core_state <= C_RELEASE;
          end
        end
        C_RELEASE: begin
          if ((reg_ack & selected) == '0)
            core_state <= C_IDLE;
        end
      endcase
    end
  end

  // Read data of an AXI access is taken in every cycle of the wait and
  // needs no reset, and the last take is the one with the acknowledge.
  always_ff @(posedge clk) begin
    if (core_state == C_REQUEST && serving_axi && !core_ack)
      core_rdata <= reg_rdata[current];
  end

endmodule
