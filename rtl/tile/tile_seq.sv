// Sequencer: shot state, decode rounds, group and step timing, seeding and results.
module tile_seq
  import ldec_tile_pkg::*;
#(
  parameter int ROOT_ENTRIES = 64
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                enable,
  input  logic [15:0]                         timeout,

  input  logic                                beat_valid,
  input  logic [47:0]                         beat,
  output logic                                shot_start,
  output logic                                take_round,
  output logic                                take_readout,
  output logic                                derive,
  output logic [6:0]                          layer_slot,
  input  logic                                ingest_busy,
  input  logic                                raw,
  output logic                                expand,
  output logic [6:0]                          first_slot,
  output logic [7:0]                          layer_count,

  output logic                                active,
  output logic                                bank_own,
  output logic [1:0]                          rotate,

  output logic                                table_init,
  output logic                                sample,
  input  logic                                queue_few,
  input  logic                                queue_empty,
  input  logic                                unresolved,
  input  logic                                term_parity,
  output logic [7:0]                          alloc_count,

  output logic                                peel_start,
  input  logic                                peel_done,
  input  logic                                correction,

  output logic                                stage_en,
  output logic                                advance,
  output logic [2:0]                          column,
  output logic [LANES-1:0]                    own_valid,
  output logic [LANES-1:0][1:0]               down_mode,
  output logic [LANES-1:0]                    load_valid,
  output logic [LANES-1:0]                    rd_capture,
  input  logic [LANES-1:0][SLOTS-1:0]         next_free,
  input  logic [LANES-1:0][SLOTS-1:0]         read_free,
  output logic [LANES-1:0][SLOTS-1:0]         next_alloc,
  output logic [LANES-1:0][SLOTS-1:0][SEED_W-1:0] next_seed,
  output logic [LANES-1:0][SLOTS-1:0]         read_alloc,
  output logic [LANES-1:0][SLOTS-1:0][SEED_W-1:0] read_seed,
  output logic                                carry_write,

  input  logic [LANES-1:0]                    write_dirty,
  output logic [LANES-1:0]                    port_ce,
  output logic [LANES-1:0]                    port_we,
  output logic [LANES-1:0][7:0]               port_addr,

  output logic                                res_valid,
  input  logic                                res_ready,
  output logic [15:0]                         res_data,

  output logic                                status_decoding,
  output logic                                status_open,
  output logic                                status_pending,
  output logic [2:0]                          status_tag,
  output logic [7:0]                          status_rounds,
  output logic                                result_push,
  output logic [15:0]                         result_word,
  output logic                                discard_beat,
  output logic                                lost_shot,
  output logic                                cycles_valid,
  output logic [31:0]                         cycles
);

  typedef enum logic [3:0] {
    D_IDLE,
    D_WAIT,
    D_EXPAND,
    D_LOAD,
    D_INIT,
    D_STEP,
    D_DRAIN,
    D_SAMPLE,
    D_PEEL_START,
    D_PEEL,
    D_RESULT
  } decode_state_t;

  decode_state_t decode_state_q;

  // SHOT STATE
  logic        open_q;
  logic [2:0]  tag_q;
  logic        error_q;
  logic [1:0]  got_q;
  logic [6:0]  n_q;          // rounds so far, mod 128
  logic        n_big_q;      // 128 rounds or more
  logic [7:0]  rounds_q;
  logic        pending_q;
  logic [2:0]  pending_tag_q;
  logic        decoding_q;
  logic [2:0]  decode_tag_q;
  logic        decode_error_q;
  logic        decode_discard_q;
  logic        overflow_q;
  logic        incomplete_q;
  logic [5:0]  idle_tick_q;
  logic [15:0] idle_q;       // units of 64 cycles
  logic [15:0] limit_q;
  logic [31:0] cycle_q;

  logic [1:0]  kind;
  logic [2:0]  beat_tag;
  logic [2:0]  round_tag;
  logic [1:0]  index;

  assign kind      = beat[47:46];
  assign beat_tag  = beat[45:43];
  assign round_tag = beat[42:40];
  assign index     = beat[42:41];

  logic        beat_use;
  logic        new_tag_close;
  logic        new_shot;
  logic        readout_end;
  logic        readout_ok;
  logic        time_out;
  logic        decode_end;
  logic        pending_lost;
  logic        beat_late;
  logic        late_other;
  logic        late_same;
  logic        pending_open;
  logic [2:0]  pending_tag_now;
  logic [15:0] decode_word;

  always_comb begin
    // A beat discarded in the cycle that decoding ends still counts, for the
    // result pushed in that cycle or for the shot opened from it.
    beat_late       = beat_valid && enable && decoding_q && kind <= 2'd1;
    late_other      = beat_late && beat_tag != decode_tag_q;
    late_same       = beat_late && beat_tag == decode_tag_q;
    pending_open    = decode_end && (pending_q || late_other);
    pending_tag_now = late_other ? beat_tag : pending_tag_q;

    beat_use      = beat_valid && enable && !decoding_q && kind <= 2'd1;
    new_tag_close = beat_use && open_q && beat_tag != tag_q;
    new_shot      = beat_use && (!open_q || beat_tag != tag_q);
    take_round    = beat_use && kind == 2'd0;
    take_readout  = beat_use && kind == 2'd1;
    readout_end   = take_readout && index == 2'd2;
    readout_ok    = readout_end && !new_shot && got_q == 2'b11;
    shot_start    = new_shot || pending_open;
    layer_slot    = new_shot ? 7'd0 : n_q;
    derive        = readout_ok;
    time_out      = open_q && !decoding_q && !beat_valid && limit_q != 16'd0
                    && idle_q >= limit_q;
    discard_beat  = beat_valid && !beat_use;
    pending_lost  = beat_valid && enable && decoding_q && kind <= 2'd1
                    && beat_tag != decode_tag_q && pending_q && pending_tag_q != beat_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q           <= 1'b0;
      tag_q            <= '0;
      error_q          <= 1'b0;
      got_q            <= '0;
      n_q              <= '0;
      n_big_q          <= 1'b0;
      rounds_q         <= '0;
      pending_q        <= 1'b0;
      pending_tag_q    <= '0;
      decoding_q       <= 1'b0;
      decode_tag_q     <= '0;
      decode_error_q   <= 1'b0;
      decode_discard_q <= 1'b0;
      incomplete_q     <= 1'b0;
      cycle_q          <= '0;
    end else begin
      incomplete_q <= 1'b0;
      cycle_q      <= cycle_q + 1'b1;

      // beats while decoding
      if (beat_valid && enable && decoding_q && kind <= 2'd1) begin
        if (beat_tag == decode_tag_q) begin
          decode_discard_q <= 1'b1;
        end else begin
          pending_q     <= 1'b1;
          pending_tag_q <= beat_tag;
        end
      end

      // malformed beat
      if (beat_valid && enable && !decoding_q && kind >= 2'd2 && open_q) begin
        error_q <= 1'b1;
      end

      // accepted beat
      if (beat_use) begin
        if (new_shot) begin
          open_q   <= 1'b1;
          tag_q    <= beat_tag;
          error_q  <= kind == 2'd0 && round_tag != 3'd0;
          got_q    <= '0;
          n_q      <= '0;
          n_big_q  <= 1'b0;
          rounds_q <= '0;
        end else if (kind == 2'd0 && round_tag != n_q[2:0]) begin
          error_q <= 1'b1;
        end
        if (kind == 2'd0 && new_shot) begin
          n_q      <= 7'd1;
          rounds_q <= 8'd1;
        end else if (kind == 2'd0) begin
          n_q     <= n_q + 1'b1;
          n_big_q <= n_big_q || n_q == 7'd127;
          if (rounds_q != 8'd255) begin
            rounds_q <= rounds_q + 1'b1;
          end
        end else begin
          if (index == 2'd0) begin
            got_q[0] <= 1'b1;
          end
          if (index == 2'd1) begin
            got_q[1] <= 1'b1;
          end
          if (index == 2'd2) begin
            open_q <= 1'b0;
            if (readout_ok) begin
              decoding_q       <= 1'b1;
              decode_tag_q     <= tag_q;
              decode_error_q   <= error_q;
              decode_discard_q <= 1'b0;
              cycle_q          <= 32'd1;
            end else begin
              incomplete_q <= 1'b1;
            end
          end
        end
      end

      if (time_out) begin
        open_q <= 1'b0;
      end

      // end of decoding opens the pending shot
      if (decode_end) begin
        decoding_q <= 1'b0;
        if (pending_open) begin
          pending_q   <= 1'b0;
          open_q      <= 1'b1;
          tag_q       <= pending_tag_now;
          error_q     <= 1'b1;
          got_q       <= '0;
          n_q         <= '0;
          n_big_q     <= 1'b0;
          rounds_q    <= '0;
        end
      end
    end
  end

  // TIME-OUT
  logic idle_restart;

  assign idle_restart = beat_use || pending_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_tick_q <= '0;
      idle_q      <= '0;
      limit_q     <= '0;
    end else if (idle_restart) begin
      idle_tick_q <= '0;
      idle_q      <= '0;
      limit_q     <= timeout;
    end else begin
      idle_tick_q <= idle_tick_q + 1'b1;
      if (idle_tick_q == '1 && idle_q != '1) begin
        idle_q <= idle_q + 1'b1;
      end
    end
  end

  // RESULTS
  always_comb begin
    result_push = 1'b0;
    result_word = '0;
    if (decode_end) begin
      result_push = 1'b1;
      result_word = decode_word;
    end else if (new_tag_close || time_out || incomplete_q) begin
      result_push = 1'b1;
      result_word = {8'd0, 1'b0, tag_q, 1'b1, 1'b0, raw, raw};
    end
  end

  assign cycles_valid = decode_end;
  assign cycles       = cycle_q + 1'b1;

  // The head of the result queue is a register of its own, so res_data comes
  // straight from flops. A result that finds the queue full is dropped.
  // res_ready is used only inside the clocked block: a testbench that drives
  // it right after a clock edge must not reach the queue through a separate
  // combinational net, or a simulator can count one handshake twice.
  logic [15:0]      head_q;
  logic             head_valid_q;
  logic [2:0][15:0] back_q;
  logic [1:0]       back_write_q;
  logic [1:0]       back_read_q;
  logic [1:0]       back_count_q;
  logic             queue_full;

  // The valid output falls as soon as the reset is asserted, not at the next edge.
  assign res_valid  = head_valid_q & rst_n;
  assign res_data   = head_q;
  assign queue_full = head_valid_q && back_count_q == 2'd3;
  assign lost_shot  = pending_lost || (result_push && queue_full && !res_ready);

  always_ff @(posedge clk) begin
    logic head_free;
    logic push;
    logic take;
    logic put;
    head_free = !head_valid_q || res_ready;
    push      = result_push && !(queue_full && !res_ready);
    take      = head_free && back_count_q != 2'd0;
    put       = push && !(head_free && back_count_q == 2'd0);
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      back_write_q <= '0;
      back_read_q  <= '0;
      back_count_q <= '0;
    end else begin
      if (head_free) begin
        head_valid_q <= back_count_q != 2'd0 || push;
      end
      if (put) begin
        back_write_q <= (back_write_q == 2'd2) ? 2'd0 : back_write_q + 1'b1;
      end
      if (take) begin
        back_read_q <= (back_read_q == 2'd2) ? 2'd0 : back_read_q + 1'b1;
      end
      if (put && !take) begin
        back_count_q <= back_count_q + 1'b1;
      end else if (take && !put) begin
        back_count_q <= back_count_q - 1'b1;
      end
    end
    if (take) begin
      head_q <= back_q[back_read_q];
    end else if (head_free && push) begin
      head_q <= result_word;
    end
    if (put) begin
      back_q[back_write_q] <= result_word;
    end
  end

  // WINDOW
  // Registered from the round count, which is settled cycles before the
  // decode uses it, to keep the adder off the bank address paths.
  logic [6:0] t0_slot;
  logic [6:0] last_layer;
  logic [6:0] last_group;

  always_ff @(posedge clk) begin
    t0_slot    <= n_big_q ? n_q + 7'd1 : 7'd0;
    last_layer <= n_big_q ? 7'd127 : n_q;
  end

  assign last_group = {2'b0, last_layer[6:2]};

  assign rotate      = t0_slot[1:0];
  assign first_slot  = t0_slot;
  assign layer_count = {1'b0, last_layer} + 8'd1;

  // STEP COUNTERS
  logic [6:0]  group_q;       // two's complement, -1 .. last_group + 2
  logic [2:0]  column_q;
  logic        phase_q;
  logic [3:0]  round_q;
  logic [7:0]  alloc_q;
  logic [1:0]  drain_q;
  logic        final_q;
  logic        overflow_now;

  assign column      = column_q;
  assign alloc_count = alloc_q;

  // group g counts from -1, so its sign bit marks the prologue
  function automatic logic lane_ok(input logic [6:0] g, input logic [1:0] j, input logic [6:0] last);
    logic [8:0] layer;
    layer = {g, 2'b00} + {7'b0, j};
    return !g[6] && layer <= {2'b0, last};
  endfunction

  function automatic logic [4:0] row_of(input logic [6:0] t0, input logic [6:0] g, input logic [1:0] j);
    logic [8:0] slot;
    slot = {2'b0, t0} + {g, 2'b00} + {7'b0, j};
    return slot[6:2];
  endfunction

  logic [6:0] group_next;
  logic [6:0] group_prev;
  logic [6:0] read_group;
  logic [2:0] read_word;

  // Lanes of the current, next and previous group, registered whenever the
  // group moves so that the loads and the seeding start from flops.
  logic [LANES-1:0] lane_here_q;
  logic [LANES-1:0] lane_next_q;
  logic             carry_here_q;
  logic [6:0]       group_after;

  assign group_after = (column_q == 3'd7) ? group_next : group_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_here_q  <= '0;
      lane_next_q  <= '0;
      carry_here_q <= 1'b0;
    end else if (table_init || sample) begin
      lane_here_q  <= '0;
      carry_here_q <= 1'b0;
      for (int j = 0; j < LANES; j++) begin
        lane_next_q[j] <= lane_ok(7'd0, 2'(j), last_layer);
      end
    end else if (advance) begin
      carry_here_q <= lane_ok(group_after - 7'd1, 2'd3, last_layer);
      for (int j = 0; j < LANES; j++) begin
        lane_here_q[j] <= lane_ok(group_after, 2'(j), last_layer);
        lane_next_q[j] <= lane_ok(group_after + 7'd1, 2'(j), last_layer);
      end
    end
  end

  always_comb begin
    group_next = group_q + 7'd1;
    group_prev = group_q - 7'd1;
    read_group = (column_q <= 3'd4) ? group_q : group_next;
    read_word  = (column_q <= 3'd4) ? column_q + 3'd3 : column_q - 3'd5;
    for (int j = 0; j < LANES; j++) begin
      own_valid[j]  = decode_state_q == D_STEP && lane_here_q[j];
      load_valid[j] = (column_q <= 3'd5) ? lane_here_q[j] : lane_next_q[j];
      down_mode[j]  = DOWN_NEIGHBOR;
    end
    if (group_q == 7'd0) begin
      down_mode[0] = n_big_q ? DOWN_BOUNDARY : DOWN_NONE;
    end
  end

  assign stage_en    = decode_state_q == D_STEP && !phase_q;
  assign advance     = decode_state_q == D_STEP && phase_q && queue_few;
  assign carry_write = advance && own_valid[3];

  // SEEDING
  // Allocation order is lane, then word (the held word 0 first), then slot.
  // The held words are known in the first cycle of the step, so their share
  // of the counts is added there and only the words read from the banks are
  // counted in the second cycle.
  logic [LANES-1:0]                  seed_next_q;
  logic [LANES-1:0]                  seed_read_q;
  logic [LANES-1:0][7:0]             next_base_q;
  logic [LANES-1:0][7:0]             read_base_q;
  logic [LANES-1:0][SLOTS-1:0]       next_take;
  logic [LANES-1:0][SLOTS-1:0]       read_take;
  logic [LANES-1:0][2:0]             next_count;
  logic [LANES-1:0][2:0]             read_count;
  logic [LANES:0][5:0]               read_offset;
  logic [7:0]                        alloc_next;

  function automatic logic [2:0] count_of(input logic [SLOTS-1:0] bits);
    logic [2:0] count;
    count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      count = count + {2'b0, bits[s]};
    end
    return count;
  endfunction

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      next_take[j]  = (round_q == 4'd1 && column_q == 3'd7 && load_valid[j]) ? next_free[j] : '0;
      next_count[j] = count_of(next_take[j]);
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0] base;
    if (stage_en) begin
      base = alloc_q;
      for (int j = 0; j < LANES; j++) begin
        seed_next_q[j] <= round_q == 4'd1 && column_q == 3'd7 && load_valid[j];
        seed_read_q[j] <= round_q == 4'd1 && column_q != 3'd6 && load_valid[j];
        next_base_q[j] <= base;
        base           = base + {5'b0, next_count[j]};
        read_base_q[j] <= base;
      end
    end
  end

  always_comb begin
    logic [SEED_W-1:0] seed;
    for (int j = 0; j < LANES; j++) begin
      read_take[j]  = read_free[j] & {SLOTS{seed_read_q[j]}};
      read_count[j] = count_of(read_take[j]);
    end
    for (int j = 0; j <= LANES; j++) begin
      read_offset[j] = '0;
      for (int prior = 0; prior < j; prior++) begin
        read_offset[j] = read_offset[j] + {3'b0, read_count[prior]};
      end
    end
    for (int j = 0; j < LANES; j++) begin
      next_alloc[j] = next_free[j] & {SLOTS{seed_next_q[j]}};
      read_alloc[j] = read_take[j];
      seed          = next_base_q[j][SEED_W-1:0] + SEED_W'(read_offset[j]);
      for (int s = 0; s < SLOTS; s++) begin
        next_seed[j][s] = seed;
        seed            = seed + SEED_W'(next_alloc[j][s]);
      end
      seed = read_base_q[j][SEED_W-1:0] + SEED_W'(read_offset[j]);
      for (int s = 0; s < SLOTS; s++) begin
        read_seed[j][s] = seed;
        seed            = seed + SEED_W'(read_alloc[j][s]);
      end
    end
    alloc_next   = read_base_q[LANES-1] + {2'b0, read_offset[LANES]};
    overflow_now = advance && alloc_next > 8'(ROOT_ENTRIES);
  end

  // BANK PORTS
  logic [LANES-1:0]      wr_en_q;
  logic [LANES-1:0][7:0] wr_addr_q;
  logic [LANES-1:0]      rd_en;
  logic [LANES-1:0][7:0] rd_addr;
  logic [LANES-1:0]      rd_issued_q;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      rd_en[j]   = advance && ((column_q <= 3'd4) ? lane_here_q[j] : lane_next_q[j]);
      rd_addr[j] = {row_of(t0_slot, read_group, 2'(j)), read_word};
      if (decode_state_q == D_STEP && !phase_q) begin
        port_ce[j]   = wr_en_q[j];
        port_we[j]   = wr_en_q[j];
        port_addr[j] = wr_addr_q[j];
      end else begin
        port_ce[j]   = rd_en[j];
        port_we[j]   = 1'b0;
        port_addr[j] = rd_addr[j];
      end
    end
  end

  assign rd_capture = rd_issued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en_q     <= '0;
      rd_issued_q <= '0;
    end else begin
      rd_issued_q <= rd_en;
      if (stage_en || table_init) begin
        wr_en_q <= '0;
      end
      if (advance) begin
        for (int j = 0; j < LANES - 1; j++) begin
          wr_en_q[j] <= own_valid[j] && write_dirty[j];
        end
        wr_en_q[3] <= carry_here_q && write_dirty[3];
      end
    end
    if (advance) begin
      for (int j = 0; j < LANES - 1; j++) begin
        wr_addr_q[j] <= {row_of(t0_slot, group_q, 2'(j)), column_q};
      end
      wr_addr_q[3] <= {row_of(t0_slot, group_prev, 2'd3), column_q};
    end
  end

  // DECODE SEQUENCE
  assign bank_own   = decode_state_q != D_IDLE && decode_state_q != D_WAIT
                      && decode_state_q != D_EXPAND && decode_state_q != D_LOAD;
  assign expand     = decode_state_q == D_EXPAND;
  assign table_init = decode_state_q == D_INIT;
  assign sample     = decode_state_q == D_SAMPLE;
  assign peel_start = decode_state_q == D_PEEL_START;
  assign decode_end = decode_state_q == D_RESULT;

  always_comb begin
    if (overflow_q) begin
      decode_word = {8'(ROOT_ENTRIES + 1), decode_discard_q | late_same, decode_tag_q, decode_error_q, 1'b1, raw, raw};
    end else begin
      decode_word = {alloc_q, decode_discard_q | late_same, decode_tag_q, decode_error_q | unresolved, 1'b0, raw,
                     raw ^ correction ^ term_parity};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_state_q <= D_IDLE;
      active         <= 1'b0;
      group_q        <= '0;
      column_q       <= '0;
      phase_q        <= 1'b0;
      round_q        <= '0;
      alloc_q        <= '0;
      drain_q        <= '0;
      final_q        <= 1'b0;
      overflow_q     <= 1'b0;
    end else begin
      case (decode_state_q)
        D_IDLE: begin
          if (readout_ok) begin
            decode_state_q <= D_WAIT;
            active         <= 1'b1;
          end
        end
        D_WAIT: begin
          if (!ingest_busy) begin
            decode_state_q <= D_EXPAND;
          end
        end
        D_EXPAND: begin
          decode_state_q <= D_LOAD;
        end
        D_LOAD: begin
          if (!ingest_busy) begin
            decode_state_q <= D_INIT;
          end
        end
        D_INIT: begin
          round_q        <= 4'd1;
          alloc_q        <= '0;
          overflow_q     <= 1'b0;
          group_q        <= 7'h7f;
          column_q       <= 3'd5;
          phase_q        <= 1'b0;
          final_q        <= 1'b0;
          decode_state_q <= D_STEP;
        end
        D_STEP: begin
          if (!phase_q) begin
            if (final_q) begin
              drain_q        <= '0;
              decode_state_q <= D_DRAIN;
            end else begin
              phase_q <= 1'b1;
            end
          end else if (advance) begin
            alloc_q  <= alloc_next;
            phase_q  <= 1'b0;
            column_q <= column_q + 3'd1;
            if (column_q == 3'd7) begin
              group_q <= group_next;
              final_q <= group_q == last_group + 7'd1;
            end
            if (overflow_now) begin
              overflow_q     <= 1'b1;
              decode_state_q <= D_RESULT;
            end
          end
        end
        D_DRAIN: begin
          if (queue_empty) begin
            drain_q <= drain_q + 1'b1;
          end
          if (drain_q == 2'd2) begin
            if (round_q == 4'(ROUNDS)) begin
              decode_state_q <= D_PEEL_START;
            end else begin
              round_q        <= round_q + 1'b1;
              decode_state_q <= D_SAMPLE;
            end
          end
        end
        D_SAMPLE: begin
          group_q        <= 7'h7f;
          column_q       <= 3'd5;
          phase_q        <= 1'b0;
          final_q        <= 1'b0;
          decode_state_q <= D_STEP;
        end
        D_PEEL_START: begin
          decode_state_q <= D_PEEL;
        end
        D_PEEL: begin
          if (peel_done) begin
            decode_state_q <= D_RESULT;
          end
        end
        D_RESULT: begin
          decode_state_q <= D_IDLE;
          active         <= 1'b0;
        end
        default: begin
          decode_state_q <= D_IDLE;
        end
      endcase
    end
  end

  // STATUS
  assign status_decoding = decoding_q;
  assign status_open     = open_q;
  assign status_pending  = pending_q;
  assign status_tag      = tag_q;
  assign status_rounds   = rounds_q;

endmodule
