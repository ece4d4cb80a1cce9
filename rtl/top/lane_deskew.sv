// Deskew of the two aligned lanes on the start symbol.
module lane_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] symbol0,       // aligned, combinational
  input  logic [15:0] symbol1,
  input  logic        locked0,
  input  logic        locked1,
  input  logic        restart,       // lone start seen after deskew
  output logic [31:0] word,          // stage 2, {lane 1, lane 0}
  output logic        word_valid,
  output logic        deskewed,
  output logic        lone_start
);

  localparam logic [15:0] START = 16'hFB46;

  logic [15:0] history0 [1:3];
  logic [15:0] history1 [1:3];
  logic        start0, start1;

  logic        delayed_lane;         // lane that waits for the other
  logic [1:0]  skew;
  logic        pending;              // unmatched start on one lane
  logic        pending_lane;
  logic [1:0]  pending_age;

  logic        active;               // both lanes locked, no restart
  logic        any_start;
  logic        pending_match;        // the other lane's start to a pending one
  logic        match;
  logic [1:0]  select0, select1;

  assign start0 = symbol0 == START;
  assign start1 = symbol1 == START;

  // START MATCHING
  // The later lane's start meets a pending start of the other lane, or both
  // starts come together. A second start on the pending lane replaces the
  // first, which then counts as a lone start, as does one that waits
  // longer than three symbols.
  assign active        = locked0 && locked1 && !restart;
  assign any_start     = start0 || start1;
  assign pending_match = pending && (pending_lane ? start0 : start1);
  assign match         = pending_match || (start0 && start1);

  // DELAY SELECT
  // The select comes from registers alone. Before deskew it already points
  // at the pending start, so the frame whose starts set the skew is
  // delivered too, and when nothing matches the word is marked invalid.
  always_comb begin
    select0 = '0;
    select1 = '0;
    if (deskewed) begin
      if (delayed_lane)
        select1 = skew;
      else
        select0 = skew;
    end else if (pending) begin
      if (pending_lane)
        select1 = pending_age;
      else
        select0 = pending_age;
    end
  end

  always_ff @(posedge clk) begin
    history0[1] <= symbol0;
    history1[1] <= symbol1;
    for (int d = 2; d <= 3; d++) begin
      history0[d] <= history0[d-1];
      history1[d] <= history1[d-1];
    end
    case (select0)
      2'd1:    word[15:0] <= history0[1];
      2'd2:    word[15:0] <= history0[2];
      2'd3:    word[15:0] <= history0[3];
      default: word[15:0] <= symbol0;
    endcase
    case (select1)
      2'd1:    word[31:16] <= history1[1];
      2'd2:    word[31:16] <= history1[2];
      2'd3:    word[31:16] <= history1[3];
      default: word[31:16] <= symbol1;
    endcase
  end

  // pending_lane, pending_age, skew and delayed_lane are read only while
  // pending or deskewed is set, so they follow the starts without looking
  // at the other conditions.
  always_ff @(posedge clk) begin
    if (any_start)
      pending_lane <= start1;
    pending_age <= any_start ? 2'd1 : pending_age + 2'd1;
    if (!deskewed) begin
      delayed_lane <= pending_lane;
      skew         <= pending_match ? pending_age : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deskewed   <= 1'b0;
      pending    <= 1'b0;
      word_valid <= 1'b0;
      lone_start <= 1'b0;
    end else begin
      deskewed   <= active && (deskewed || match);
      pending    <= active && !deskewed && !match && (any_start || (pending && pending_age != 2'd3));
      word_valid <= active && (deskewed || match);
      lone_start <= active && !deskewed && !match && pending && (any_start || pending_age == 2'd3);
    end
  end

endmodule
