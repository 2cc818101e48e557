module cwd_partition #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_cfg,
  input  logic        seq_frame,
  input  logic [3:0]  seq_beam,
  input  logic        seq_start,
  output logic [27:0] psum_data,
  output logic        psum_valid,
  output logic        psum_reply,
  input  logic        tst_mode,
  input  logic        tst_scan_en,
  input  logic [7:0]  tst_scan_in,
  output logic [7:0]  tst_scan_out,
  input  logic        tst_bist_en,
  input  logic        tst_bist_start,
  output logic        tst_bist_done,
  output logic [4:0]  tst_bist_fail
);

  logic                  local_rst_n;
  logic                  bist_mode;
  logic [5:1]            bist_age;
  logic                  config_closed;
  logic                  bist_select;
  logic                  start;

  logic [13:0]           lane_data_p0;
  logic                  lane_valid_p0;
  logic                  lane_cfg_p0;
  logic [3:0]            channel_p0;
  logic [8:0]            frame_p0;
  logic                  warm_p0;
  logic [3:0]            beam_p0;
  logic                  active_p0;
  logic [13:0]           sample_p0;
  logic                  lost_p0;

  logic [12:1]           sample_stage;
  logic [12:1]           reply_stage;
  logic [11:2]           live_stage;
  logic [11:1]           first_stage;
  logic [12:1]           last_stage;
  logic [6:1]            fill_stage;
  logic [3:0]            channel_p1;
  logic [3:0]            channel_p2;
  logic [3:0]            channel_p3;
  logic [1:0]            channel_p4;
  logic [1:0]            channel_p5;
  logic [8:0]            base_p1;
  logic [8:0]            base_p2;
  logic [8:0]            base_p3;
  logic [3:0]            field_p1;
  logic [3:0]            field_p2;
  logic [3:0]            field_p3;
  logic [1:0]            status_p1;
  logic [1:0]            status_p2;
  logic [1:0]            status_p3;

  logic [7:0]            tap_load;
  logic                  read_launch;
  logic                  coef_ce;
  logic                  coef_we;
  logic [7:0]            coef_address;
  logic [8:0]            coef_delay;
  logic [1:0]            status;
  logic [127:0]          coef_rdata;

  logic [7:0][13:0]      write_word;
  logic [3:0]            write_select;
  logic [7:0]            write_address;
  logic [127:0]          delay_wdata;
  logic [3:0]            delay_ce;
  logic [3:0]            delay_we;
  logic [7:0]            delay_address [4];
  logic [127:0]          delay_rdata [4];
  logic [7:0]            address_a;
  logic [7:0]            address_b;

  logic                  coefficient_clk;
  logic [120:0]          coefficient_word;
  logic [13:0]           field_value;
  logic [TAPS-1:0][13:0] taps_p3;
  logic [TAPS-1:0][13:0] window;
  logic [23:0]           result;
  logic                  accumulate_clk;
  logic [27:0]           partial_sum;

  logic                  bist_start;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic [127:0]          bist_wdata;
  logic                  bist_check;
  logic [127:0]          bist_expect;
  logic                  bist_clear;

  // local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  cwd_sync u_bist_sync (
    .clk (clk),
    .d   (tst_bist_en),
    .q   (bist_mode)
  );

  // memory-test hand-over. Acquisitions end on the synchronized level. Configuration beats are taken in the first
  // five cycles of every high period of the level, whatever came before it: a read that the top admits on its own
  // synchronized copy reaches P0 four edges after the edge at which the top's synchronizer takes the rise, and the
  // partition's synchronizer may take it one edge earlier, so every read that the top admits is served here.
  // Configuration closes once the level and its five earlier values are all high. The collars pass to the engine
  // one cycle after configuration closes, when the last SRAM access that a served beat or an acquisition's sample
  // starts (P1 of a beat, P4 of a sample) has completed, and back to the functional side one cycle after the level
  // falls, before the first access that follows.
  always_ff @(posedge clk) begin
    bist_age <= {bist_age[4:1], bist_mode};
  end

  assign config_closed = bist_mode & (&bist_age);

  always_ff @(posedge clk) begin
    bist_select <= config_closed;
  end

  // input register and acquisition state
  assign start = seq_frame & seq_start & ~bist_mode;

  always_ff @(posedge clk) begin
    lane_data_p0 <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lane_valid_p0 <= 1'b0;
      lane_cfg_p0 <= 1'b0;
      channel_p0 <= 4'd0;
      beam_p0 <= 4'd0;
      active_p0 <= 1'b0;
    end else begin
      lane_valid_p0 <= lane_valid;
      lane_cfg_p0 <= lane_cfg;
      channel_p0 <= seq_frame ? 4'd0 : channel_p0 + 4'd1;
      if (seq_frame) begin
        beam_p0 <= seq_beam;
      end
      if (start) begin
        active_p0 <= 1'b1;
      end else if (lane_cfg | bist_mode) begin
        active_p0 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n || start) begin
      frame_p0 <= 9'd0;
      warm_p0 <= 1'b0;
    end else if (seq_frame) begin
      frame_p0 <= frame_p0 + 9'd1;
      warm_p0 <= warm_p0 | (&frame_p0);
    end
  end

  assign sample_p0 = lane_valid_p0 ? lane_data_p0 : 14'd0;
  assign lost_p0 = active_p0 & ~lane_valid_p0;

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sample_stage <= '0;
      reply_stage <= '0;
    end else begin
      sample_stage <= {sample_stage[11:1], active_p0};
      reply_stage <= {reply_stage[11:1], read_launch};
    end
  end

  assign live_stage = sample_stage[11:2] | reply_stage[11:2];

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[10:1], channel_p0 == 4'd0};
    last_stage <= {last_stage[11:1], channel_p0 == 4'd15};
    fill_stage <= {fill_stage[5:1], active_p0 & warm_p0};
    channel_p1 <= channel_p0;
    channel_p2 <= channel_p1;
    channel_p3 <= channel_p2;
    channel_p4 <= channel_p3[1:0];
    channel_p5 <= channel_p4;
    base_p1 <= frame_p0 - 9'd7;
    base_p2 <= base_p1;
    base_p3 <= base_p2;
    field_p1 <= lane_data_p0[3:0];
    field_p2 <= field_p1;
    field_p3 <= field_p2;
  end

  // status is taken with the read header, so that a clear behind it comes after the read
  always_ff @(posedge clk) begin
    status_p1 <= status;
    status_p2 <= status_p1;
    status_p3 <= status_p2;
  end

  cwd_part_config u_config (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .tst_scan_en  (tst_scan_en),
    .closed       (config_closed),
    .lane_data    (lane_data_p0),
    .lane_cfg     (lane_cfg_p0),
    .active       (active_p0),
    .lost         (lost_p0),
    .beam         (beam_p0),
    .channel      (channel_p0),
    .tap_load     (tap_load),
    .read_launch  (read_launch),
    .coef_ce      (coef_ce),
    .coef_we      (coef_we),
    .coef_address (coef_address),
    .coef_delay   (coef_delay),
    .status       (status)
  );

  cwd_part_history u_history (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .tst_scan_en   (tst_scan_en),
    .active        (active_p0),
    .sample        (sample_p0),
    .lane_data     (lane_data_p0),
    .channel       (channel_p0),
    .frame         (frame_p0),
    .tap_load      (tap_load),
    .write_word    (write_word),
    .write_select  (write_select),
    .write_address (write_address)
  );

  // delay memory ports: write in P1, word A in P3, word A + 1 in P4
  for (genvar m = 0; m < 4; m++) begin : g_port
    logic read_a;
    logic read_b;

    assign read_a = sample_stage[3] && channel_p3[1:0] == 2'(m);
    assign read_b = sample_stage[4] && channel_p4 == 2'(m);
    assign delay_ce[m] = read_a | read_b | write_select[m];
    assign delay_we[m] = write_select[m];

    always_comb begin
      if (read_a) begin
        delay_address[m] = address_a;
      end else if (read_b) begin
        delay_address[m] = address_b;
      end else begin
        delay_address[m] = write_address;
      end
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_extend
    assign delay_wdata[16 * position +: 16] = {{2{write_word[position][13]}}, write_word[position]};
  end

  cwd_sram_collar u_dly0 (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_mode    (tst_mode),
    .tst_scan_en (tst_scan_en),
    .bist_select (bist_select),
    .ce          (delay_ce[0]),
    .we          (delay_we[0]),
    .addr        (delay_address[0]),
    .wdata       (delay_wdata),
    .rdata       (delay_rdata[0]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (tst_bist_fail[0])
  );

  cwd_sram_collar u_dly1 (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_mode    (tst_mode),
    .tst_scan_en (tst_scan_en),
    .bist_select (bist_select),
    .ce          (delay_ce[1]),
    .we          (delay_we[1]),
    .addr        (delay_address[1]),
    .wdata       (delay_wdata),
    .rdata       (delay_rdata[1]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (tst_bist_fail[1])
  );

  cwd_sram_collar u_dly2 (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_mode    (tst_mode),
    .tst_scan_en (tst_scan_en),
    .bist_select (bist_select),
    .ce          (delay_ce[2]),
    .we          (delay_we[2]),
    .addr        (delay_address[2]),
    .wdata       (delay_wdata),
    .rdata       (delay_rdata[2]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (tst_bist_fail[2])
  );

  cwd_sram_collar u_dly3 (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_mode    (tst_mode),
    .tst_scan_en (tst_scan_en),
    .bist_select (bist_select),
    .ce          (delay_ce[3]),
    .we          (delay_we[3]),
    .addr        (delay_address[3]),
    .wdata       (delay_wdata),
    .rdata       (delay_rdata[3]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (tst_bist_fail[3])
  );

  // coefficient memory, read in P1
  cwd_sram_collar u_coef (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_mode    (tst_mode),
    .tst_scan_en (tst_scan_en),
    .bist_select (bist_select),
    .ce          (coef_ce),
    .we          (coef_we),
    .addr        (coef_address),
    .wdata       ({7'd0, coef_delay, write_word}),
    .rdata       (coef_rdata),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (tst_bist_fail[4])
  );

  cwd_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (live_stage[2]),
    .rst_n       (local_rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_word <= coef_rdata[120:0];
  end

  // read field
  always_comb begin
    field_value = 14'd0;
    if (!field_p3[3]) begin
      field_value = coefficient_word[14 * field_p3[2:0] +: 14];
    end else if (field_p3 == 4'd8) begin
      field_value = {5'd0, coefficient_word[120:112]};
    end else if (field_p3 == 4'd9) begin
      field_value = {12'd0, status_p3};
    end
  end

  // a reply zeroes taps 1 and up, since a word that was never written would make it unknown in simulation
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      taps_p3[k] = reply_stage[3] ? 14'd0 : coefficient_word[14 * k +: 14];
    end
    if (reply_stage[3]) begin
      taps_p3[0] = field_value;
    end
  end

  cwd_part_window #(
    .TAPS (TAPS)
  ) u_window (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_scan_en (tst_scan_en),
    .base        (base_p3),
    .delay       (coefficient_word[120:112]),
    .row         (channel_p3[3:2]),
    .read_p3     (sample_stage[3]),
    .read_p4     (sample_stage[4]),
    .read_p5     (sample_stage[5]),
    .live_p6     (live_stage[6]),
    .fill_p6     (fill_stage[6]),
    .reply_p6    (reply_stage[6]),
    .first_data  (delay_rdata[channel_p4]),
    .second_data (delay_rdata[channel_p5]),
    .address_a   (address_a),
    .address_b   (address_b),
    .window      (window)
  );

  cwd_part_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_scan_en (tst_scan_en),
    .live        (live_stage[10:3]),
    .taps        (taps_p3),
    .window      (window),
    .result      (result)
  );

  // accumulator
  cwd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (live_stage[11]),
    .rst_n       (local_rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (!local_rst_n) begin
      partial_sum <= 28'd0;
    end else if (first_stage[11] || reply_stage[11]) begin
      partial_sum <= 28'($signed(result));
    end else begin
      partial_sum <= partial_sum + 28'($signed(result));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      psum_valid <= 1'b0;
      psum_reply <= 1'b0;
    end else begin
      psum_valid <= sample_stage[12] & last_stage[12];
      psum_reply <= reply_stage[12];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_stage[12] && last_stage[12]) begin
      psum_data <= partial_sum;
    end else if (reply_stage[12]) begin
      psum_data <= {14'd0, partial_sum[13:0]};
    end else begin
      psum_data <= 28'd0;
    end
  end

  // memory test
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= tst_bist_start;
    end
  end

  cwd_bist_engine u_bist (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tst_scan_en (tst_scan_en),
    .tst_bist_en (tst_bist_en),
    .bist_start  (bist_start),
    .bist_done   (tst_bist_done),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  assign tst_scan_out = 8'd0;

endmodule
