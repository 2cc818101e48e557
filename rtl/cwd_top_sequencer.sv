module cwd_top_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  in_chan,
  input  logic        in_frame,
  input  logic        in_valid,
  input  logic        in_cfg,
  input  logic [3:0]  ctrl_beam,
  input  logic [15:0] loaded,
  input  logic        bist_active,
  output logic        active,
  output logic        end_inject,
  output logic        frame_error,
  output logic        start_refused,
  output logic        seq_frame,
  output logic        seq_start,
  output logic [3:0]  seq_beam
);

  logic [3:0] count;
  logic       start_beat;
  logic       start_judged;
  logic       start_taken;
  logic       stop;
  logic       running;

  // start rule
  assign start_beat = in_valid & ~in_cfg & in_frame & (in_chan == 4'd0);
  assign start_judged = ~active & ~bist_active & start_beat;
  assign start_taken = start_judged & loaded[ctrl_beam];
  assign start_refused = start_judged & ~loaded[ctrl_beam];

  // end on configuration or on the memory test
  assign stop = active & (in_cfg | bist_active);
  assign running = active & ~stop;

  // the memory test sends no configuration beat, so an empty one is put on
  // the lanes to end the partitions in the same cycle as the sequencer
  assign end_inject = active & bist_active & ~in_cfg;

  assign frame_error = running & in_valid & ((in_chan != count) | (in_frame != (count == 4'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 4'd0;
    end else begin
      active <= start_taken | running;
      if (start_taken) begin
        count <= 4'd1;
      end else if (running) begin
        count <= count + 4'd1;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_frame <= 1'b0;
      seq_start <= 1'b0;
      seq_beam <= 4'd0;
    end else begin
      seq_frame <= start_taken | (running & (count == 4'd0));
      seq_start <= start_taken;
      if (start_taken) begin
        seq_beam <= ctrl_beam;
      end
    end
  end

endmodule
