module cwd_top_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tst_scan_en,
  input  logic               mix_valid,
  input  logic               mix_first,
  input  logic signed [31:0] mix_i,
  input  logic signed [31:0] mix_q,
  output logic               cic_valid,
  output logic               cic_first,
  output logic signed [31:0] cic_i,
  output logic signed [31:0] cic_q
);

  // integrators step in the cycle of mix_valid and the three after it, and
  // the combs in the next four on the last frame of a block of 128
  logic [7:0] step;
  logic       frame_first;
  logic       block_last;
  logic       block_fresh;
  logic [6:0] frame_count;
  logic [6:0] frame_index;
  logic       fresh;

  assign frame_index = mix_first ? 7'd0 : frame_count;
  assign fresh = mix_first | block_fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 8'd0;
      cic_valid <= 1'b0;
    end else begin
      step <= {step[6:0], mix_valid};
      cic_valid <= step[7] & block_last;
    end
  end

  // decimation count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 7'd0;
      frame_first <= 1'b0;
      block_last <= 1'b0;
      block_fresh <= 1'b0;
      cic_first <= 1'b0;
    end else if (mix_valid) begin
      frame_count <= frame_index + 7'd1;
      frame_first <= mix_first;
      block_last <= frame_index == 7'd127;
      block_fresh <= fresh & (frame_index != 7'd127);
      cic_first <= fresh;
    end
  end

  logic [3:0] integrate;
  logic [3:0] comb;

  assign integrate = {step[2:0], mix_valid};
  assign comb = step[6:3] & {4{block_last}};

  cwd_top_cic_rail u_rail_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .tst_scan_en (tst_scan_en),
    .sample      (mix_i),
    .integrate   (integrate),
    .first       ({{3{frame_first}}, mix_first}),
    .comb        (comb),
    .comb_fresh  (cic_first),
    .finish      (step[7] & block_last),
    .result      (cic_i)
  );

  cwd_top_cic_rail u_rail_q (
    .clk         (clk),
    .rst_n       (rst_n),
    .tst_scan_en (tst_scan_en),
    .sample      (mix_q),
    .integrate   (integrate),
    .first       ({{3{frame_first}}, mix_first}),
    .comb        (comb),
    .comb_fresh  (cic_first),
    .finish      (step[7] & block_last),
    .result      (cic_q)
  );

endmodule
