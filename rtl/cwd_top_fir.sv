module cwd_top_fir
  import cwd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tst_scan_en,
  input  logic               cic_valid,
  input  logic               cic_first,
  input  logic signed [31:0] cic_i,
  input  logic signed [31:0] cic_q,
  output logic               fir_valid,
  output logic               fir_first,
  output logic signed [31:0] fir_i,
  output logic signed [31:0] fir_q
);

  localparam int ACC_BITS = 51;
  localparam logic signed [ACC_BITS-17:0] OUT_MAX = 35'sd2147483647;
  localparam logic signed [ACC_BITS-17:0] OUT_MIN = -35'sd2147483648;

  // transposed polyphase form, so slot m mod 8 collects output m and input j
  // adds h[4t + 3 - j mod 4] x[j] into output j / 4 + t for t = 0 to 7

  // input count and operation counter
  logic [4:0] input_count;
  logic [4:0] input_index;
  logic [1:0] phase;
  logic [2:0] block;
  logic       load_all;
  logic       running;
  logic [3:0] operation;

  assign input_index = cic_first ? 5'd0 : input_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_count <= 5'd0;
      phase <= 2'd0;
      block <= 3'd0;
      load_all <= 1'b0;
      running <= 1'b0;
      operation <= 4'd0;
    end else begin
      if (cic_valid) begin
        input_count <= input_index + 5'd1;
        phase <= input_index[1:0];
        block <= input_index[4:2];
        load_all <= cic_first;
      end
      if (cic_valid) begin
        running <= 1'b1;
        operation <= 4'd0;
      end else if (running) begin
        running <= operation != 4'd15;
        operation <= operation + 4'd1;
      end
    end
  end

  // issue: operation 2t is rail I and 2t + 1 rail Q of offset t
  logic [2:0]         offset;
  logic               rail;
  logic [4:0]         tap_index;

  logic               issue_valid;
  logic signed [31:0] issue_sample;
  logic signed [17:0] issue_tap;
  logic [2:0]         issue_slot;
  logic               issue_rail;
  logic               issue_load;
  logic               issue_final;

  assign offset = operation[3:1];
  assign rail = operation[0];
  assign tap_index = {offset, ~phase};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    issue_sample <= rail ? cic_q : cic_i;
    issue_tap <= FIR_TAPS[tap_index];
    issue_slot <= block + offset;
    issue_rail <= rail;
    issue_load <= load_all | ((phase == 2'd0) & (offset == 3'd7));
    issue_final <= (phase == 2'd3) & (offset == 3'd0);
  end

  // multiplier, split at bit 16 of the sample and bit 9 of the tap
  logic               multiply_valid;
  logic [24:0]        low_low_product;
  logic signed [25:0] low_high_product;
  logic signed [25:0] high_low_product;
  logic signed [24:0] high_high_product;
  logic [2:0]         multiply_slot;
  logic               multiply_rail;
  logic               multiply_load;
  logic               multiply_final;

  logic               sum_valid;
  logic signed [49:0] product;
  logic [2:0]         sum_slot;
  logic               sum_rail;
  logic               sum_load;
  logic               sum_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      multiply_valid <= issue_valid;
      sum_valid <= multiply_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_low_product <= issue_sample[15:0] * issue_tap[8:0];
    low_high_product <= $signed({1'b0, issue_sample[15:0]}) * $signed(issue_tap[17:9]);
    high_low_product <= $signed(issue_sample[31:16]) * $signed({1'b0, issue_tap[8:0]});
    high_high_product <= $signed(issue_sample[31:16]) * $signed(issue_tap[17:9]);
    multiply_slot <= issue_slot;
    multiply_rail <= issue_rail;
    multiply_load <= issue_load;
    multiply_final <= issue_final;
    product <= (50'(high_high_product) <<< 25) + (50'(high_low_product) <<< 16)
             + (50'(low_high_product) <<< 9) + 50'($signed({1'b0, low_low_product}));
    sum_slot <= multiply_slot;
    sum_rail <= multiply_rail;
    sum_load <= multiply_load;
    sum_final <= multiply_final;
  end

  // accumulators
  logic [1:0][7:0][ACC_BITS-1:0] accumulator;
  logic [ACC_BITS-1:0]           accumulator_read;
  logic [ACC_BITS-1:0]           accumulator_sum;

  assign accumulator_read = sum_load ? '0 : accumulator[sum_rail][sum_slot];
  assign accumulator_sum = accumulator_read + ACC_BITS'(product);

  for (genvar r = 0; r < 2; r++) begin : gen_rail
    for (genvar s = 0; s < 8; s++) begin : gen_slot
      logic                slot_clk;

      cwd_clock_gate u_gate (
        .clk         (clk),
        .enable      (sum_valid & (sum_rail == 1'(r)) & (sum_slot == 3'(s))),
        .rst_n       (rst_n),
        .test_enable (tst_scan_en),
        .gated_clk   (slot_clk)
      );

      logic [ACC_BITS-1:0] partial;

      always_ff @(posedge slot_clk) begin
        if (!rst_n) begin
          partial <= '0;
        end else begin
          partial <= accumulator_sum;
        end
      end

      assign accumulator[r][s] = partial;
    end
  end

  // rounding and saturation of a finished output
  logic                      result_valid;
  logic                      result_rail;
  logic signed [ACC_BITS-1:0] result;
  logic signed [ACC_BITS-17:0] result_shifted;
  logic signed [31:0]        result_saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid & sum_final;
    end
  end

  always_ff @(posedge clk) begin
    result <= accumulator_sum;
    result_rail <= sum_rail;
  end

  assign result_shifted = (ACC_BITS-16)'((result + ACC_BITS'(65536)) >>> 17);

  always_comb begin
    if (result_shifted > OUT_MAX) begin
      result_saturated = 32'sh7fffffff;
    end else if (result_shifted < OUT_MIN) begin
      result_saturated = 32'sh80000000;
    end else begin
      result_saturated = result_shifted[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && !result_rail) begin
      fir_i <= result_saturated;
    end
    if (result_valid && result_rail) begin
      fir_q <= result_saturated;
    end
  end

  // the first output of an acquisition clears the wall filter
  logic first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fir_valid <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      fir_valid <= result_valid & result_rail;
      if (cic_valid && cic_first) begin
        first_pending <= 1'b1;
      end else if (fir_valid) begin
        first_pending <= 1'b0;
      end
    end
  end

  assign fir_first = first_pending;

endmodule
