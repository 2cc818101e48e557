module cwd_top_wall (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tst_scan_en,
  input  logic               fir_valid,
  input  logic               fir_first,
  input  logic signed [31:0] fir_i,
  input  logic signed [31:0] fir_q,
  input  logic [15:0]        wall_a1,
  input  logic [15:0]        wall_a2,
  input  logic [3:0]         out_shift,
  input  logic [3:0]         settle,
  output logic               dop_write,
  output logic [23:0]        dop_i,
  output logic [23:0]        dop_q,
  output logic               clip_relay
);

  // dop_write is raised this many cycles after fir_valid, which sets the
  // latency from the sample bus to the port
  localparam logic [6:0] WRITE_STEP = 7'd100;

  localparam logic signed [43:0] WALL_MAX = 44'sd549755813887;
  localparam logic signed [43:0] WALL_MIN = -44'sd549755813888;
  localparam logic signed [40:0] OUT_MAX = 41'sd8388607;
  localparam logic signed [40:0] OUT_MIN = -41'sd8388608;

  // step count from fir_valid
  logic [6:0] step;
  logic       running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 7'd0;
      running <= 1'b0;
    end else if (fir_valid) begin
      step <= 7'd1;
      running <= 1'b1;
    end else if (running) begin
      step <= step + 7'd1;
      running <= step != WRITE_STEP - 7'd1;
    end
  end

  // coefficients, shift and settle count of the acquisition, taken with its
  // first output
  logic               start_clk;
  logic signed [15:0] a1;
  logic signed [15:0] a2;
  logic [3:0]         shift;
  logic [3:0]         settle_count_limit;

  cwd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (fir_valid & fir_first),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      a1 <= 16'sd0;
      a2 <= 16'sd0;
      shift <= 4'd0;
      settle_count_limit <= 4'd0;
    end else begin
      a1 <= wall_a1;
      a2 <= wall_a2;
      shift <= out_shift;
      settle_count_limit <= settle;
    end
  end

  // filter state of both rails
  logic               state_clk;
  logic signed [31:0] f1_i;
  logic signed [31:0] f2_i;
  logic signed [31:0] f1_q;
  logic signed [31:0] f2_q;
  logic signed [39:0] w1_i;
  logic signed [39:0] w2_i;
  logic signed [39:0] w1_q;
  logic signed [39:0] w2_q;
  logic signed [39:0] w_new;
  logic               update_i;
  logic               update_q;
  logic               clear_state;

  assign update_i = running & (step == 7'd6);
  assign update_q = running & (step == 7'd8);
  assign clear_state = fir_valid & fir_first;

  cwd_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (clear_state | update_i | update_q),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n || clear_state) begin
      f1_i <= 32'sd0;
      f2_i <= 32'sd0;
      f1_q <= 32'sd0;
      f2_q <= 32'sd0;
      w1_i <= 40'sd0;
      w2_i <= 40'sd0;
      w1_q <= 40'sd0;
      w2_q <= 40'sd0;
    end else if (update_i) begin
      f1_i <= fir_i;
      f2_i <= f1_i;
      w1_i <= w_new;
      w2_i <= w1_i;
    end else begin
      f1_q <= fir_q;
      f2_q <= f1_q;
      w1_q <= w_new;
      w2_q <= w1_q;
    end
  end

  // zeros at DC
  logic signed [34:0] zeros_i;
  logic signed [34:0] zeros_q;

  always_ff @(posedge clk) begin
    if (running && step == 7'd1) begin
      zeros_i <= 35'(fir_i) - (35'(f1_i) <<< 1) + 35'(f2_i);
      zeros_q <= 35'(fir_q) - (35'(f1_q) <<< 1) + 35'(f2_q);
    end
  end

  // feedback products a1 w1 and a2 w2, rail I then rail Q, through one
  // multiplier split at bit 20 of the state and bit 8 of the coefficient
  logic               issue_valid;
  logic               issue_pair_first;
  logic signed [39:0] issue_state;
  logic signed [15:0] issue_coefficient;
  logic               multiply_valid;
  logic               multiply_pair_first;
  logic [27:0]        low_low_product;
  logic signed [28:0] low_high_product;
  logic signed [28:0] high_low_product;
  logic signed [27:0] high_high_product;
  logic               sum_valid;
  logic               sum_pair_first;
  logic signed [55:0] product;
  logic signed [56:0] feedback;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      issue_valid <= running & (step >= 7'd1) & (step <= 7'd4);
      multiply_valid <= issue_valid;
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    case (step[1:0])
      2'd1: issue_state <= w1_i;
      2'd2: issue_state <= w2_i;
      2'd3: issue_state <= w1_q;
      default: issue_state <= w2_q;
    endcase
    issue_coefficient <= step[0] ? a1 : a2;
    issue_pair_first <= step[0];
    low_low_product <= issue_state[19:0] * issue_coefficient[7:0];
    low_high_product <= $signed({1'b0, issue_state[19:0]}) * $signed(issue_coefficient[15:8]);
    high_low_product <= $signed(issue_state[39:20]) * $signed({1'b0, issue_coefficient[7:0]});
    high_high_product <= $signed(issue_state[39:20]) * $signed(issue_coefficient[15:8]);
    multiply_pair_first <= issue_pair_first;
    product <= (56'(high_high_product) <<< 28) + (56'(high_low_product) <<< 20)
             + (56'(low_high_product) <<< 8) + 56'($signed({1'b0, low_low_product}));
    sum_pair_first <= multiply_pair_first;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_pair_first) begin
        feedback <= 57'(product) + 57'sd8192;
      end else begin
        feedback <= feedback + 57'(product);
      end
    end
  end

  // new state value, saturated to 40 bits
  logic signed [43:0] w_sum;

  assign w_sum = 44'(update_i ? zeros_i : zeros_q) + 44'(feedback >>> 14);

  always_comb begin
    if (w_sum > WALL_MAX) begin
      w_new = 40'sh7fffffffff;
    end else if (w_sum < WALL_MIN) begin
      w_new = 40'sh8000000000;
    end else begin
      w_new = w_sum[39:0];
    end
  end

  // output shift with rounding, rail I then rail Q
  logic signed [40:0] rounded;
  logic signed [40:0] shifted;
  logic [23:0]        saturated;

  always_ff @(posedge clk) begin
    if (running && (step == 7'd7 || step == 7'd9)) begin
      if (shift == 4'd0) begin
        rounded <= 41'(step[1] ? w1_i : w1_q);
      end else begin
        rounded <= 41'(step[1] ? w1_i : w1_q) + (41'sd1 <<< (shift - 4'd1));
      end
    end
  end

  assign shifted = rounded >>> shift;

  always_comb begin
    if (shifted > OUT_MAX) begin
      saturated = 24'h7fffff;
    end else if (shifted < OUT_MIN) begin
      saturated = 24'h800000;
    end else begin
      saturated = shifted[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (running && step == 7'd8) begin
      dop_i <= saturated;
    end
    if (running && step == 7'd10) begin
      dop_q <= saturated;
    end
  end

  // settling outputs are withheld
  logic [3:0] output_count;
  logic       write_step;

  assign write_step = running & (step == WRITE_STEP - 7'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 4'd0;
      dop_write <= 1'b0;
    end else begin
      dop_write <= write_step & (output_count >= settle_count_limit);
      if (clear_state) begin
        output_count <= 4'd0;
      end else if (write_step && output_count != 4'd15) begin
        output_count <= output_count + 4'd1;
      end
    end
  end

  // clip of a delivered output, in the cycle after the output register's load,
  // relayed to the status register in the decoder
  logic out_range;
  logic clip_load;

  assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);
  assign clip_load = running & (step == 7'd8 | step == 7'd10) & (output_count >= settle_count_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_relay <= 1'b0;
    end else begin
      clip_relay <= clip_load & out_range;
    end
  end

endmodule
