module cwd_top_lane (
  input  logic        clk,
  input  logic        rst_south_n,
  input  logic        rst_spine_n,
  input  logic [13:0] sample,
  input  logic        valid,
  input  logic        cfg,
  input  logic        header_beat,
  input  logic        header_select,
  input  logic [13:0] header_word,
  input  logic        zero_data,
  output logic [13:0] lane_data,
  output logic        lane_valid,
  output logic        lane_cfg
);

  logic [13:0] word;
  logic [13:0] strip_data;
  logic        strip_valid;
  logic        strip_cfg;
  logic [13:0] spine_data;
  logic        spine_valid;
  logic        spine_cfg;

  always_comb begin
    if (header_beat) begin
      word = header_select ? header_word : 14'd0;
    end else if (zero_data) begin
      word = 14'd0;
    end else begin
      word = sample;
    end
  end

  // south-strip lane register
  always_ff @(posedge clk) begin
    if (!rst_south_n) begin
      strip_valid <= 1'b0;
      strip_cfg <= 1'b0;
    end else begin
      strip_valid <= valid;
      strip_cfg <= cfg;
    end
  end

  always_ff @(posedge clk) begin
    strip_data <= word;
  end

  // spine registers A and B
  always_ff @(posedge clk) begin
    if (!rst_spine_n) begin
      spine_valid <= 1'b0;
      spine_cfg <= 1'b0;
      lane_valid <= 1'b0;
      lane_cfg <= 1'b0;
    end else begin
      spine_valid <= strip_valid;
      spine_cfg <= strip_cfg;
      lane_valid <= spine_valid;
      lane_cfg <= spine_cfg;
    end
  end

  always_ff @(posedge clk) begin
    spine_data <= strip_data;
    lane_data <= spine_data;
  end

endmodule
