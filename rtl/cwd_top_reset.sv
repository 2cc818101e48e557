module cwd_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic tst_mode,
  output logic rst_dist_n
);

  logic rst_sync_n;
  logic rst_select_n;

  cwd_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // scan mode takes the pin directly, so the reset is controllable from the tester
  assign rst_select_n = tst_mode ? rst_n : rst_sync_n;

  always_ff @(posedge clk) begin
    rst_dist_n <= rst_select_n;
  end

endmodule
