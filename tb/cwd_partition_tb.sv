`timescale 1ns/1ps

module cwd_partition_tb;

  localparam int PART_RECORD = 4096;
  localparam int RECORDS = 8;
  localparam int PSUM_OFFSET = 64;
  localparam int PATTERNS = 8;

  localparam int ACQ_WORKLOAD = 0;
  localparam int ACQ_STEERED = 1;
  localparam int ACQ_LOST = 2;
  localparam int ACQ_SATURATE = 3;
  localparam int ACQ_MIXED = 4;

  localparam logic [1:0] PART_NONE = 2'd0;
  localparam logic [1:0] PART_WRITE = 2'd1;
  localparam logic [1:0] PART_READ = 2'd2;
  localparam logic [1:0] PART_CLEAR = 2'd3;

  localparam int PSUM_LATENCY = 28;
  localparam int REPLY_LATENCY = 13;
  localparam int BIST_CYCLES = 5122;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [13:0] lane_data = '0;
  logic lane_valid = 1'b0;
  logic lane_cfg = 1'b0;
  logic seq_frame = 1'b0;
  logic [3:0] seq_beam = '0;
  logic seq_start = 1'b0;
  logic [27:0] psum_data;
  logic psum_valid;
  logic psum_reply;
  logic tst_mode = 1'b0;
  logic tst_scan_en = 1'b0;
  logic [7:0] tst_scan_in = '0;
  logic [7:0] tst_scan_out;
  logic tst_bist_en = 1'b0;
  logic tst_bist_start = 1'b0;
  logic tst_bist_done;
  logic [4:0] tst_bist_fail;

  cwd_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_data(lane_data),
    .lane_valid(lane_valid),
    .lane_cfg(lane_cfg),
    .seq_frame(seq_frame),
    .seq_beam(seq_beam),
    .seq_start(seq_start),
    .psum_data(psum_data),
    .psum_valid(psum_valid),
    .psum_reply(psum_reply),
    .tst_mode(tst_mode),
    .tst_scan_en(tst_scan_en),
    .tst_scan_in(tst_scan_in),
    .tst_scan_out(tst_scan_out),
    .tst_bist_en(tst_bist_en),
    .tst_bist_start(tst_bist_start),
    .tst_bist_done(tst_bist_done),
    .tst_bist_fail(tst_bist_fail)
  );

  // case data
  logic [63:0] acq [0:RECORDS*PART_RECORD-1];
  logic [111:0] coef [0:PATTERNS*144-1];
  logic [13:0] tone [0:1023];

  initial begin
    $readmemh("tests/cases/part_acq.memh", acq);
    $readmemh("tests/cases/coef_beats.memh", coef);
    $readmemh("tests/cases/tone.memh", tone);
  end

  // clock and cycle count
  real period_ns;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // errors and the end of a run
  int errors = 0;
  longint watchdog = 60000;

  int psums_checked = 0;
  int replies_checked = 0;

  task automatic finish_run();
    $display("%0d partial sums and %0d replies checked", psums_checked, replies_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      finish_run();
    end
  endtask

  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at %0d cycles", watchdog));
      finish_run();
    end

  // expected partial sums and replies, each with its cycle
  logic [27:0] psum_expect [$];
  longint psum_at [$];
  logic [13:0] reply_expect [$];
  longint reply_at [$];
  longint psum_cycle [$];

  bit monitor_on = 1'b0;
  bit expect_psums = 1'b1;
  longint quiet_from = -1;
  longint quiet_to = -1;

  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({psum_data, psum_valid, psum_reply, tst_bist_done, tst_bist_fail}))
        fail($sformatf("unknown value on an output: psum_data %h psum_valid %b psum_reply %b tst_bist_done %b tst_bist_fail %b",
                       psum_data, psum_valid, psum_reply, tst_bist_done, tst_bist_fail));
      if (cycle >= quiet_from && cycle <= quiet_to) begin
      end else if (psum_valid && psum_reply)
        fail("psum_valid and psum_reply together");
      else if (psum_valid) begin
        psum_cycle.push_back(cycle);
        if (psum_expect.size() == 0)
          fail($sformatf("unexpected partial sum %07h", psum_data));
        else begin
          if (psum_data != psum_expect[0])
            fail($sformatf("partial sum %07h, expected %07h", psum_data, psum_expect[0]));
          if (cycle != psum_at[0])
            fail($sformatf("partial sum in cycle %0d, expected %0d", cycle, psum_at[0]));
          psums_checked++;
          void'(psum_expect.pop_front());
          void'(psum_at.pop_front());
        end
      end else if (psum_reply) begin
        if (reply_expect.size() == 0)
          fail($sformatf("unexpected reply %07h", psum_data));
        else begin
          if (psum_data != 28'(reply_expect[0]))
            fail($sformatf("reply %07h, expected %07h", psum_data, 28'(reply_expect[0])));
          if (cycle != reply_at[0])
            fail($sformatf("reply in cycle %0d, expected %0d", cycle, reply_at[0]));
          replies_checked++;
          void'(reply_expect.pop_front());
          void'(reply_at.pop_front());
        end
      end else if (psum_data != '0)
        fail($sformatf("psum_data %07h with neither valid nor reply", psum_data));
    end
  end

  // lane and sequencer inputs; tst_bist_en rises with the beat that rise_edge samples, falls with that of fall_edge
  // and rises again with that of again_edge
  longint sample_edge;
  longint rise_edge = -1;
  longint fall_edge = -1;
  longint again_edge = -1;

  task automatic send(logic cfg, logic valid, logic [13:0] data, logic frame, logic [3:0] beam, logic start);
    @(negedge clk);
    lane_cfg = cfg;
    lane_valid = valid;
    lane_data = data;
    seq_frame = frame;
    seq_beam = beam;
    seq_start = start;
    sample_edge = cycle + 1;
    if (sample_edge == rise_edge)
      tst_bist_en = 1'b1;
    if (sample_edge == fall_edge)
      tst_bist_en = 1'b0;
    if (sample_edge == again_edge)
      tst_bist_en = 1'b1;
  endtask

  task automatic idle(int count);
    repeat (count) send(1'b0, 1'b0, 14'd0, 1'b0, 4'd0, 1'b0);
  endtask

  // lane_valid and seq_beam are garbage on configuration beats
  task automatic send_cfg(logic [13:0] data);
    send(1'b1, data[0], data, 1'b0, data[5:2], 1'b0);
  endtask

  function automatic logic [13:0] header(logic [1:0] op, int beam, int chan, int field);
    return {op, 4'(beam), 4'(chan), 4'(field)};
  endfunction

  // word shadow
  logic [127:0] shadow [0:255];
  bit shadow_valid [0:255];

  initial
    for (int k = 0; k < 256; k++)
      shadow_valid[k] = 1'b0;

  function automatic logic [13:0] shadow_field(int beam, int chan, int field);
    logic [127:0] w;
    w = shadow[beam * 16 + chan];
    if (field < 8)
      return w[14 * field +: 14];
    if (field == 8)
      return 14'(w[120:112]);
    return 14'd0;
  endfunction

  task automatic write_word(int beam, int chan, logic [13:0] beats [9]);
    logic [127:0] w;
    send_cfg(header(PART_WRITE, beam, chan, 0));
    for (int k = 0; k < 9; k++)
      send_cfg(beats[k]);
    w = '0;
    for (int k = 0; k < 8; k++)
      w[14 * k +: 14] = beats[k];
    w[120:112] = beats[8][8:0];
    shadow[beam * 16 + chan] = w;
    shadow_valid[beam * 16 + chan] = 1'b1;
  endtask

  task automatic write_pattern(int beam, int pattern, int lane);
    logic [13:0] beats [9];
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 9; k++)
        beats[k] = coef[pattern * 144 + c * 9 + k][14 * lane +: 14];
      write_word(beam, c, beats);
    end
  endtask

  task automatic read_field(int beam, int chan, int field, logic [13:0] value);
    send_cfg(header(PART_READ, beam, chan, field));
    reply_expect.push_back(value);
    reply_at.push_back(sample_edge + REPLY_LATENCY);
  endtask

  task automatic read_shadow(int beam, int chan, int field);
    if (!shadow_valid[beam * 16 + chan])
      fail("bench reads a word it never wrote");
    read_field(beam, chan, field, shadow_field(beam, chan, field));
  endtask

  task automatic clear_status();
    send_cfg(header(PART_CLEAR, 0, 0, 0));
  endtask

  task automatic end_acquisition();
    send_cfg(header(PART_NONE, 0, 0, 0));
  endtask

  task automatic drain(int limit = 100);
    int waited;
    waited = 0;
    while ((psum_expect.size() != 0 || reply_expect.size() != 0) && waited < limit) begin
      idle(1);
      waited++;
    end
    if (psum_expect.size() != 0 || reply_expect.size() != 0)
      fail($sformatf("%0d partial sums and %0d replies missing", psum_expect.size(), reply_expect.size()));
    psum_expect.delete();
    psum_at.delete();
    reply_expect.delete();
    reply_at.delete();
    idle(2);
  endtask

  // acquisitions
  function automatic logic [63:0] rec(int r, int field);
    return acq[r * PART_RECORD + field];
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [13:0] sample(int r, int frame, int chan, logic [31:0] state);
    int lane;
    int phase;
    int value;
    logic [63:0] fixed;
    fixed = rec(r, 8);
    lane = int'(rec(r, 2));
    phase = (frame * int'(rec(r, 4)) + (16 * lane + chan) * int'(rec(r, 5))) & 1023;
    value = (int'($signed(tone[phase])) * int'(rec(r, 6))) >>> 4;
    value = value + int'((state >> (4 * lane)) & 32'hF) - 8;
    if (fixed[16])
      value = int'($signed(fixed[13:0]));
    return value[13:0];
  endfunction

  function automatic bit dropped(int r, int t);
    logic [63:0] d;
    for (int k = 0; k < int'(rec(r, 9)); k++) begin
      d = rec(r, 10 + k);
      if (t >= int'(d[47:16]) && t < int'(d[47:16]) + int'(d[15:0]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic load(int r);
    write_pattern(int'(rec(r, 0)), int'(rec(r, 1)), int'(rec(r, 2)));
  endtask

  // sends the first frames of record r, each of the first expected ones (all by default) with its partial sum
  longint acquire_edge;

  task automatic acquire(int r, int frames, int expected = -1);
    logic [31:0] state;
    logic [13:0] data;
    logic [3:0] beam;
    int frame;
    int chan;
    beam = 4'(rec(r, 0));
    state = rec(r, 7);
    for (int t = 0; t < frames * 16; t++) begin
      frame = t / 16;
      chan = t % 16;
      state = xorshift(state);
      data = sample(r, frame, chan, state);
      send(1'b0, !dropped(r, t), data, chan == 0, chan == 0 ? beam : ~beam, t == 0);
      if (t == 0)
        acquire_edge = sample_edge;
      if (chan == 0 && expect_psums && (expected < 0 || frame < expected)) begin
        psum_expect.push_back(rec(r, PSUM_OFFSET + frame));
        psum_at.push_back(sample_edge + PSUM_LATENCY);
      end
    end
  endtask

  // beats follow eight edges after rst_n is sampled high, as they do at the top
  longint reset_edge;

  task automatic apply_reset(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    reset_edge = cycle + 1;
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    apply_reset(4);
    idle(8);
    monitor_on = 1'b1;
  endtask

  // BIST
  longint bist_rise_edge = -100;
  longint bist_start_edge;
  longint bist_done_cycle;

  task automatic bist_rise();
    @(negedge clk);
    tst_bist_en = 1'b1;
    bist_rise_edge = cycle + 1;
  endtask

  // the collars hand the SRAMs to the engine seven edges after the one that first samples the rise, so a start
  // sampled earlier than six edges after it would lose the engine's first access
  task automatic bist_start();
    @(negedge clk);
    tst_bist_start = 1'b1;
    bist_start_edge = cycle + 1;
    if (bist_start_edge < bist_rise_edge + 6)
      fail($sformatf("bench starts the memory test %0d edges after the rise", bist_start_edge - bist_rise_edge));
    @(negedge clk);
    tst_bist_start = 1'b0;
  endtask

  task automatic bist_wait(logic [4:0] expect_fail);
    int waited;
    waited = 0;
    while (tst_bist_done !== 1'b1 && waited < BIST_CYCLES + 100) begin
      idle(1);
      waited++;
    end
    bist_done_cycle = cycle;
    if (tst_bist_done !== 1'b1)
      fail("tst_bist_done never rose");
    else if (bist_done_cycle - bist_start_edge != BIST_CYCLES)
      fail($sformatf("tst_bist_done %0d cycles after tst_bist_start", bist_done_cycle - bist_start_edge));
    if (tst_bist_fail !== expect_fail)
      fail($sformatf("tst_bist_fail %05b, expected %05b", tst_bist_fail, expect_fail));
  endtask

  // acquisitions and lane_cfg beats while the synchronized tst_bist_en is high
  task automatic bist_mode_lanes();
    logic [13:0] beats [9];
    logic [3:0] beam;

    $display("acquisition ended by tst_bist_en");
    beam = 4'(rec(ACQ_MIXED, 0));
    acquire(ACQ_MIXED, 24);
    for (int t = 0; t < 3 * 16; t++) begin
      send(1'b0, 1'b1, 14'(t * 611), t % 16 == 0, t % 16 == 0 ? beam : ~beam, 1'b0);
      if (t == 4)
        tst_bist_en = 1'b1;
    end
    drain();

    $display("start, read and write ignored while tst_bist_en is high");
    expect_psums = 1'b0;
    acquire(ACQ_MIXED, 2);
    expect_psums = 1'b1;

    // a start taken here would count its lost sample, which the status read after the test would show
    send(1'b0, 1'b0, 14'd0, 1'b1, beam, 1'b1);
    send_cfg(header(PART_READ, 0, 3, 1));
    send_cfg(header(PART_CLEAR, 0, 0, 0));
    for (int k = 0; k < 8; k++)
      beats[k] = 14'(k * 1234 + 99);
    beats[8] = 14'd505;
    send_cfg(header(PART_WRITE, 0, 3, 0));
    foreach (beats[k])
      send_cfg(beats[k]);

    // the ninth beat and the fall are sampled at one edge, so only the synchronizer holds the write off
    tst_bist_en = 1'b0;
    idle(4);
    for (int f = 0; f < 10; f++)
      read_shadow(0, 3, f);
    drain();
  endtask

  // runs

  task automatic run_workload();
    longint interval;
    longint largest;
    start_up();
    load(ACQ_WORKLOAD);
    load(ACQ_STEERED);
    read_shadow(2, 0, 3);
    read_shadow(9, 15, 8);
    drain();
    $display("acquisition of %0d frames", rec(ACQ_WORKLOAD, 3));
    acquire(ACQ_WORKLOAD, int'(rec(ACQ_WORKLOAD, 3)));
    end_acquisition();
    read_field(6, 12, 9, 14'd0);
    drain();
    largest = 0;
    for (int k = 1; k < psum_cycle.size(); k++) begin
      interval = psum_cycle[k] - psum_cycle[k - 1];
      if (interval > largest)
        largest = interval;
      if (interval != 16)
        fail($sformatf("partial sums %0d cycles apart", interval));
    end
    $display("%0d partial sums compared", psum_cycle.size());
    $display("FIGURE psum_interval_cycles %0d", largest);
    $display("acquisition of %0d frames on another beam set", rec(ACQ_STEERED, 3));
    acquire(ACQ_STEERED, int'(rec(ACQ_STEERED, 3)));
    end_acquisition();
    read_field(9, 1, 9, 14'd0);
    drain();
  endtask

  task automatic run_config();
    logic [13:0] beats [9];
    start_up();
    load(ACQ_MIXED);

    // every field, and a read straight after a write
    for (int f = 0; f < 16; f++)
      read_shadow(0, 7, f);
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 9; k++)
        beats[k] = 14'(c * 613 + k * 1877 + 5);
      write_word(c, 15 - c, beats);
      read_shadow(c, 15 - c, c % 9);
      read_shadow(c, 15 - c, 8);
    end
    for (int c = 0; c < 16; c++)
      for (int f = 0; f < 10; f++)
        read_shadow(c, 15 - c, f);
    drain();

    // a write cut short is dropped
    for (int k = 0; k < 9; k++)
      beats[k] = ~14'(k);
    send_cfg(header(PART_WRITE, 0, 7, 0));
    for (int k = 0; k < 5; k++)
      send_cfg(beats[k]);
    send(1'b0, 1'b1, beats[5], 1'b0, 4'd0, 1'b0);
    for (int k = 6; k < 9; k++)
      send_cfg(beats[k]);
    idle(2);
    for (int f = 0; f < 9; f++)
      read_shadow(0, 7, f);
    read_field(0, 0, 9, 14'd0);
    drain();

    // delays outside 8 to 504 set delay_range, and the delay keeps bits 8:0 only
    foreach (beats[k])
      beats[k] = 14'h2AAA;
    beats[8] = 14'd504;
    write_word(4, 4, beats);
    beats[8] = 14'd8;
    write_word(4, 5, beats);
    beats[8] = {5'h1F, 9'd300};
    write_word(4, 6, beats);
    read_shadow(4, 6, 8);
    read_field(0, 0, 9, 14'd0);
    beats[8] = 14'd7;
    write_word(4, 7, beats);
    read_field(0, 0, 9, 14'd2);
    read_shadow(4, 7, 8);
    clear_status();
    read_field(0, 0, 9, 14'd0);
    beats[8] = 14'd505;
    write_word(4, 8, beats);
    read_field(4, 8, 9, 14'd2);
    clear_status();
    beats[8] = 14'd511;
    write_word(4, 9, beats);
    read_field(4, 9, 9, 14'd2);
    read_shadow(4, 9, 8);
    idle(3);
    end_acquisition();
    read_field(4, 7, 9, 14'd2);
    clear_status();
    read_field(4, 7, 9, 14'd0);
    drain();
  endtask

  task automatic run_lost();
    start_up();
    load(ACQ_LOST);
    drain();
    $display("acquisition with lost samples");
    acquire(ACQ_LOST, int'(rec(ACQ_LOST, 3)));
    end_acquisition();
    read_field(11, 6, 9, 14'd1);
    drain();
    clear_status();
    read_field(2, 3, 9, 14'd0);
    drain();

    // an idle cycle outside an acquisition is no lost sample
    idle(40);
    read_field(2, 3, 9, 14'd0);
    drain();
  endtask

  task automatic run_saturate();
    start_up();
    load(ACQ_SATURATE);
    load(ACQ_MIXED);
    drain();
    $display("acquisition at full scale");
    acquire(ACQ_SATURATE, int'(rec(ACQ_SATURATE, 3)));
    end_acquisition();
    drain();
    $display("acquisition straight after a single configuration beat");
    acquire(ACQ_MIXED, int'(rec(ACQ_MIXED, 3)));
    end_acquisition();
    acquire(ACQ_SATURATE, 520);
    end_acquisition();
    read_field(5, 5, 9, 14'd0);
    drain();
  endtask

  task automatic run_bist();
    int fault;
    int stuck;
    logic [4:0] fail_bits;
    bit faulty;
    faulty = $value$plusargs("bist_fault=%d", fault);
    fail_bits = faulty ? 5'd1 << fault : 5'd0;
    if (!$value$plusargs("bist_stuck=%d", stuck))
      stuck = 1;
    if (faulty)
      $display("stuck-at-%0d fault planted in %s", stuck, fault == 4 ? "u_coef" : $sformatf("u_dly%0d", fault));
    start_up();
    if (tst_bist_done !== 1'b0 || tst_bist_fail !== 5'd0)
      fail("memory test outputs not clear after reset");
    load(ACQ_MIXED);
    drain();
    bist_mode_lanes();

    bist_rise();
    idle(8);
    bist_start();
    bist_wait(fail_bits);
    $display("memory test done %0d cycles after its start", bist_done_cycle - bist_start_edge);
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_start_edge);
    repeat (20) begin
      idle(1);
      if (tst_bist_done !== 1'b1 || tst_bist_fail !== fail_bits)
        fail("memory test results not held");
    end

    // a second start clears done and the fail bits
    bist_start();
    idle(2);
    if (tst_bist_done !== 1'b0)
      fail("tst_bist_done held across a new start");
    bist_wait(fail_bits);

    @(negedge clk);
    tst_bist_en = 1'b0;
    idle(4);
    if (tst_bist_done !== 1'b0)
      fail("tst_bist_done held after tst_bist_en fell");
    idle(8);

    // the coefficient memory holds the checkerboard
    if (!faulty) begin
      read_field(0, 0, 0, 14'h1555);
      read_field(0, 0, 8, 14'd341);
      read_field(7, 9, 5, 14'h2AAA);
      read_field(7, 9, 8, 14'd170);
    end
    read_field(0, 0, 9, 14'd0);
    drain();

    // a reset clears the sticky fail bits
    apply_reset(2);
    idle(8);
    if (tst_bist_done !== 1'b0 || tst_bist_fail !== 5'd0)
      fail("memory test outputs not cleared by reset");
  endtask

  task automatic run_reset();
    logic [13:0] beats [9];
    start_up();
    load(ACQ_MIXED);
    drain();

    // reset in the middle of a write
    $display("reset during a write");
    for (int k = 0; k < 9; k++)
      beats[k] = 14'(k * 999 + 1);
    send_cfg(header(PART_WRITE, 0, 3, 0));
    for (int k = 0; k < 4; k++)
      send_cfg(beats[k]);
    fork
      apply_reset(2);
      for (int k = 4; k < 9; k++)
        send_cfg(beats[k]);
    join
    idle(8);
    for (int f = 0; f < 9; f++)
      read_shadow(0, 3, f);
    drain();

    // reset during an acquisition with both status bits set
    $display("reset during an acquisition");
    load(ACQ_LOST);
    beats[8] = 14'd505;
    write_word(13, 0, beats);
    read_field(13, 0, 9, 14'd2);
    drain();
    fork
      acquire(ACQ_LOST, 121);
      begin
        repeat (120 * 16 + 2) @(negedge clk);
        expect_psums = 1'b0;
        quiet_from = cycle + 1;
        quiet_to = cycle + 1;
        psum_expect.delete();
        psum_at.delete();
        apply_reset(2);
      end
    join
    expect_psums = 1'b1;
    idle(8);
    read_field(13, 0, 9, 14'd0);
    drain();
    acquire(ACQ_MIXED, int'(rec(ACQ_MIXED, 3)));
    end_acquisition();
    drain();
  endtask

  // hand-over of the SRAMs at the rise of tst_bist_en
  logic [31:0] draw_state = 32'h6B43A9B5;

  function automatic int draw(int low, int high);
    draw_state = xorshift(draw_state);
    return low + int'(draw_state % 32'(high - low + 1));
  endfunction

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  task automatic random_word(output logic [13:0] beats [9]);
    for (int k = 0; k < 8; k++)
      beats[k] = 14'(draw(0, 16383));
    beats[8] = 14'(draw(8, 504));
  endtask

  task automatic settle_low();
    rise_edge = -1;
    @(negedge clk);
    tst_bist_en = 1'b0;
    idle(8);
  endtask

  // word X is read first, so that the coefficient SRAM still holds it on its output when the read of word Y comes;
  // that read is served when its header reaches P0 at most five edges after the rise is first sampled, or at least
  // one edge after the fall is
  task automatic handover_read(int lead, bit falling = 1'b0);
    logic [13:0] first [9];
    logic [13:0] second [9];
    int first_beam;
    int first_chan;
    int beam;
    int chan;
    int field;
    longint header_edge;
    bit served;

    first_beam = draw(0, 15);
    first_chan = draw(0, 15);
    do begin
      beam = draw(0, 15);
      chan = draw(0, 15);
    end while (beam == first_beam && chan == first_chan);
    field = draw(0, 8);
    random_word(first);
    random_word(second);
    if (second[field] == first[field])
      second[field] = field == 8 ? 14'(first[8] == 14'd504 ? 8 : first[8] + 1) : ~first[field];
    write_word(first_beam, first_chan, first);
    write_word(beam, chan, second);
    read_shadow(first_beam, first_chan, field);
    drain();
    if (falling) begin
      bist_rise();
      idle(8);
    end

    header_edge = sample_edge + 8;
    served = falling ? lead <= -1 : lead >= -5;
    if (falling)
      fall_edge = header_edge + lead;
    else
      rise_edge = header_edge + lead;
    while (sample_edge + 1 < header_edge)
      idle(1);
    if (served)
      read_shadow(beam, chan, field);
    else
      send_cfg(header(PART_READ, beam, chan, field));
    if (sample_edge != header_edge)
      fail("bench lost its place before the read");
    $display("read of {%0d, %0d} field %0d (%04h) after {%0d, %0d} (%04h), header at edge t and %s at t%s: %s", beam, chan,
             field, shadow_field(beam, chan, field), first_beam, first_chan, shadow_field(first_beam, first_chan, field),
             falling ? "fall" : "rise", signed_text(lead), served ? "served" : "ignored");
    idle(REPLY_LATENCY + 4);
    drain();
    fall_edge = -1;
    settle_low();
  endtask

  // tst_bist_en high for 40 edges, sampled low at edge F for gap edges and high again from R = F + gap; the read of
  // word Y, right after one of word X, is served when its header reaches P0 from F + 1 to R + 5, in the first five
  // cycles of the second high period, and ignored at F and from R + 6
  task automatic handover_rebound(int gap, int at);
    logic [13:0] first [9];
    logic [13:0] second [9];
    int first_beam;
    int first_chan;
    int beam;
    int chan;
    int field;
    longint header_edge;
    bit served;

    first_beam = draw(0, 15);
    first_chan = draw(0, 15);
    do begin
      beam = draw(0, 15);
      chan = draw(0, 15);
    end while (beam == first_beam && chan == first_chan);
    field = draw(0, 8);
    random_word(first);
    random_word(second);
    if (second[field] == first[field])
      second[field] = field == 8 ? 14'(first[8] == 14'd504 ? 8 : first[8] + 1) : ~first[field];
    write_word(first_beam, first_chan, first);
    write_word(beam, chan, second);
    read_shadow(first_beam, first_chan, field);
    drain();

    bist_rise();
    idle(40);
    fall_edge = sample_edge + 4;
    again_edge = fall_edge + gap;
    header_edge = again_edge + at;
    served = at >= 1 - gap && at <= 5;
    while (sample_edge + 1 < header_edge)
      idle(1);
    if (served)
      read_shadow(beam, chan, field);
    else
      send_cfg(header(PART_READ, beam, chan, field));
    if (sample_edge != header_edge)
      fail("bench lost its place before the read");
    $display("read of {%0d, %0d} field %0d (%04h) after {%0d, %0d} (%04h), low for %0d edges from F, high again from R, header at R%s: %s",
             beam, chan, field, shadow_field(beam, chan, field), first_beam, first_chan,
             shadow_field(first_beam, first_chan, field), gap, signed_text(at), served ? "served" : "ignored");
    idle(REPLY_LATENCY + 4);
    drain();
    fall_edge = -1;
    again_edge = -1;
    settle_low();
  endtask

  // a write whose header reaches P0 at edge R + at, with tst_bist_en sampled high from R for length edges, so that the
  // level falls inside the packet, after it or before its header. Configuration closes from R + 6 to the fall, and
  // the partition goes on counting the packet's beats while it is closed, so no data beat is taken as a header:
  // delay_range stays set (a word at {15, 15} whose delay is out of range), and a later write and the reads after it
  // are decoded from their headers. The write is dropped when a data beat meets a closed cycle (six high edges or
  // more, header at R - 3 or later) and completed otherwise. With shape 0 every data beat is shaped as a CLEAR, with
  // shape 1 every tap beat as a READ, whose reply the monitor would refuse, and the delay beat as a write header.
  task automatic handover_pulse(int shape, int at, int length);
    logic [13:0] shaped [9];
    logic [13:0] later [9];
    int beam;
    int chan;
    int later_beam;
    int later_chan;
    longint header_edge;
    bit dropped;

    beam = draw(0, 14);
    chan = draw(0, 15);
    do begin
      later_beam = draw(0, 14);
      later_chan = draw(0, 15);
    end while (later_beam == beam && later_chan == chan);
    if (!shadow_valid[beam * 16 + chan]) begin
      random_word(shaped);
      write_word(beam, chan, shaped);
    end
    for (int k = 0; k < 9; k++)
      if (shape == 0)
        shaped[k] = {2'd3, k == 8 ? {3'(draw(0, 7)), 9'(draw(8, 504))} : 12'(draw(0, 4095))};
      else
        shaped[k] = k == 8 ? {2'd1, 3'(draw(0, 7)), 9'(draw(8, 504))} : {2'd2, 12'(draw(0, 4095))};
    random_word(later);
    dropped = length >= 6 && at >= -3;

    header_edge = sample_edge + 8;
    rise_edge = header_edge - at;
    fall_edge = rise_edge + length;
    while (sample_edge + 1 < header_edge)
      idle(1);
    if (dropped) begin
      send_cfg(header(PART_WRITE, beam, chan, 0));
      foreach (shaped[k])
        send_cfg(shaped[k]);
    end else begin
      write_word(beam, chan, shaped);
    end
    if (sample_edge != header_edge + 9)
      fail("bench lost its place in the write");
    $display("write of {%0d, %0d}, data beats shaped as %s, header at R%s, high for %0d edges from R: %s", beam, chan,
             shape == 0 ? "CLEAR" : "READ with a write delay beat", signed_text(at), length,
             dropped ? "dropped" : "completed");
    idle(2);
    while (sample_edge < fall_edge)
      idle(1);
    fall_edge = -1;
    settle_low();
    write_word(later_beam, later_chan, later);
    read_field(0, 0, 9, 14'd2);
    read_shadow(beam, chan, draw(0, 8));
    read_shadow(later_beam, later_chan, draw(0, 8));
    drain();
  endtask

  task automatic run_bist_pulse();
    logic [13:0] bad [9];
    watchdog = cycle + 60000;
    start_up();
    random_word(bad);
    bad[8] = 14'(draw(505, 511));
    write_word(15, 15, bad);
    for (int shape = 0; shape <= 1; shape++)
      for (int at = -4; at <= 5; at++)
        for (int length = 1; length <= 20; length++)
          handover_pulse(shape, at, length);
    read_field(0, 0, 9, 14'd2);
    drain();
  endtask

  // the frame whose channel 15 is sampled into P0 at edge s, with the rise first sampled at s + lead; the partial
  // sum is presented, and exact, when s is at most one edge after the rise
  task automatic handover_frame(int r, int frame, int lead);
    longint first_edge;
    first_edge = sample_edge + 1;
    rise_edge = first_edge + 16 * frame + 15 + lead;
    $display("frame %0d, channel 15 at edge s and rise at s%s", frame, signed_text(lead));
    acquire(r, frame + 2, lead >= -1 ? frame + 1 : frame);
    if (acquire_edge != first_edge)
      fail("bench lost its place before the acquisition");
    idle(PSUM_LATENCY);
    drain();
    settle_low();
  endtask

  task automatic run_bist_read();
    start_up();
    for (int lead = -7; lead <= 2; lead++)
      handover_read(lead);
    for (int lead = -2; lead <= 1; lead++)
      handover_read(lead, 1'b1);

    // a start on the earliest edge that the rule allows still gives the full test
    load(ACQ_MIXED);
    drain();
    bist_rise();
    idle(5);
    bist_start();
    if (bist_start_edge != bist_rise_edge + 6)
      fail("bench lost its place before the start");
    bist_wait(5'd0);
    settle_low();
    read_field(0, 0, 0, 14'h1555);
    read_field(15, 15, 8, 14'd170);
    read_field(0, 0, 9, 14'd0);
    drain();
  endtask

  task automatic run_bist_rebound();
    start_up();
    for (int gap = 1; gap <= 4; gap++)
      for (int at = -gap; at <= 7; at++)
        handover_rebound(gap, at);
    read_field(0, 0, 9, 14'd0);
    drain();
  endtask

  // the run list is at the sign-off's limit of twelve, so the rebound run also carries the short high periods
  task automatic run_bist_rebound_pulse();
    run_bist_rebound();
    run_bist_pulse();
  endtask

  task automatic run_bist_psum();
    start_up();
    load(ACQ_MIXED);
    drain();
    for (int lead = -2; lead <= 6; lead++)
      handover_frame(ACQ_MIXED, 513 + 5 * (lead + 2), lead);
    read_field(0, 0, 9, 14'd0);
    drain();
  endtask

  // run selection
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s", test);
    case (test)
      "workload": run_workload();
      "config": run_config();
      "lost": run_lost();
      "saturate": run_saturate();
      "bist": run_bist();
      "bist_read": run_bist_read();
      "bist_rebound": run_bist_rebound_pulse();
      "bist_pulse": run_bist_pulse();
      "bist_psum": begin
        watchdog = 150000;
        run_bist_psum();
      end
      "reset": run_reset();
      default: fail($sformatf("no run called %s", test));
    endcase
    idle(10);
    finish_run();
  end

endmodule
