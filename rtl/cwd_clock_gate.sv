module cwd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_enable;

  // open while in reset, so registers behind the gate still see their reset
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
