module cwd_part_filter #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tst_scan_en,
  input  logic [10:3]           live,
  input  logic [TAPS-1:0][13:0] taps,
  input  logic [TAPS-1:0][13:0] window,
  output logic [23:0]           result
);

  logic [TAPS-1:0][13:0] tap_p4;
  logic [TAPS-1:0][13:0] tap_p5;
  logic [TAPS-1:0][13:0] tap_p6;
  logic [TAPS-1:0][13:0] tap_p7;
  logic signed [20:0]    low [TAPS];
  logic signed [20:0]    high [TAPS];
  logic signed [27:0]    product [TAPS];
  logic signed [29:0]    lower_sum;
  logic signed [29:0]    upper_sum;
  logic signed [29:0]    lower_next;
  logic signed [29:0]    upper_next;
  logic signed [30:0]    total;
  logic [10:3]           stage_clk;

  for (genvar stage = 3; stage <= 10; stage++) begin : g_gate
    cwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (live[stage]),
      .rst_n       (rst_n),
      .test_enable (tst_scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // taps follow the window
  always_ff @(posedge stage_clk[3]) begin
    tap_p4 <= taps;
  end

  always_ff @(posedge stage_clk[4]) begin
    tap_p5 <= tap_p4;
  end

  always_ff @(posedge stage_clk[5]) begin
    tap_p6 <= tap_p5;
  end

  always_ff @(posedge stage_clk[6]) begin
    tap_p7 <= tap_p6;
  end

  // partial products of the low and high tap halves
  always_ff @(posedge stage_clk[7]) begin
    for (int k = 0; k < TAPS; k++) begin
      low[k] <= 21'($signed(window[k])) * 21'($signed({1'b0, tap_p7[k][6:0]}));
      high[k] <= 21'($signed(window[k])) * 21'($signed(tap_p7[k][13:7]));
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int k = 0; k < TAPS; k++) begin
      product[k] <= $signed({high[k], 7'd0}) + 28'(low[k]);
    end
  end

  // adder tree, with the rounding constant in the lower half
  always_comb begin
    lower_next = 30'(product[0]) + 30'(product[1]) + 30'(product[2]) + 30'(product[3]) + 30'sd32;
    upper_next = 30'sd0;
    for (int k = 4; k < TAPS; k++) begin
      upper_next = upper_next + 30'(product[k]);
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    lower_sum <= lower_next;
    upper_sum <= upper_next;
  end

  // shift and saturate
  assign total = 31'(lower_sum) + 31'(upper_sum);

  always_ff @(posedge stage_clk[10]) begin
    if (total[30] == total[29]) begin
      result <= total[29:6];
    end else begin
      result <= {total[30], {23{total[29]}}};
    end
  end

endmodule
