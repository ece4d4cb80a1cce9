// Frame assembly, header decode and CRC-32 check of deskewed words.
module frame_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] word,          // stage 2
  input  logic        word_valid,
  output logic        lone_start,    // combinational, restarts deskew
  output logic        beat_valid,    // stage 3
  output logic [47:0] beat,
  output logic [2:0]  tile,
  output logic        frame_bad
);

  localparam logic [15:0] START    = 16'hFB46;
  localparam logic [31:0] POLY     = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  typedef enum logic [1:0] {
    HUNT,
    HEADER,
    PAYLOAD,
    CHECK
  } phase_t;

  phase_t      phase;
  logic [31:0] crc_header;
  logic [31:0] crc_payload;
  logic        header_ok;
  logic [15:0] beat_high;
  logic [31:0] beat_low;
  logic        start_low, start_high;
  logic        crc_match;

  function automatic logic [31:0] crc_step(input logic [31:0] crc_in, input logic [31:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int i = 31; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? POLY : 32'h0);
    return value;
  endfunction

  // Row i holds the word bits that feed CRC bit i. With shifted set, the
  // step is followed by 32 zero bits, which is the CRC after W1 as seen
  // from the end of W2.
  function automatic logic [1023:0] crc_matrix(input logic shifted);
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int j = 0; j < 32; j++) begin
      column = crc_step(32'h0, 32'h1 << j);
      if (shifted)
        column = crc_step(column, 32'h0);
      for (int i = 0; i < 32; i++)
        rows[32*i + j] = column[i];
    end
    return rows;
  endfunction

  localparam logic [1023:0] HEADER_ROWS  = crc_matrix(1'b1);
  localparam logic [1023:0] PAYLOAD_ROWS = crc_matrix(1'b0);
  localparam logic [31:0]   HEADER_INIT  = crc_step(crc_step(CRC_INIT, 32'h0), 32'h0);

  logic [31:0] header_part;
  logic [31:0] payload_part;

  // CRC TERMS
  // The CRC is linear, so W1 and W2 each give one term through a plain XOR
  // tree, and the check adds the two. Only a frame whose W1[31:19] is zero
  // can pass, so the W1 term is taken from the stored tile and beat bits.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      header_part[i]  = ^({13'h0, tile, beat_high} & HEADER_ROWS[32*i +: 32]) ^ HEADER_INIT[i];
      payload_part[i] = ^(word & PAYLOAD_ROWS[32*i +: 32]);
    end
  end

  assign start_low  = word[15:0] == START;
  assign start_high = word[31:16] == START;
  assign lone_start = word_valid && phase == HUNT && (start_low != start_high);
  assign crc_match  = (crc_header ^ crc_payload) == word;

  assign beat = {beat_high, beat_low};

  // FRAME PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= HUNT;
      beat_valid <= 1'b0;
      frame_bad  <= 1'b0;
    end else begin
      beat_valid <= 1'b0;
      frame_bad  <= lone_start;
      if (!word_valid) begin
        phase <= HUNT;
      end else begin
        case (phase)
          HUNT:    if (start_low && start_high) phase <= HEADER;
          HEADER:  phase <= PAYLOAD;
          PAYLOAD: phase <= CHECK;
          CHECK: begin
            phase      <= HUNT;
            beat_valid <= header_ok && crc_match;
            frame_bad  <= !(header_ok && crc_match);
          end
        endcase
      end
    end
  end

  // FRAME FIELDS
  always_ff @(posedge clk) begin
    if (word_valid && phase == HEADER) begin
      header_ok <= word[31:19] == '0;
      tile      <= word[18:16];
      beat_high <= word[15:0];
    end
    if (word_valid && phase == PAYLOAD) begin
      crc_header  <= header_part;
      crc_payload <= payload_part;
      beat_low    <= word;
    end
  end

endmodule
