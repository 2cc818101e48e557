module cwd_part_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_scan_en,
  input  logic        closed,
  input  logic [13:0] lane_data,
  input  logic        lane_cfg,
  input  logic        active,
  input  logic        lost,
  input  logic [3:0]  beam,
  input  logic [3:0]  channel,
  output logic [7:0]  tap_load,
  output logic        read_launch,
  output logic        coef_ce,
  output logic        coef_we,
  output logic [7:0]  coef_address,
  output logic [8:0]  coef_delay,
  output logic [1:0]  status
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;
  localparam logic [3:0] DELAY_BEAT = 4'd9;

  logic [3:0] beat;
  logic       packet_beat;
  logic       write_dropped;
  logic       header;
  logic       write_start;
  logic       clear;
  logic       data_beat;
  logic       delay_beat;
  logic       range_error;
  logic [7:0] target;
  logic       target_clk;
  logic       delay_clk;
  logic       status_clk;

  // header decode
  assign header = lane_cfg & (beat == 4'd0) & ~closed;
  assign write_start = header & (lane_data[13:12] == OP_WRITE);
  assign read_launch = header & (lane_data[13:12] == OP_READ);
  assign clear = header & (lane_data[13:12] == OP_CLEAR);

  // data beats of a write: the packet's beats are counted while configuration is closed, so that none of them is
  // taken as a header once it opens again, and a write that met a closed cycle takes no further beat
  assign packet_beat = lane_cfg & (beat != 4'd0);
  assign data_beat = packet_beat & ~closed & ~write_dropped;
  assign delay_beat = data_beat & (beat == DELAY_BEAT);

  for (genvar k = 0; k < 8; k++) begin : g_tap_load
    assign tap_load[k] = data_beat & (beat == 4'(k + 1));
  end

  // a gap in the packet drops the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 4'd0;
    end else if (write_start) begin
      beat <= 4'd1;
    end else if (packet_beat & (beat != DELAY_BEAT)) begin
      beat <= beat + 4'd1;
    end else begin
      beat <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || write_start) begin
      write_dropped <= 1'b0;
    end else if (packet_beat & closed) begin
      write_dropped <= 1'b1;
    end
  end

  cwd_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (write_start),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target <= lane_data[11:4];
  end

  cwd_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_beat),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    coef_delay <= lane_data[8:0];
  end

  // coefficient port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
    end else begin
      coef_ce <= active | read_launch | delay_beat;
      coef_we <= delay_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_beat) begin
      coef_address <= target;
    end else if (read_launch) begin
      coef_address <= lane_data[11:4];
    end else begin
      coef_address <= {beam, channel};
    end
  end

  // sticky status
  assign range_error = delay_beat & (lane_data[8:0] < 9'd8 || lane_data[8:0] > 9'd504);

  cwd_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (clear | lost | delay_beat),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n || clear) begin
      status <= 2'b00;
    end else begin
      status <= status | {range_error, lost};
    end
  end

endmodule
