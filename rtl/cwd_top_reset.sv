module cwd_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic tst_mode,
  output logic rst_dist_n
);

  logic rst_sync_n;
  logic rst_select_n;
  // the two arms of the scan bypass stay gates of their own, so that tst_mode = 0 holds the pin's arm at 0 and
  // case analysis cuts rst_n from the distribution register; merged into one gate, rst_n stays a timing input
  (* keep *) logic pin_arm_n;
  (* keep *) logic sync_arm_n;

  cwd_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  // scan mode takes the pin directly, so the reset is controllable from the tester
  assign pin_arm_n = tst_mode & rst_n;
  assign sync_arm_n = ~tst_mode & rst_sync_n;
  assign rst_select_n = pin_arm_n | sync_arm_n;

  always_ff @(posedge clk) begin
    rst_dist_n <= rst_select_n;
  end

endmodule
