`timescale 1ns/1ps

// {seq_frame, seq_start, seq_beam} and {psum_valid, psum_data} are kept as one word each
module cwd_top_tb_sequencer_point (
  input logic       clk,
  input logic       seq_frame,
  input logic       seq_start,
  input logic [3:0] seq_beam
);
  import cwd_top_tb_points::*;

  initial sequencer_bound = 1'b1;

  always @(negedge clk)
    sequencer_strobe = {seq_frame, seq_start, seq_beam};
endmodule

module cwd_top_tb_partition_pins (
  input logic        clk,
  input logic        seq_frame,
  input logic        seq_start,
  input logic [3:0]  seq_beam,
  input logic        psum_valid,
  input logic [27:0] psum_data
);
  import cwd_top_tb_points::*;

  int index;

  initial begin
    index = partition_of($sformatf("%m"));
    if (index < 0)
      $error("no partition number in %m");
    else
      pins_bound[index] = 1'b1;
  end

  always @(negedge clk)
    if (index >= 0) begin
      pins_strobe[index] = {seq_frame, seq_start, seq_beam};
      pins_psum[index] = {psum_valid, psum_valid ? psum_data : 28'd0};
    end
endmodule

// the accumulator holds a frame's partial sum in the cycle in which P12 is the slot of channel 15
module cwd_top_tb_accumulator_point (
  input logic        clk,
  input logic [12:1] sample_stage,
  input logic [12:1] last_stage,
  input logic [27:0] partial_sum
);
  import cwd_top_tb_points::*;

  int index;

  initial begin
    index = partition_of($sformatf("%m"));
    if (index < 0)
      $error("no partition number in %m");
    else
      accumulator_bound[index] = 1'b1;
  end

  always @(negedge clk)
    if (index >= 0)
      accumulator_psum[index] = sample_stage[12] && last_stage[12] ? {1'b1, partial_sum} : 29'd0;
endmodule

module cwd_top_tb_spine_point (
  input logic             clk,
  input logic [7:0]       part_valid,
  input logic [7:0][27:0] part_sum
);
  import cwd_top_tb_points::*;

  initial spine_bound = 1'b1;

  always @(negedge clk)
    for (int p = 0; p < 8; p++)
      spine_psum[p] = {part_valid[p], part_valid[p] ? part_sum[p] : 28'd0};
endmodule

// the sequencer and the spine adder are RTL modules that a netlist run leaves without instances, while the
// partitions stay RTL in every run of the top
bind cwd_top_sequencer cwd_top_tb_sequencer_point latency_point (
  .clk       (clk),
  .seq_frame (seq_frame),
  .seq_start (seq_start),
  .seq_beam  (seq_beam)
);

bind cwd_partition cwd_top_tb_partition_pins latency_pins (
  .clk        (clk),
  .seq_frame  (seq_frame),
  .seq_start  (seq_start),
  .seq_beam   (seq_beam),
  .psum_valid (psum_valid),
  .psum_data  (psum_data)
);

bind cwd_partition cwd_top_tb_accumulator_point latency_accumulator (
  .clk          (clk),
  .sample_stage (sample_stage),
  .last_stage   (last_stage),
  .partial_sum  (partial_sum)
);

bind cwd_top_spine_adder cwd_top_tb_spine_point latency_point (
  .clk        (clk),
  .part_valid (part_valid),
  .part_sum   (part_sum)
);
