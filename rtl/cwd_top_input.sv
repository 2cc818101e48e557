module cwd_top_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] sb_data,
  input  logic [3:0]   sb_chan,
  input  logic         sb_frame,
  input  logic         sb_valid,
  input  logic         sb_cfg,
  output logic [111:0] in_data,
  output logic [3:0]   in_chan,
  output logic         in_frame,
  output logic         in_valid,
  output logic         in_cfg
);

  logic [2:0] wake_count;
  logic       accept;

  // the strip leaves reset four edges after the synchronizer first sees rst_n
  // high, so four more edges are skipped to accept the beat of the eighth
  assign accept = wake_count[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= 3'd0;
    end else if (!accept) begin
      wake_count <= wake_count + 3'd1;
    end
  end

  // strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      in_valid <= 1'b0;
      in_cfg <= 1'b0;
    end else begin
      in_frame <= sb_frame & accept;
      in_valid <= sb_valid & accept;
      in_cfg <= sb_cfg & accept;
    end
  end

  // lane words and channel
  always_ff @(posedge clk) begin
    in_data <= sb_data;
    in_chan <= sb_chan;
  end

endmodule
