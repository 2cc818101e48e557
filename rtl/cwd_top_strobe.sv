module cwd_top_strobe (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           seq_frame,
  input  logic           seq_start,
  input  logic [3:0]     seq_beam,
  output logic [7:0]     part_frame,
  output logic [7:0]     part_start,
  output logic [7:0][3:0] part_beam
);

  // spine register A, one per column
  logic [3:0]      column_frame;
  logic [3:0]      column_start;
  logic [3:0][3:0] column_beam;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_frame <= 4'd0;
      column_start <= 4'd0;
      column_beam <= '0;
    end else begin
      column_frame <= {4{seq_frame}};
      column_start <= {4{seq_start}};
      column_beam <= {4{seq_beam}};
    end
  end

  // spine register B, one per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_frame <= 8'd0;
      part_start <= 8'd0;
      part_beam <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        part_frame[p] <= column_frame[p % 4];
        part_start[p] <= column_start[p % 4];
        part_beam[p] <= column_beam[p % 4];
      end
    end
  end

endmodule
