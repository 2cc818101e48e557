module cwd_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [111:0] sb_data,
  input  logic [3:0]   sb_chan,
  input  logic         sb_frame,
  input  logic         sb_valid,
  input  logic         sb_cfg,
  output logic [23:0]  dop_i,
  output logic [23:0]  dop_q,
  output logic         dop_reply,
  output logic         dop_valid,
  input  logic         dop_ready,
  input  logic         tst_mode,
  input  logic         tst_scan_en,
  input  logic [35:0]  tst_scan_in,
  output logic [35:0]  tst_scan_out,
  input  logic         tst_bist_en,
  output logic         tst_bist_done,
  output logic         tst_bist_pass
);

  // reset distribution
  logic       rst_dist_n;
  logic       rst_south_n;
  logic       rst_spine_n;
  logic       rst_east_n;
  logic       rst_west_n;
  logic [7:0] part_rst_n;

  cwd_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .tst_mode   (tst_mode),
    .rst_dist_n (rst_dist_n)
  );

  always_ff @(posedge clk) begin
    rst_south_n <= rst_dist_n;
    rst_spine_n <= rst_dist_n;
    rst_east_n <= rst_dist_n;
    rst_west_n <= rst_dist_n;
    part_rst_n <= {8{rst_dist_n}};
  end

  // south-strip input register
  logic [111:0] in_data;
  logic [3:0]   in_chan;
  logic         in_frame;
  logic         in_valid;
  logic         in_cfg;

  cwd_top_input u_input (
    .clk      (clk),
    .rst_n    (rst_south_n),
    .sb_data  (sb_data),
    .sb_chan  (sb_chan),
    .sb_frame (sb_frame),
    .sb_valid (sb_valid),
    .sb_cfg   (sb_cfg),
    .in_data  (in_data),
    .in_chan  (in_chan),
    .in_frame (in_frame),
    .in_valid (in_valid),
    .in_cfg   (in_cfg)
  );

  // memory test control
  logic        bist_active;
  logic        bist_begin;
  logic        bist_start;
  logic        bist_done;
  logic        bist_pass;
  logic [39:0] fail_map;
  logic [7:0]  done_map;
  logic [39:0] returned_fail;

  cwd_top_bist u_bist (
    .clk           (clk),
    .rst_n         (rst_west_n),
    .tst_scan_en   (tst_scan_en),
    .tst_bist_en   (tst_bist_en),
    .part_done     (done_map),
    .part_fail     (returned_fail),
    .bist_active   (bist_active),
    .bist_begin    (bist_begin),
    .bist_start    (bist_start),
    .tst_bist_done (tst_bist_done),
    .tst_bist_pass (tst_bist_pass),
    .status_done   (bist_done),
    .status_pass   (bist_pass),
    .fail_map      (fail_map)
  );

  // sequencer and configuration decoder
  logic        active;
  logic        end_inject;
  logic        frame_error;
  logic        start_refused;
  logic        seq_frame;
  logic        seq_start;
  logic [3:0]  seq_beam;
  logic [3:0]  ctrl_beam;
  logic [3:0]  ctrl_out_shift;
  logic [3:0]  ctrl_settle;
  logic [31:0] nco_inc;
  logic [15:0] wall_a1;
  logic [15:0] wall_a2;
  logic [15:0] loaded;
  logic        header_beat;
  logic [13:0] header_word;
  logic [7:0]  header_select;
  logic        zero_data;
  logic        token_valid;
  logic        token_part;
  logic        token_refuse;
  logic        token_lost;
  logic        token_refused;
  logic [23:0] token_q;
  logic [23:0] token_i;
  logic        clear_counts;
  logic        clip_relay;

  cwd_top_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_spine_n),
    .in_chan       (in_chan),
    .in_frame      (in_frame),
    .in_valid      (in_valid),
    .in_cfg        (in_cfg),
    .ctrl_beam     (ctrl_beam),
    .loaded        (loaded),
    .bist_active   (bist_active),
    .active        (active),
    .end_inject    (end_inject),
    .frame_error   (frame_error),
    .start_refused (start_refused),
    .seq_frame     (seq_frame),
    .seq_start     (seq_start),
    .seq_beam      (seq_beam)
  );

  cwd_top_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_south_n),
    .tst_scan_en    (tst_scan_en),
    .in_header      (in_data[58:0]),
    .in_cfg         (in_cfg),
    .bist_active    (bist_active),
    .bist_begin     (bist_begin),
    .active         (active),
    .end_inject     (end_inject),
    .frame_error    (frame_error),
    .start_refused  (start_refused),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .fail_map       (fail_map),
    .clip_relay     (clip_relay),
    .ctrl_beam      (ctrl_beam),
    .ctrl_out_shift (ctrl_out_shift),
    .ctrl_settle    (ctrl_settle),
    .nco_inc        (nco_inc),
    .wall_a1        (wall_a1),
    .wall_a2        (wall_a2),
    .loaded         (loaded),
    .header_beat    (header_beat),
    .header_word    (header_word),
    .header_select  (header_select),
    .zero_data      (zero_data),
    .token_valid    (token_valid),
    .token_part     (token_part),
    .token_refuse   (token_refuse),
    .token_lost     (token_lost),
    .token_refused  (token_refused),
    .token_q        (token_q),
    .token_i        (token_i),
    .clear_counts   (clear_counts)
  );

  // lanes, one set of registers under each partition
  logic             lane_valid_in;
  logic             lane_cfg_in;
  logic [7:0][13:0] lane_data;
  logic [7:0]       lane_valid;
  logic [7:0]       lane_cfg;

  assign lane_valid_in = in_valid & ~in_cfg & ~end_inject;
  assign lane_cfg_in = in_cfg | end_inject;

  for (genvar n = 0; n < 8; n++) begin : gen_lane
    cwd_top_lane u_lane (
      .clk           (clk),
      .rst_south_n   (rst_south_n),
      .rst_spine_n   (rst_spine_n),
      .sample        (in_data[14*n +: 14]),
      .valid         (lane_valid_in),
      .cfg           (lane_cfg_in),
      .header_beat   (header_beat),
      .header_select (header_select[n]),
      .header_word   (header_word),
      .zero_data     (zero_data),
      .lane_data     (lane_data[n]),
      .lane_valid    (lane_valid[n]),
      .lane_cfg      (lane_cfg[n])
    );
  end

  // strobes to the partitions
  logic [7:0]      part_frame;
  logic [7:0]      part_start;
  logic [7:0][3:0] part_beam;

  cwd_top_strobe u_strobe (
    .clk        (clk),
    .rst_n      (rst_spine_n),
    .seq_frame  (seq_frame),
    .seq_start  (seq_start),
    .seq_beam   (seq_beam),
    .part_frame (part_frame),
    .part_start (part_start),
    .part_beam  (part_beam)
  );

  // memory test start and results across the spine
  logic [7:0]      part_bist_start;
  logic [7:0]      part_bist_done;
  logic [7:0][4:0] part_bist_fail;

  cwd_top_bist_link u_bist_link (
    .clk             (clk),
    .rst_west_n      (rst_west_n),
    .rst_spine_n     (rst_spine_n),
    .bist_start      (bist_start),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .done_map        (done_map),
    .fail_map        (returned_fail)
  );

  // partitions; chain k of u_partN continues in chain k of u_partN+4
  logic [7:0][27:0] psum_data;
  logic [7:0]       psum_valid;
  logic [7:0]       psum_reply;
  logic [3:0][7:0]  scan_join;
  logic [3:0][7:0]  scan_column;

  cwd_partition u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .lane_data      (lane_data[0]),
    .lane_valid     (lane_valid[0]),
    .lane_cfg       (lane_cfg[0]),
    .seq_frame      (part_frame[0]),
    .seq_beam       (part_beam[0]),
    .seq_start      (part_start[0]),
    .psum_data      (psum_data[0]),
    .psum_valid     (psum_valid[0]),
    .psum_reply     (psum_reply[0]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[7:0] & {8{tst_mode}}),
    .tst_scan_out   (scan_join[0]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[0]),
    .tst_bist_done  (part_bist_done[0]),
    .tst_bist_fail  (part_bist_fail[0])
  );

  cwd_partition u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .lane_data      (lane_data[1]),
    .lane_valid     (lane_valid[1]),
    .lane_cfg       (lane_cfg[1]),
    .seq_frame      (part_frame[1]),
    .seq_beam       (part_beam[1]),
    .seq_start      (part_start[1]),
    .psum_data      (psum_data[1]),
    .psum_valid     (psum_valid[1]),
    .psum_reply     (psum_reply[1]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[15:8] & {8{tst_mode}}),
    .tst_scan_out   (scan_join[1]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[1]),
    .tst_bist_done  (part_bist_done[1]),
    .tst_bist_fail  (part_bist_fail[1])
  );

  cwd_partition u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .lane_data      (lane_data[2]),
    .lane_valid     (lane_valid[2]),
    .lane_cfg       (lane_cfg[2]),
    .seq_frame      (part_frame[2]),
    .seq_beam       (part_beam[2]),
    .seq_start      (part_start[2]),
    .psum_data      (psum_data[2]),
    .psum_valid     (psum_valid[2]),
    .psum_reply     (psum_reply[2]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[23:16] & {8{tst_mode}}),
    .tst_scan_out   (scan_join[2]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[2]),
    .tst_bist_done  (part_bist_done[2]),
    .tst_bist_fail  (part_bist_fail[2])
  );

  cwd_partition u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .lane_data      (lane_data[3]),
    .lane_valid     (lane_valid[3]),
    .lane_cfg       (lane_cfg[3]),
    .seq_frame      (part_frame[3]),
    .seq_beam       (part_beam[3]),
    .seq_start      (part_start[3]),
    .psum_data      (psum_data[3]),
    .psum_valid     (psum_valid[3]),
    .psum_reply     (psum_reply[3]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (tst_scan_in[31:24] & {8{tst_mode}}),
    .tst_scan_out   (scan_join[3]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[3]),
    .tst_bist_done  (part_bist_done[3]),
    .tst_bist_fail  (part_bist_fail[3])
  );

  cwd_partition u_part4 (
    .clk            (clk),
    .rst_n          (part_rst_n[4]),
    .lane_data      (lane_data[4]),
    .lane_valid     (lane_valid[4]),
    .lane_cfg       (lane_cfg[4]),
    .seq_frame      (part_frame[4]),
    .seq_beam       (part_beam[4]),
    .seq_start      (part_start[4]),
    .psum_data      (psum_data[4]),
    .psum_valid     (psum_valid[4]),
    .psum_reply     (psum_reply[4]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (scan_join[0]),
    .tst_scan_out   (scan_column[0]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[4]),
    .tst_bist_done  (part_bist_done[4]),
    .tst_bist_fail  (part_bist_fail[4])
  );

  cwd_partition u_part5 (
    .clk            (clk),
    .rst_n          (part_rst_n[5]),
    .lane_data      (lane_data[5]),
    .lane_valid     (lane_valid[5]),
    .lane_cfg       (lane_cfg[5]),
    .seq_frame      (part_frame[5]),
    .seq_beam       (part_beam[5]),
    .seq_start      (part_start[5]),
    .psum_data      (psum_data[5]),
    .psum_valid     (psum_valid[5]),
    .psum_reply     (psum_reply[5]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (scan_join[1]),
    .tst_scan_out   (scan_column[1]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[5]),
    .tst_bist_done  (part_bist_done[5]),
    .tst_bist_fail  (part_bist_fail[5])
  );

  cwd_partition u_part6 (
    .clk            (clk),
    .rst_n          (part_rst_n[6]),
    .lane_data      (lane_data[6]),
    .lane_valid     (lane_valid[6]),
    .lane_cfg       (lane_cfg[6]),
    .seq_frame      (part_frame[6]),
    .seq_beam       (part_beam[6]),
    .seq_start      (part_start[6]),
    .psum_data      (psum_data[6]),
    .psum_valid     (psum_valid[6]),
    .psum_reply     (psum_reply[6]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (scan_join[2]),
    .tst_scan_out   (scan_column[2]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[6]),
    .tst_bist_done  (part_bist_done[6]),
    .tst_bist_fail  (part_bist_fail[6])
  );

  cwd_partition u_part7 (
    .clk            (clk),
    .rst_n          (part_rst_n[7]),
    .lane_data      (lane_data[7]),
    .lane_valid     (lane_valid[7]),
    .lane_cfg       (lane_cfg[7]),
    .seq_frame      (part_frame[7]),
    .seq_beam       (part_beam[7]),
    .seq_start      (part_start[7]),
    .psum_data      (psum_data[7]),
    .psum_valid     (psum_valid[7]),
    .psum_reply     (psum_reply[7]),
    .tst_mode       (tst_mode),
    .tst_scan_en    (tst_scan_en),
    .tst_scan_in    (scan_join[3]),
    .tst_scan_out   (scan_column[3]),
    .tst_bist_en    (tst_bist_en),
    .tst_bist_start (part_bist_start[7]),
    .tst_bist_done  (part_bist_done[7]),
    .tst_bist_fail  (part_bist_fail[7])
  );

  for (genvar c = 0; c < 4; c++) begin : gen_scan_out
    assign tst_scan_out[8*c +: 8] = scan_column[c] & {8{tst_mode}};
  end

  // the top's own chains are stitched after synthesis
  assign tst_scan_out[35:32] = 4'd0;

  // spine adders
  logic signed [30:0] beam_sum;
  logic               beam_valid;
  logic               beam_first;
  logic               beam_reply;

  cwd_top_spine_adder u_spine_adder (
    .clk        (clk),
    .rst_n      (rst_spine_n),
    .psum_data  (psum_data),
    .psum_valid (psum_valid),
    .psum_reply (psum_reply),
    .seq_start  (seq_start),
    .beam_sum   (beam_sum),
    .beam_valid (beam_valid),
    .beam_first (beam_first),
    .beam_reply (beam_reply)
  );

  // back end
  logic               mix_valid;
  logic               mix_first;
  logic signed [31:0] mix_i;
  logic signed [31:0] mix_q;
  logic               cic_valid;
  logic               cic_first;
  logic signed [31:0] cic_i;
  logic signed [31:0] cic_q;
  logic               fir_valid;
  logic               fir_first;
  logic signed [31:0] fir_i;
  logic signed [31:0] fir_q;
  logic               sample_write;
  logic [23:0]        sample_i;
  logic [23:0]        sample_q;

  cwd_top_mixer u_mixer (
    .clk         (clk),
    .rst_n       (rst_east_n),
    .tst_scan_en (tst_scan_en),
    .beam_valid  (beam_valid),
    .beam_first  (beam_first),
    .beam_sum    (beam_sum),
    .nco_inc     (nco_inc),
    .mix_valid   (mix_valid),
    .mix_first   (mix_first),
    .mix_i       (mix_i),
    .mix_q       (mix_q)
  );

  cwd_top_cic u_cic (
    .clk         (clk),
    .rst_n       (rst_east_n),
    .tst_scan_en (tst_scan_en),
    .mix_valid   (mix_valid),
    .mix_first   (mix_first),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .cic_valid   (cic_valid),
    .cic_first   (cic_first),
    .cic_i       (cic_i),
    .cic_q       (cic_q)
  );

  cwd_top_fir u_fir (
    .clk         (clk),
    .rst_n       (rst_east_n),
    .tst_scan_en (tst_scan_en),
    .cic_valid   (cic_valid),
    .cic_first   (cic_first),
    .cic_i       (cic_i),
    .cic_q       (cic_q),
    .fir_valid   (fir_valid),
    .fir_first   (fir_first),
    .fir_i       (fir_i),
    .fir_q       (fir_q)
  );

  cwd_top_wall u_wall (
    .clk         (clk),
    .rst_n       (rst_east_n),
    .tst_scan_en (tst_scan_en),
    .fir_valid   (fir_valid),
    .fir_first   (fir_first),
    .fir_i       (fir_i),
    .fir_q       (fir_q),
    .wall_a1     (wall_a1),
    .wall_a2     (wall_a2),
    .out_shift   (ctrl_out_shift),
    .settle      (ctrl_settle),
    .dop_write   (sample_write),
    .dop_i       (sample_i),
    .dop_q       (sample_q),
    .clip_relay  (clip_relay)
  );

  // output buffer and port
  cwd_top_outbuf u_outbuf (
    .clk           (clk),
    .rst_n         (rst_east_n),
    .tst_scan_en   (tst_scan_en),
    .token_valid   (token_valid),
    .token_part    (token_part),
    .token_refuse  (token_refuse),
    .token_lost    (token_lost),
    .token_refused (token_refused),
    .token_q       (token_q),
    .token_i       (token_i),
    .clear_counts  (clear_counts),
    .beam_reply    (beam_reply),
    .beam_field    (beam_sum[13:0]),
    .sample_write  (sample_write),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .dop_ready     (dop_ready),
    .dop_valid     (dop_valid),
    .dop_reply     (dop_reply),
    .dop_i         (dop_i),
    .dop_q         (dop_q)
  );

endmodule
