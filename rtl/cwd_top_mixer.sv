module cwd_top_mixer
  import cwd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tst_scan_en,
  input  logic               beam_valid,
  input  logic               beam_first,
  input  logic signed [30:0] beam_sum,
  input  logic [31:0]        nco_inc,
  output logic               mix_valid,
  output logic               mix_first,
  output logic signed [31:0] mix_i,
  output logic signed [31:0] mix_q
);

  // frame steps: cosine look-up, sine look-up, then the shared multiplier
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
      mix_valid <= 1'b0;
    end else begin
      step <= {step[3:0], beam_valid};
      mix_valid <= step[4];
    end
  end

  // phase accumulator; the increment in use is taken at the acquisition start
  logic               frame_clk;
  logic [31:0]        phase;
  logic [31:0]        increment;
  logic [31:0]        phase_base;
  logic [31:0]        increment_used;
  logic [9:0]         index;
  logic signed [30:0] sample;

  assign phase_base = beam_first ? 32'd0 : phase;
  assign increment_used = beam_first ? nco_inc : increment;

  cwd_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (beam_valid),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      phase <= 32'd0;
      increment <= 32'd0;
      mix_first <= 1'b0;
    end else begin
      phase <= phase_base + increment_used;
      increment <= increment_used;
      mix_first <= beam_first;
    end
  end

  always_ff @(posedge frame_clk) begin
    index <= phase_base[31:22];
    sample <= beam_sum;
  end

  // quarter-wave table
  logic [9:0]  table_index;
  logic [8:0]  table_address;
  logic [14:0] table_value;
  logic [14:0] trig_magnitude;
  logic        trig_negative;
  logic        trig_sine;

  assign table_index = step[0] ? index + 10'd256 : index;
  assign table_address = table_index[8] ? 9'd256 - {1'b0, table_index[7:0]} : {1'b0, table_index[7:0]};
  assign table_value = 15'(SINE_QUARTER[table_address]);

  always_ff @(posedge clk) begin
    trig_magnitude <= table_value;
    trig_negative <= table_index[9];
    trig_sine <= step[1];
  end

  // multiplier, split at bit 16 of the beam sum and bit 8 of the magnitude
  logic [23:0]        low_low_product;
  logic [22:0]        low_high_product;
  logic signed [23:0] high_low_product;
  logic signed [22:0] high_high_product;
  logic               negate_a;
  logic signed [46:0] product;
  logic               negate_b;
  logic [31:0]        rounded;

  always_ff @(posedge clk) begin
    low_low_product <= sample[15:0] * trig_magnitude[7:0];
    low_high_product <= sample[15:0] * trig_magnitude[14:8];
    high_low_product <= $signed(sample[30:16]) * $signed({1'b0, trig_magnitude[7:0]});
    high_high_product <= $signed(sample[30:16]) * $signed({1'b0, trig_magnitude[14:8]});
    negate_a <= trig_negative ^ trig_sine;
    product <= (47'(high_high_product) <<< 24) + (47'(high_low_product) <<< 16)
             + (47'($signed({1'b0, low_high_product})) <<< 8) + 47'($signed({1'b0, low_low_product}));
    negate_b <= negate_a;
  end

  // the negate flag of rail Q is inverted, because Q is -(s x sin)
  assign rounded = 32'(((product ^ {47{negate_b}}) + 47'(16384) + 47'(negate_b)) >> 15);

  always_ff @(posedge clk) begin
    if (step[3]) begin
      mix_i <= rounded;
    end
    if (step[4]) begin
      mix_q <= rounded;
    end
  end

endmodule
