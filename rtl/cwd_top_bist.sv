module cwd_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_scan_en,
  input  logic        tst_bist_en,
  input  logic [7:0]  part_done,
  input  logic [39:0] part_fail,
  output logic        bist_active,
  output logic        bist_begin,
  output logic        bist_start,
  output logic        tst_bist_done,
  output logic        tst_bist_pass,
  output logic        status_done,
  output logic        status_pass,
  output logic [39:0] fail_map
);

  localparam logic [5:0] SETTLE_LAST = 6'd63;

  logic       active_previous;
  logic [5:0] settle_count;
  logic       waiting;
  logic       collect;

  cwd_sync u_sync (
    .clk (clk),
    .d   (tst_bist_en),
    .q   (bist_active)
  );

  // a pin held high through reset starts a test once reset ends
  assign bist_begin = rst_n & bist_active & ~active_previous;
  assign collect = waiting & (&part_done);

  // settling count and start
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active) begin
      active_previous <= 1'b0;
      settle_count <= 6'd0;
      bist_start <= 1'b0;
      waiting <= 1'b0;
    end else begin
      active_previous <= 1'b1;
      bist_start <= settle_count == SETTLE_LAST;
      if (bist_begin) begin
        settle_count <= 6'd1;
      end else if (settle_count == SETTLE_LAST) begin
        settle_count <= 6'd0;
      end else if (settle_count != 6'd0) begin
        settle_count <= settle_count + 6'd1;
      end
      if (bist_begin) begin
        waiting <= 1'b0;
      end else if (bist_start) begin
        waiting <= 1'b1;
      end else if (collect) begin
        waiting <= 1'b0;
      end
    end
  end

  // test pins, low whenever the mode is off
  always_ff @(posedge clk) begin
    if (!rst_n || !bist_active || bist_begin) begin
      tst_bist_done <= 1'b0;
      tst_bist_pass <= 1'b0;
    end else if (collect) begin
      tst_bist_done <= 1'b1;
      tst_bist_pass <= ~|part_fail;
    end
  end

  // status and fail map, kept until the next test
  logic result_clk;

  cwd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (bist_begin | collect),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n || bist_begin) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      fail_map <= 40'd0;
    end else if (collect) begin
      status_done <= 1'b1;
      status_pass <= ~|part_fail;
      fail_map <= part_fail;
    end
  end

endmodule
