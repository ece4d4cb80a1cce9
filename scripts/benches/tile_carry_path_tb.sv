// Path bits that lane 3 leaves in the carry buffer, checked through decoded results against the model.
`timescale 1ns/1ps
module tile_carry_path_tb;
  import ldec_model_pkg::*;
  import ldec_bench_pkg::*;

  localparam real CLK_PERIOD   = 1.0;
  localparam int  RESULT_WAIT  = 20000;
  localparam int  WATCH_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [47:0] in_data = '0;
  logic        in_ready, res_valid, reg_ack;
  logic [15:0] res_data;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;

  tile_model   model = new();
  logic [2:0]  next_tag = '0;
  int          errors = 0;
  string       results = "";

  always #(CLK_PERIOD / 2) clk = ~clk;

  ldec_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .res_valid (res_valid),
    .res_ready (1'b1),
    .res_data  (res_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (4'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // WATCHDOG
  initial begin
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("FAIL carry path: watchdog after %0d cycles", WATCH_CYCLES);
    $error("watchdog");
    $finish;
  end

  task automatic send_beat(logic [47:0] beat);
    @(negedge clk);
    in_valid = 1'b1;
    in_data  = beat;
    @(posedge clk);
    if (!in_ready) begin
      errors++;
      $display("FAIL carry path: in_ready low for beat %012h", beat);
    end
    model.beat(beat);
  endtask

  task automatic check_shot(shot sh);
    logic [15:0] expected;
    int waited = 0;

    sh.tag = next_tag;
    next_tag++;
    for (int i = 0; i < sh.beats(); i++) send_beat(sh.beat(i));
    @(negedge clk) in_valid = 1'b0;
    model.decode_end();
    expected = model.results.pop_front();

    do begin
      @(posedge clk);
      waited++;
    end while (res_valid !== 1'b1 && waited < RESULT_WAIT);

    if (res_valid !== 1'b1) begin
      errors++;
      results = {results, " none"};
      $display("FAIL carry path: no result for %s after %0d cycles", sh.name, RESULT_WAIT);
    end else begin
      results = {results, $sformatf(" %04h", res_data)};
      if (res_data !== expected) begin
        errors++;
        $display("FAIL carry path: %s gives %04h, model %04h (%s)", sh.name, res_data, expected, sh.describe());
      end
    end
  endtask

  // MAIN
  initial begin
    shot_list_t shots = carry_shots();

    repeat (10) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (4) @(posedge clk);
    model.reset();

    foreach (shots[i]) check_shot(shots[i]);

    if (errors) $error("%0d carry path shots differ from the model", errors);
    else $display("PASS carry path: results%s as the model", results);
    $finish;
  end
endmodule
