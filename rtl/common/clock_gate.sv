// Integrated clock gate built on the library ICG cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
