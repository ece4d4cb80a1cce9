// One flop with an asynchronous reset behind a scan mux, as placement repair leaves it: the mux
// rebuilt under another name, its pairs swapped and a buffer in front of the flop. The trace must
// accept it.
module scan_mux_case (clk, rst_n, d, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input d;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire scan_en_bar, enable, mux_y, flop_d, q, one;
 INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en),
    .Y(scan_en_bar));
 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable));
 AO22x1_ASAP7_75t_R remap1 (.A1(enable),
    .A2(scan_in[0]),
    .B1(scan_en_bar),
    .B2(d),
    .Y(mux_y));
 BUFx3_ASAP7_75t_R rebuffer1 (.A(mux_y),
    .Y(flop_d));
 TIEHIx1_ASAP7_75t_R tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_R flop (.CLK(clk),
    .D(flop_d),
    .QN(q),
    .RESETN(rst_n),
    .SETN(one));
 BUFx2_ASAP7_75t_R out_buffer (.A(q),
    .Y(scan_out[0]));
endmodule
