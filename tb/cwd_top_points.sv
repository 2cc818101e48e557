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

module cwd_top_tb_beam_point (
  input logic        clk,
  input logic        beam_valid,
  input logic [30:0] beam_sum
);
  import cwd_top_tb_points::*;

  initial beam_bound = 1'b1;

  always @(negedge clk)
    beam_point = {beam_valid, beam_valid ? beam_sum : 31'd0};
endmodule

// the first stage of the partition's synchronizer is held high, or low, through the edge that first samples the rise
// of tst_bist_en, so that the partition takes the rise one edge before, or after, the rest of the chip
module cwd_top_tb_sync_skew (
  input logic clk
);
  import cwd_top_tb_points::*;

  int index;

  initial begin
    index = partition_of($sformatf("%m"));
    if (index < 0)
      $error("no partition number in %m");
    else
      skew_bound[index] = 1'b1;
  end

  always @(skew_hold)
    if (index >= 0 && index == skew_part) begin
      if (skew_early)
        force u_bist_sync.first_stage = 1'b1;
      else
        force u_bist_sync.first_stage = 1'b0;
      @(negedge clk);
      release u_bist_sync.first_stage;
    end
endmodule

// the frame rule that the history clock-gate proofs assume: during an acquisition, a frame strobe without a
// start comes only in the cycle of channel 15
module cwd_top_tb_frame_rule (
  input logic       clk,
  input logic       active_p0,
  input logic       seq_frame,
  input logic       seq_start,
  input logic [3:0] channel_p0
);
  import cwd_top_tb_points::*;

  // sampled on the falling edge, with the values that the next rising edge takes
  always @(negedge clk)
    if (active_p0 && seq_frame && !seq_start) begin
      frame_strobes++;
      if (channel_p0 != 4'd15) begin
        frame_broken++;
        $display("%m: frame strobe during an acquisition with channel %0d", channel_p0);
      end
    end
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

bind cwd_top_spine_adder cwd_top_tb_beam_point beam_point (
  .clk        (clk),
  .beam_valid (beam_valid),
  .beam_sum   (beam_sum)
);

bind cwd_partition cwd_top_tb_sync_skew sync_skew (
  .clk (clk)
);

bind cwd_partition cwd_top_tb_frame_rule frame_rule (
  .clk        (clk),
  .active_p0  (active_p0),
  .seq_frame  (seq_frame),
  .seq_start  (seq_start),
  .channel_p0 (channel_p0)
);
