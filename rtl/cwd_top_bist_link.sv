module cwd_top_bist_link (
  input  logic           clk,
  input  logic           rst_west_n,
  input  logic           rst_spine_n,
  input  logic           bist_start,
  output logic [7:0]     part_bist_start,
  input  logic [7:0]     part_bist_done,
  input  logic [7:0][4:0] part_bist_fail,
  output logic [7:0]     done_map,
  output logic [39:0]    fail_map
);

  logic       start_west;
  logic [3:0] start_column;

  // start: west region, then spine registers A and B
  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      start_west <= 1'b0;
    end else begin
      start_west <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_spine_n) begin
      start_column <= 4'd0;
      part_bist_start <= 8'd0;
    end else begin
      start_column <= {4{start_west}};
      for (int p = 0; p < 8; p++) begin
        part_bist_start[p] <= start_column[p % 4];
      end
    end
  end

  // results: spine, then west region
  logic [7:0]  spine_done;
  logic [39:0] spine_fail;

  always_ff @(posedge clk) begin
    if (!rst_spine_n) begin
      spine_done <= 8'd0;
      spine_fail <= 40'd0;
    end else begin
      spine_done <= part_bist_done;
      spine_fail <= part_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_west_n) begin
      done_map <= 8'd0;
      fail_map <= 40'd0;
    end else begin
      done_map <= spine_done;
      fail_map <= spine_fail;
    end
  end

endmodule
