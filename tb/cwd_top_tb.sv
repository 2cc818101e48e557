`timescale 1ns/1ps

// values at the reference points of the strobe and partial-sum paths, written at every falling edge by the
// probes of tb/cwd_top_points.sv and read by the bench at the next rising edge
package cwd_top_tb_points;

  bit sequencer_bound = 1'b0;
  bit spine_bound = 1'b0;
  bit [7:0] pins_bound = '0;
  bit [7:0] accumulator_bound = '0;

  logic [5:0] sequencer_strobe;
  logic [7:0][5:0] pins_strobe;
  logic [7:0][28:0] pins_psum;
  logic [7:0][28:0] accumulator_psum;
  logic [7:0][28:0] spine_psum;

  // frame rule at the partitions' inputs
  int frame_strobes = 0;
  int frame_broken = 0;

  // beam sums at the spine adder's output register
  bit beam_bound = 1'b0;
  logic [31:0] beam_point;

  // the partition whose synchronizer of tst_bist_en takes the rise one edge before the rest of the chip, or one
  // edge after; the bench sets it and raises skew_hold at the falling edge before the one that first samples the rise
  bit [7:0] skew_bound = '0;
  int skew_part = -1;
  bit skew_early;
  event skew_hold;

  // u_partN in the RTL, u_u_partN in a flattened netlist
  function automatic int partition_of(string path);
    for (int k = path.len() - 5; k >= 0; k--)
      if (path.substr(k, k + 3) == "part" && path[k + 4] >= "0" && path[k + 4] <= "7")
        return path[k + 4] - "0";
    return -1;
  endfunction

endpackage

module cwd_top_tb;

  localparam int TOP_RECORD = 512;
  localparam int RECORDS = 16;
  localparam int OUTPUT_OFFSET = 32;
  localparam int PATTERNS = 8;

  localparam int ACQ_WORKLOAD = 0;
  localparam int ACQ_LATENCY = 1;
  localparam int ACQ_BACK_A = 2;
  localparam int ACQ_BACK_B = 3;
  localparam int ACQ_DROP_A = 4;
  localparam int ACQ_DROP_B = 5;
  localparam int ACQ_STALL = 6;
  localparam int ACQ_RESET = 7;
  localparam int ACQ_ROUND_TIE = 8;
  localparam int ACQ_ROUND_BELOW = 9;
  localparam int ACQ_CLIP_START = 10;
  localparam int ACQ_CLIP_Q_0 = 11;
  localparam int ACQ_CLIP_I_0 = 12;
  localparam int ACQ_CLIP_Q_1 = 13;
  localparam int ACQ_CLIP_I_1 = 14;

  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_WRITE_COEF = 4'd1;
  localparam logic [3:0] OP_READ_PART = 4'd2;
  localparam logic [3:0] OP_WRITE_REG = 4'd3;
  localparam logic [3:0] OP_READ_REG = 4'd4;
  localparam logic [3:0] OP_COMMIT = 4'd5;
  localparam logic [3:0] OP_CLEAR = 4'd6;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_NCO_INC = 8'h01;
  localparam logic [7:0] REG_WALL_A1 = 8'h02;
  localparam logic [7:0] REG_WALL_A2 = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_LOADED = 8'h05;
  localparam logic [7:0] REG_LOST = 8'h06;
  localparam logic [7:0] REG_REFUSED = 8'h07;
  localparam logic [7:0] REG_FAIL_LO = 8'h08;
  localparam logic [7:0] REG_FAIL_HI = 8'h09;
  localparam logic [7:0] REG_REVISION = 8'h0A;

  localparam logic [31:0] REVISION = 32'h0000_0205;

  localparam int ST_FRAME_ERROR = 1;
  localparam int ST_START_REFUSED = 2;
  localparam int ST_PACKET_CUT = 3;
  localparam int ST_BAD_OPCODE = 4;
  localparam int ST_BIST_ACCESS = 5;
  localparam int ST_OUT_CLIP = 6;
  localparam int ST_BIST_DONE = 8;
  localparam int ST_BIST_PASS = 9;

  // fixed latencies, as cycle k after the edge that samples a beat at the sb_* pins
  localparam int READ_ADMIT = 5;
  localparam int READ_LATENCY = 26;
  localparam int OUTPUT_LATENCY = 161;
  localparam int SEQUENCER_CYCLE = 2;
  localparam int STROBE_CYCLE = 4;
  localparam int ACCUMULATOR_CYCLE = 32;
  localparam int PSUM_CYCLE = 33;
  localparam int SPINE_CYCLE = 34;
  localparam int BIST_CYCLES = 5194;

  // A READ_REG of STATUS sampled this many edges after the sb_frame beat of frame 512m + 511 is the first to see a
  // clip of output m on I, and on Q. The wall filter loads its I and Q output registers one edge earlier.
  localparam int CLIP_I_EDGE = 68;
  localparam int CLIP_Q_EDGE = 70;

  // sequencer output register to the partition pins, and accumulator to the spine adder's input register
  localparam int STROBE_LATENCY = STROBE_CYCLE - SEQUENCER_CYCLE;
  localparam int PSUM_LATENCY = SPINE_CYCLE - ACCUMULATOR_CYCLE;
  localparam int PATH_LIMIT = 3;

  // a fall this long after the rise lands near address 128 of the checkerboard's down(r0, w1) element
  localparam int BIST_ABORT_CYCLES = 4160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [111:0] sb_data = '0;
  logic [3:0] sb_chan = '0;
  logic sb_frame = 1'b0;
  logic sb_valid = 1'b0;
  logic sb_cfg = 1'b0;
  logic [23:0] dop_i;
  logic [23:0] dop_q;
  logic dop_reply;
  logic dop_valid;
  logic dop_ready = 1'b1;
  logic tst_mode = 1'b0;
  logic tst_scan_en = 1'b0;
  logic [35:0] tst_scan_in = '0;
  logic [35:0] tst_scan_out;
  logic tst_bist_en = 1'b0;
  logic tst_bist_done;
  logic tst_bist_pass;

  cwd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sb_data(sb_data),
    .sb_chan(sb_chan),
    .sb_frame(sb_frame),
    .sb_valid(sb_valid),
    .sb_cfg(sb_cfg),
    .dop_i(dop_i),
    .dop_q(dop_q),
    .dop_reply(dop_reply),
    .dop_valid(dop_valid),
    .dop_ready(dop_ready),
    .tst_mode(tst_mode),
    .tst_scan_en(tst_scan_en),
    .tst_scan_in(tst_scan_in),
    .tst_scan_out(tst_scan_out),
    .tst_bist_en(tst_bist_en),
    .tst_bist_done(tst_bist_done),
    .tst_bist_pass(tst_bist_pass)
  );

  // case data
  logic [63:0] acq [0:RECORDS*TOP_RECORD-1];
  logic [111:0] coef [0:PATTERNS*144-1];
  logic [13:0] tone [0:1023];

  // written by model/gen_cases.py --clip for TAPS = 8: the records of clip_start, clip_q_0, clip_i_0, clip_q_1 and
  // clip_i_1 as words 0 to 11, the output count, settle and 3 outputs, each output with the model's clip of I in bit
  // 48 and of Q in bit 49
  localparam int CLIP_CASES_COUNT = 5;
  localparam int CLIP_FIELDS = 17;
  localparam logic [63:0] CLIP_CASES [CLIP_CASES_COUNT][CLIP_FIELDS] = '{
    '{64'h0000000000000000, 64'h0000000000000003, 64'h0000000000000800, 64'h0000000000000000,
      64'h0000000000004000, 64'h000000000000c333, 64'h0000000000001200, 64'h0000000000000000,
      64'h0000000000000003, 64'h000000000000000a, 64'h0000000000000001, 64'h0000000000000000,
      64'h0000000000000001, 64'h0000000000000008, 64'h0001800000000000, 64'h0000000000000000,
      64'h0000000000000000},
    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000000b, 64'h00000000000a2b20,
      64'h000000000000139e, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
      64'h0000000000000003, 64'h000000000000000a, 64'h0000000000000577, 64'h0000000000000000,
      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000e9217f6bb74,
      64'h00027fffff800000},
    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000000b, 64'h00000000000a2b2f,
      64'h000000000000139e, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
      64'h0000000000000003, 64'h000000000000000a, 64'h000000000000019b, 64'h0000000000000000,
      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000e9236f6bb61,
      64'h00017fffff800000},
    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000001b, 64'h00000000000a0678,
      64'h000000000000f282, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
      64'h0000000000000003, 64'h0000000000000015, 64'h00000000000005b3, 64'h0000000000000000,
      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000f61caf663a5,
      64'h00027fffff800000},
    '{64'h000000000000000b, 64'h0000000000000003, 64'h000000000000001b, 64'h00000000000a0673,
      64'h000000000000f281, 64'h0000000000000000, 64'h0000000000000600, 64'h0000000000000000,
      64'h0000000000000003, 64'h0000000000000015, 64'h0000000000000558, 64'h0000000000000000,
      64'h0000000000000003, 64'h0000000000000000, 64'h0000000000000000, 64'h00000f61baf663ad,
      64'h00017fffff800000}
  };

  initial begin
    $readmemh("tests/cases/top_acq.memh", acq);
    $readmemh("tests/cases/coef_beats.memh", coef);
    $readmemh("tests/cases/tone.memh", tone);
    for (int c = 0; c < CLIP_CASES_COUNT; c++) begin
      for (int k = 0; k < TOP_RECORD; k++)
        acq[(ACQ_CLIP_START + c) * TOP_RECORD + k] = '0;
      for (int k = 0; k < 12; k++)
        acq[(ACQ_CLIP_START + c) * TOP_RECORD + k] = CLIP_CASES[c][k];
      acq[(ACQ_CLIP_START + c) * TOP_RECORD + 24] = CLIP_CASES[c][12];
      acq[(ACQ_CLIP_START + c) * TOP_RECORD + 25] = CLIP_CASES[c][13];
      for (int k = 14; k < CLIP_FIELDS; k++)
        acq[(ACQ_CLIP_START + c) * TOP_RECORD + OUTPUT_OFFSET + k - 14] = CLIP_CASES[c][k];
    end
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
  longint watchdog = 400000;

  int outputs_checked = 0;
  int replies_checked = 0;
  int status_checked = 0;

  bit finishing = 1'b0;

  task automatic finish_run();
    if (!finishing) begin
      finishing = 1'b1;
      report_paths();
    end
    $display("%0d outputs, %0d replies and %0d status beats checked", outputs_checked, replies_checked, status_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic fail(string message);
    note_error(message);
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

  // expected beats, matched in order within each kind
  typedef struct packed {
    logic [23:0] i;
    logic [23:0] q;
    logic [23:0] i_mask;
    logic exact;
    logic [63:0] at;
    logic [31:0] tag;
  } expect_t;

  expect_t doppler_expect[$];
  expect_t reply_expect[$];
  expect_t status_expect[$];
  logic [48:0] taken_log[$];
  longint taken_cycle[$];
  longint doppler_cycle[$];

  bit monitor_on = 1'b0;
  bit xcheck_on = 1'b0;
  bit held = 1'b0;
  logic [48:0] held_beat;

  function automatic expect_t make_expect(logic [23:0] i, logic [23:0] q, bit exact, longint at, int tag);
    expect_t e;
    e.i = i;
    e.q = q;
    e.i_mask = 24'hFFFFFF;
    e.exact = exact;
    e.at = at;
    e.tag = tag;
    return e;
  endfunction

  task automatic compare(string kind, expect_t e, longint now);
    if (((dop_i ^ e.i) & e.i_mask) != 0 || dop_q != e.q)
      fail($sformatf("%s %0d: got i %06h q %06h, expected i %06h q %06h", kind, e.tag, dop_i, dop_q, e.i, e.q));
    if (e.exact && now != e.at)
      fail($sformatf("%s %0d: presented in cycle %0d, expected %0d", kind, e.tag, now, e.at));
  endtask

  task automatic take_beat(longint now);
    expect_t e;
    taken_log.push_back({dop_reply, dop_i, dop_q});
    taken_cycle.push_back(now);
    if (!dop_reply) begin
      doppler_cycle.push_back(now);
      if (doppler_expect.size() == 0)
        fail($sformatf("unexpected Doppler beat i %06h q %06h", dop_i, dop_q));
      else begin
        e = doppler_expect.pop_front();
        compare("output", e, now);
        outputs_checked++;
      end
    end else if (dop_q[23:20] == 4'hF) begin
      if (status_expect.size() == 0)
        fail($sformatf("unexpected status beat lost %0d refused %0d", dop_i[15:0], dop_q[15:0]));
      else begin
        e = status_expect.pop_front();
        compare("status beat", e, now);
        status_checked++;
      end
    end else begin
      if (reply_expect.size() == 0)
        fail($sformatf("unexpected reply i %06h q %06h", dop_i, dop_q));
      else begin
        e = reply_expect.pop_front();
        compare("reply", e, now);
        replies_checked++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (xcheck_on) begin
      if ($isunknown({dop_valid, dop_reply, dop_i, dop_q, tst_bist_done, tst_bist_pass, tst_scan_out}))
        fail($sformatf("unknown value on an output: dop_valid %b dop_reply %b dop_i %h dop_q %h tst_bist_done %b tst_bist_pass %b",
                       dop_valid, dop_reply, dop_i, dop_q, tst_bist_done, tst_bist_pass));
      if (!tst_mode && tst_scan_out != '0)
        fail("tst_scan_out not constant outside scan mode");
    end
    if (monitor_on) begin
      if (!dop_valid && (dop_i != '0 || dop_q != '0 || dop_reply))
        fail("dop_i, dop_q or dop_reply not zero while dop_valid is low");
      if (in_reset(cycle))
        held = 1'b0;
      if (held && {dop_reply, dop_i, dop_q} != held_beat)
        fail("beat changed or withdrawn before it was taken");
      if (held && !dop_valid)
        fail("dop_valid fell before the beat was taken");
      held = dop_valid && !dop_ready;
      held_beat = {dop_reply, dop_i, dop_q};
      if (dop_valid && dop_ready)
        take_beat(cycle);
    end else
      held = 1'b0;
  end

  // strobe and partial-sum paths
  import cwd_top_tb_points::*;

  localparam int HISTORY = 64;
  localparam int WATCH_CYCLES = 40;

  // the previous acquisition's last partial sum can leave a partition up to 15 cycles after a start beat, so
  // frame 0's is the first from this cycle on
  localparam int FRAME_ZERO_FROM = 21;

  logic [5:0] sequencer_history [HISTORY];
  logic [7:0][28:0] accumulator_history [HISTORY];
  logic [7:0][28:0] pins_psum_history [HISTORY];

  int frames_checked = 0;
  int psums_checked = 0;
  int starts_watched = 0;
  int starts_timed = 0;
  int strobe_min = 1000;
  int strobe_max = -1;
  int strobe_skew = 0;
  int psum_min = 1000;
  int psum_max = -1;
  int psum_skew = 0;

  logic [3:0] ctrl_beam = 4'd0;
  bit watching = 1'b0;
  longint watch_edge;
  logic [3:0] watch_beam;
  int sequencer_at;
  int pins_at [8];
  int accumulator_at [8];
  int psum_at [8];
  int spine_at [8];

  function automatic int spread(int at [8]);
    int low;
    int high;
    low = at[0];
    high = at[0];
    for (int p = 1; p < 8; p++) begin
      low = at[p] < low ? at[p] : low;
      high = at[p] > high ? at[p] : high;
    end
    return high - low;
  endfunction

  // the start beat of an acquisition that the bench expects to be taken
  task automatic watch_start(longint edge_of);
    if (pins_bound == 0)
      return;
    if (watching)
      fail($sformatf("start beat at edge %0d while the one at edge %0d is still timed", edge_of, watch_edge));
    watching = 1'b1;
    watch_edge = edge_of;
    watch_beam = ctrl_beam;
    sequencer_at = -1;
    for (int p = 0; p < 8; p++) begin
      pins_at[p] = -1;
      accumulator_at[p] = -1;
      psum_at[p] = -1;
      spine_at[p] = -1;
    end
    starts_watched++;
  endtask

  function automatic string cycles_of(int at [8]);
    string text;
    text = $sformatf("%0d", at[0]);
    for (int p = 1; p < 8; p++)
      text = $sformatf("%s %0d", text, at[p]);
    return text;
  endfunction

  function automatic bit all_at(int at [8], int expected);
    for (int p = 0; p < 8; p++)
      if (at[p] != expected)
        return 1'b0;
    return 1'b1;
  endfunction

  // cycles of u_part0 to u_part7, counted from the start beat; -1 where the event did not come within the watch
  task automatic close_watch();
    int latency;
    watching = 1'b0;
    if (sequencer_bound && sequencer_at != SEQUENCER_CYCLE)
      fail($sformatf("seq_start on the sequencer's output register in cycle %0d after the start beat at edge %0d, specified %0d",
                     sequencer_at, watch_edge, SEQUENCER_CYCLE));
    if (!all_at(pins_at, STROBE_CYCLE))
      fail($sformatf("seq_start at the partition pins in cycles %s after the start beat at edge %0d, specified %0d",
                     cycles_of(pins_at), watch_edge, STROBE_CYCLE));
    if (accumulator_bound == 8'hFF && !all_at(accumulator_at, ACCUMULATOR_CYCLE))
      fail($sformatf("frame 0 in the accumulators in cycles %s, specified %0d", cycles_of(accumulator_at), ACCUMULATOR_CYCLE));
    if (!all_at(psum_at, PSUM_CYCLE))
      fail($sformatf("frame 0 on psum_data in cycles %s, specified %0d", cycles_of(psum_at), PSUM_CYCLE));
    if (spine_bound && !all_at(spine_at, SPINE_CYCLE))
      fail($sformatf("frame 0 in the spine adder's input register in cycles %s, specified %0d", cycles_of(spine_at), SPINE_CYCLE));
    for (int p = 0; p < 8; p++)
      if (pins_at[p] < 0 || psum_at[p] < 0 || sequencer_bound && sequencer_at < 0 || spine_bound && spine_at[p] < 0
          || accumulator_bound[p] && accumulator_at[p] < 0)
        return;
    for (int p = 0; p < 8; p++) begin
      latency = pins_at[p] - (sequencer_bound ? sequencer_at : SEQUENCER_CYCLE);
      strobe_min = latency < strobe_min ? latency : strobe_min;
      strobe_max = latency > strobe_max ? latency : strobe_max;
      latency = (spine_bound ? spine_at[p] : psum_at[p] + SPINE_CYCLE - PSUM_CYCLE)
                - (accumulator_bound[p] ? accumulator_at[p] : ACCUMULATOR_CYCLE);
      psum_min = latency < psum_min ? latency : psum_min;
      psum_max = latency > psum_max ? latency : psum_max;
    end
    strobe_skew = spread(pins_at) > strobe_skew ? spread(pins_at) : strobe_skew;
    psum_skew = spread(psum_at) > psum_skew ? spread(psum_at) : psum_skew;
    if (spine_bound)
      psum_skew = spread(spine_at) > psum_skew ? spread(spine_at) : psum_skew;
    starts_timed++;
  endtask

  task automatic follow_start();
    int k;
    k = int'(cycle - watch_edge + 1);
    if (sequencer_strobe[5:4] == 2'b11 && sequencer_at < 0)
      sequencer_at = k;
    for (int p = 0; p < 8; p++) begin
      if (pins_strobe[p][5:4] == 2'b11 && pins_at[p] < 0) begin
        pins_at[p] = k;
        if (pins_strobe[p][3:0] != watch_beam)
          fail($sformatf("seq_beam %0d at the pins of u_part%0d on the start, CTRL.beam %0d", pins_strobe[p][3:0], p, watch_beam));
      end
      if (k >= FRAME_ZERO_FROM) begin
        if (accumulator_psum[p][28] && accumulator_at[p] < 0)
          accumulator_at[p] = k;
        if (pins_psum[p][28] && psum_at[p] < 0)
          psum_at[p] = k;
        if (spine_psum[p][28] && spine_at[p] < 0)
          spine_at[p] = k;
      end
    end
    if (k >= WATCH_CYCLES)
      close_watch();
  endtask

  // every cycle: the eight partitions alike, and each point the one before it, delayed by its stages; only the
  // first cycle out of step on each path is reported, so that the run still reaches its figures
  int strobe_mismatches = 0;
  int psum_mismatches = 0;

  task automatic out_of_step(inout int count, input string message);
    if (count == 0)
      fail(message);
    count++;
  endtask

  // partitions whose psum_valid must agree in every cycle; one that takes the rise of tst_bist_en an edge apart from
  // the rest may present a frame that they cut, or cut one that they present
  logic [7:0] psum_alike = 8'hFF;

  function automatic int alike_reference();
    for (int p = 0; p < 8; p++)
      if (psum_alike[p])
        return p;
    return 0;
  endfunction

  task automatic report_steps(logic [5:0] sequencer_then, logic [7:0][28:0] accumulator_then, logic [7:0][28:0] pins_then);
    int reference;
    reference = alike_reference();
    for (int p = 0; p < 8; p++) begin
      if (pins_strobe[p] != pins_strobe[0])
        out_of_step(strobe_mismatches, $sformatf("seq_frame, seq_start and seq_beam at u_part%0d are %b, at u_part0 %b",
                                                 p, pins_strobe[p], pins_strobe[0]));
      if (sequencer_bound && pins_strobe[p] != sequencer_then)
        out_of_step(strobe_mismatches, $sformatf("seq_* at u_part%0d are %b, the sequencer's output register %0d cycles before %b",
                                                 p, pins_strobe[p], STROBE_LATENCY, sequencer_then));
      if (psum_alike[p] && pins_psum[p][28] != pins_psum[reference][28])
        out_of_step(psum_mismatches, $sformatf("psum_valid at u_part%0d is %b, at u_part%0d %b", p, pins_psum[p][28],
                                               reference, pins_psum[reference][28]));
      if (accumulator_bound == 8'hFF && pins_psum[p] != accumulator_then[p])
        out_of_step(psum_mismatches, $sformatf("psum_valid and psum_data at u_part%0d are %h, the accumulator %0d cycles before %h",
                                               p, pins_psum[p], PSUM_CYCLE - ACCUMULATOR_CYCLE, accumulator_then[p]));
      if (spine_bound && spine_psum[p] != pins_then[p])
        out_of_step(psum_mismatches, $sformatf("u_part%0d's partial sum in the spine adder's input register is %h, at the pins %0d cycles before %h",
                                               p, spine_psum[p], SPINE_CYCLE - PSUM_CYCLE, pins_then[p]));
    end
  endtask

  // whole words are compared first, since this runs in every cycle
  task automatic check_paths();
    logic [5:0] sequencer_then;
    logic [7:0][28:0] accumulator_then;
    logic [7:0][28:0] pins_then;
    logic [7:0] valid;
    sequencer_then = sequencer_history[(cycle - STROBE_LATENCY) % HISTORY];
    accumulator_then = accumulator_history[(cycle - PSUM_CYCLE + ACCUMULATOR_CYCLE) % HISTORY];
    pins_then = pins_psum_history[(cycle - SPINE_CYCLE + PSUM_CYCLE) % HISTORY];
    for (int p = 0; p < 8; p++)
      valid[p] = pins_psum[p][28];
    if (pins_strobe != {8{pins_strobe[0]}} || ((valid ^ {8{valid[alike_reference()]}}) & psum_alike) != 0
        || sequencer_bound && pins_strobe != {8{sequencer_then}}
        || accumulator_bound == 8'hFF && pins_psum != accumulator_then
        || spine_bound && spine_psum != pins_then)
      report_steps(sequencer_then, accumulator_then, pins_then);
    frames_checked += pins_strobe[0][5];
    psums_checked += valid[alike_reference()];
  endtask

  always @(posedge clk) begin
    sequencer_history[cycle % HISTORY] = sequencer_strobe;
    accumulator_history[cycle % HISTORY] = accumulator_psum;
    pins_psum_history[cycle % HISTORY] = pins_psum;
    if (!monitor_on || in_reset(cycle))
      watching = 1'b0;
    else if (pins_bound != 0) begin
      check_paths();
      if (watching)
        follow_start();
    end
  end

  // The sign-off runs may not look inside the design, so the probes of tb/cwd_top_points.sv are compiled in
  // only by the runs that measure the paths, which name the points they need with +paths=rtl or +paths=netlist.
  // Every run says which points it measured.
  task automatic report_paths();
    string wanted;
    if (!$value$plusargs("paths=%s", wanted))
      wanted = "";
    if (pins_bound == 0 && accumulator_bound == 0 && !sequencer_bound && !spine_bound) begin
      $display("strobe and partial-sum paths not measured: no probe bound, since tb/cwd_top_points.sv is not compiled in or the design has no cwd_partition instance");
      if (wanted != "")
        note_error($sformatf("+paths=%s, and no probe bound", wanted));
      return;
    end
    if (pins_bound != 8'hFF || accumulator_bound != 8'hFF || sequencer_bound != spine_bound)
      note_error($sformatf("probes bound at %b partition pins, %b accumulators, %0d sequencer and %0d spine adder",
                           pins_bound, accumulator_bound, sequencer_bound, spine_bound));
    if (sequencer_bound)
      $display("paths measured at the sequencer's output register, the pins and accumulators of all eight partitions and the spine adder's input register");
    else
      $display("paths measured at the pins and accumulators of all eight partitions; the netlist has no sequencer or spine adder instance, so cycles %0d and %0d after the start beat stand for their registers",
               SEQUENCER_CYCLE, SPINE_CYCLE);
    if (wanted == "rtl" && !sequencer_bound)
      note_error("+paths=rtl, and the sequencer has no probe");
    else if (wanted == "netlist" && sequencer_bound)
      note_error("+paths=netlist, and the sequencer has a probe");
    else if (wanted != "" && wanted != "rtl" && wanted != "netlist")
      note_error($sformatf("+paths=%s names neither rtl nor netlist", wanted));
    $display("%0d frames and %0d partial sums compared at every point, %0d of %0d acquisition starts timed",
             frames_checked, psums_checked, starts_timed, starts_watched);
    if (strobe_mismatches != 0 || psum_mismatches != 0)
      $display("%0d comparisons of the strobe and %0d of the partial sums out of step", strobe_mismatches, psum_mismatches);
    $display("frame rule: %0d frame strobes during acquisitions at the partitions, %0d off channel 15",
             frame_strobes, frame_broken);
    if (frame_broken != 0 || (starts_timed != 0 && frame_strobes == 0))
      note_error("frame strobes during an acquisition off channel 15, or none seen");
    if (starts_timed == 0) begin
      if (starts_watched != 0 || wanted != "")
        note_error("no acquisition start timed");
      else
        $display("no acquisition start in this run, so no path figures");
      return;
    end
    $display("FIGURE strobe_latency_cycles %0d", strobe_max);
    $display("FIGURE strobe_skew_cycles %0d", strobe_skew);
    $display("FIGURE psum_latency_cycles %0d", psum_max);
    $display("FIGURE psum_skew_cycles %0d", psum_skew);
    if (strobe_min != STROBE_LATENCY || strobe_max != STROBE_LATENCY || STROBE_LATENCY > PATH_LIMIT)
      note_error($sformatf("strobe latency %0d to %0d cycles, specified %0d, at most %0d", strobe_min, strobe_max, STROBE_LATENCY, PATH_LIMIT));
    if (psum_min != PSUM_LATENCY || psum_max != PSUM_LATENCY || PSUM_LATENCY > PATH_LIMIT)
      note_error($sformatf("partial-sum latency %0d to %0d cycles, specified %0d, at most %0d", psum_min, psum_max, PSUM_LATENCY, PATH_LIMIT));
    if (strobe_skew != 0 || psum_skew != 0)
      note_error($sformatf("the eight partitions %0d cycles apart on the strobe and %0d on the partial sums", strobe_skew, psum_skew));
  endtask

  // sample bus; tst_bist_en rises with the beat that rise_edge samples, falls with that of fall_edge and rises again
  // with that of again_edge
  longint sample_edge;
  longint rise_edge = -1;
  longint fall_edge = -1;
  longint again_edge = -1;
  bit cfg_toggle = 1'b0;

  task automatic send(logic cfg, logic valid, logic frame, logic [3:0] chan, logic [111:0] data);
    @(negedge clk);
    sb_cfg = cfg;
    sb_valid = valid;
    sb_frame = frame;
    sb_chan = chan;
    sb_data = data;
    sample_edge = cycle + 1;
    if (sample_edge == rise_edge) begin
      tst_bist_en = 1'b1;
      if (skew_part >= 0)
        -> skew_hold;
    end
    if (sample_edge == fall_edge)
      tst_bist_en = 1'b0;
    if (sample_edge == again_edge)
      tst_bist_en = 1'b1;
  endtask

  task automatic idle(int count);
    repeat (count) send(1'b0, 1'b0, 1'b0, 4'd0, '0);
  endtask

  // sb_valid, sb_frame and sb_chan must not matter on a configuration beat
  task automatic send_cfg(logic [111:0] data);
    cfg_toggle = !cfg_toggle;
    send(1'b1, cfg_toggle, cfg_toggle, cfg_toggle ? 4'd0 : 4'd9, data);
  endtask

  function automatic logic [111:0] header(logic [3:0] op, logic [2:0] part, logic [3:0] beam, logic [3:0] chan,
                                          logic [3:0] field, logic [7:0] address, logic [31:0] data);
    logic [111:0] h;
    h = '0;
    h[3:0] = op;
    h[6:4] = part;
    h[10:7] = beam;
    h[14:11] = chan;
    h[18:15] = field;
    h[26:19] = address;
    h[58:27] = data;
    return h;
  endfunction

  // word shadow of every partition, to predict READ_PART
  logic [127:0] shadow [0:2047];
  bit shadow_valid [0:2047];

  initial
    for (int k = 0; k < 2048; k++)
      shadow_valid[k] = 1'b0;

  function automatic logic [23:0] shadow_field(int part, int beam, int chan, int field);
    logic [127:0] w;
    w = shadow[part * 256 + beam * 16 + chan];
    if (field < 8)
      return 24'(w[14 * field +: 14]);
    if (field == 8)
      return 24'(w[120:112]);
    return 24'd0;
  endfunction

  // packets
  task automatic write_coef_beats(int beam, int chan, logic [111:0] beats [9]);
    logic [127:0] w;
    send_cfg(header(OP_WRITE_COEF, 3'd0, 4'(beam), 4'(chan), 4'd0, 8'd0, 32'd0));
    for (int k = 0; k < 9; k++)
      send_cfg(beats[k]);
    for (int n = 0; n < 8; n++) begin
      w = '0;
      for (int k = 0; k < 8; k++)
        w[14 * k +: 14] = beats[k][14 * n +: 14];
      w[120:112] = beats[8][14 * n +: 9];
      shadow[n * 256 + beam * 16 + chan] = w;
      shadow_valid[n * 256 + beam * 16 + chan] = 1'b1;
    end
  endtask

  task automatic write_coef(int beam, int chan, int pattern);
    logic [111:0] beats [9];
    for (int k = 0; k < 9; k++)
      beats[k] = coef[pattern * 144 + chan * 9 + k];
    write_coef_beats(beam, chan, beats);
  endtask

  task automatic commit(int beam);
    send_cfg(header(OP_COMMIT, 3'd0, 4'(beam), 4'd0, 4'd0, 8'd0, 32'd0));
  endtask

  task automatic load_pattern(int beam, int pattern);
    for (int c = 0; c < 16; c++)
      write_coef(beam, c, pattern);
    commit(beam);
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] data);
    send_cfg(header(OP_WRITE_REG, 3'd0, 4'd0, 4'd0, 4'd0, address, data));
    if (address == REG_CTRL)
      ctrl_beam = data[3:0];
  endtask

  // clips of delivered outputs, each as the edge from which a READ_REG of STATUS sees it; a CLEAR sampled at an
  // edge removes those seen by then, and a reset removes all
  longint clip_due [$];

  function automatic bit clip_seen(longint edge_of);
    foreach (clip_due[k])
      if (clip_due[k] <= edge_of)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic clear();
    send_cfg(header(OP_CLEAR, 3'd0, 4'd0, 4'd0, 4'd0, 8'd0, 32'd0));
    for (int k = clip_due.size() - 1; k >= 0; k--)
      if (clip_due[k] <= sample_edge)
        clip_due.delete(k);
  endtask

  task automatic nop();
    send_cfg(header(OP_NOP, 3'd0, 4'd0, 4'd0, 4'd0, 8'd0, 32'd0));
  endtask

  function automatic expect_t reg_expect(logic [7:0] address, logic [31:0] data, bit exact, longint at);
    return make_expect(data[23:0], {4'd2, address, data[31:24], 4'd0}, exact, at, int'(address));
  endfunction

  // An admitted read holds its entry from admission until its reply is presented, so no more than
  // eight reads can be admitted in any READ_HOLD cycles. Exact reads are spaced two cycles wider.
  localparam int READ_HOLD = READ_LATENCY - READ_ADMIT + 1;

  longint read_edges [$];

  task automatic make_room();
    while (1) begin
      while (read_edges.size() != 0 && read_edges[0] <= cycle + 1 - READ_HOLD - 2)
        void'(read_edges.pop_front());
      if (read_edges.size() < 8)
        break;
      idle(1);
    end
  endtask

  // with exact set, the buffer must be empty and dop_ready high, so the reply is due READ_LATENCY cycles later
  task automatic read_reg(logic [7:0] address, logic [31:0] data, bit exact = 1'b1, logic [23:0] i_mask = 24'hFFFFFF);
    expect_t e;
    if (exact)
      make_room();
    send_cfg(header(OP_READ_REG, 3'd0, 4'd0, 4'd0, 4'd0, address, 32'd0));
    read_edges.push_back(sample_edge);
    e = reg_expect(address, data, exact, cycle_after(sample_edge, READ_LATENCY));
    e.i_mask = i_mask;
    reply_expect.push_back(e);
  endtask

  function automatic expect_t part_expect(int part, int beam, int chan, int field, logic [23:0] value, bit exact, longint at);
    return make_expect(value, {4'd1, 3'(part), 4'(beam), 4'(chan), 4'(field), 5'd0}, exact, at,
                       part * 4096 + beam * 256 + chan * 16 + field);
  endfunction

  task automatic read_part(int part, int beam, int chan, int field, logic [23:0] value, bit exact = 1'b1);
    if (exact)
      make_room();
    send_cfg(header(OP_READ_PART, 3'(part), 4'(beam), 4'(chan), 4'(field), 8'd0, 32'd0));
    read_edges.push_back(sample_edge);
    reply_expect.push_back(part_expect(part, beam, chan, field, value, exact, cycle_after(sample_edge, READ_LATENCY)));
  endtask

  task automatic read_part_shadow(int part, int beam, int chan, int field, bit exact = 1'b1);
    if (!shadow_valid[part * 256 + beam * 16 + chan])
      fail("bench reads a word it never wrote");
    read_part(part, beam, chan, field, shadow_field(part, beam, chan, field), exact);
  endtask

  task automatic refused_read_reg(logic [7:0] address);
    send_cfg(header(OP_READ_REG, 3'd0, 4'd0, 4'd0, 4'd0, address, 32'd0));
  endtask

  task automatic expect_status_beat(int lost, int refused);
    status_expect.push_back(make_expect(24'(lost), {4'hF, 4'd0, 16'(refused)}, 1'b0, 0, 0));
  endtask

  // wait, with the bus idle, until every expected beat has been taken
  task automatic drain(int limit = 400);
    int waited;
    waited = 0;
    while ((doppler_expect.size() != 0 || reply_expect.size() != 0 || status_expect.size() != 0) && waited < limit) begin
      idle(1);
      waited++;
    end
    if (doppler_expect.size() != 0 || reply_expect.size() != 0 || status_expect.size() != 0)
      fail($sformatf("beats missing after %0d cycles: %0d outputs, %0d replies, %0d status beats",
                     limit, doppler_expect.size(), reply_expect.size(), status_expect.size()));
    doppler_expect.delete();
    reply_expect.delete();
    status_expect.delete();
    idle(4);
  endtask

  // acquisitions
  function automatic logic [63:0] rec(int r, int field);
    return acq[r * TOP_RECORD + field];
  endfunction

  function automatic logic [31:0] rec32(int r, int field);
    return 32'(acq[r * TOP_RECORD + field]);
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  function automatic logic [111:0] sample_beat(int r, int frame, int chan, logic [31:0] state);
    logic [111:0] beat;
    int phase;
    int value;
    logic [63:0] fixed;
    fixed = rec(r, 11);
    for (int n = 0; n < 8; n++) begin
      phase = (frame * int'(rec(r, 7)) + (16 * n + chan) * int'(rec(r, 8))) & 1023;
      value = (int'($signed(tone[phase])) * int'(rec(r, 9))) >>> 4;
      value = value + int'((state >> (4 * n)) & 32'hF) - 8;
      if (fixed[16])
        value = int'($signed(fixed[13:0]));
      beat[14 * n +: 14] = value[13:0];
    end
    return beat;
  endfunction

  function automatic bit dropped(int r, int t);
    logic [63:0] d;
    for (int k = 0; k < int'(rec(r, 12)); k++) begin
      d = rec(r, 13 + k);
      if (t >= int'(d[47:16]) && t < int'(d[47:16]) + int'(d[15:0]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic setup(int r);
    load_pattern(int'(rec(r, 0)), int'(rec(r, 1)));
    write_reg(REG_CTRL, rec32(r, 2));
    write_reg(REG_NCO_INC, rec32(r, 3));
    write_reg(REG_WALL_A1, rec32(r, 4));
    write_reg(REG_WALL_A2, rec32(r, 5));
    idle(2);
  endtask

  // faults to inject: beat index and kind (1 wrong channel, 2 frame strobe off channel 0, 3 strobe missing,
  // 4 lost sample)
  int fault_at [$];
  int fault_kind [$];
  longint output_frame_edge [$];

  function automatic int fault_kind_at(int t);
    for (int k = 0; k < fault_at.size(); k++)
      if (fault_at[k] == t)
        return fault_kind[k];
    return 0;
  endfunction

  // beats of the running acquisition as the partitions take them, lost ones zero
  localparam int SENT_LIMIT = 16 * 1040;

  logic [111:0] sent [SENT_LIMIT];
  longint acquire_edge;

  // sends the first frames of record r; outputs whose last frame is sent are expected
  task automatic acquire(int r, int frames, bit exact = 1'b1);
    logic [31:0] state;
    logic [111:0] beat;
    int settle;
    int outputs;
    int frame;
    int chan;
    int m;
    logic frame_strobe;
    logic [3:0] chan_tag;
    logic [63:0] word;
    state = rec(r, 10);
    outputs = int'(rec(r, 24));
    settle = int'(rec(r, 25));
    for (int t = 0; t < frames * 16; t++) begin
      frame = t / 16;
      chan = t % 16;
      state = xorshift(state);
      beat = sample_beat(r, frame, chan, state);
      frame_strobe = (chan == 0);
      chan_tag = 4'(chan);
      case (fault_kind_at(t))
        1: chan_tag = 4'(chan + 3);
        2: frame_strobe = 1'b1;
        3: frame_strobe = 1'b0;
        default: ;
      endcase
      if (dropped(r, t) || fault_kind_at(t) == 4) begin
        send(1'b0, 1'b0, frame_strobe, chan_tag, beat);
        beat = '0;
      end else
        send(1'b0, 1'b1, frame_strobe, chan_tag, beat);
      if (t < SENT_LIMIT)
        sent[t] = beat;
      if (t == 0) begin
        watch_start(sample_edge);
        acquire_edge = sample_edge;
      end
      if (chan == 0 && frame % 512 == 511) begin
        m = frame / 512;
        if (m >= settle && m - settle < outputs) begin
          word = rec(r, OUTPUT_OFFSET + m - settle);
          doppler_expect.push_back(make_expect(word[47:24], word[23:0], exact, cycle_after(sample_edge, OUTPUT_LATENCY), m));
          output_frame_edge.push_back(sample_edge);
          if (word[48])
            clip_due.push_back(sample_edge + CLIP_I_EDGE);
          if (word[49])
            clip_due.push_back(sample_edge + CLIP_Q_EDGE);
        end
      end
    end
    fault_at.delete();
    fault_kind.delete();
  endtask

  // plain frames, for starts that are refused or acquisitions whose outputs are not needed
  task automatic sample_stream(int frames);
    for (int t = 0; t < frames * 16; t++)
      send(1'b0, 1'b1, t % 16 == 0, 4'(t % 16), {8{14'(t)}});
  endtask

  // zero samples give zero at every stage of the back end, so each output is known without the model
  task automatic acquire_zero(int frames, int settle);
    int m;
    for (int t = 0; t < frames * 16; t++) begin
      send(1'b0, 1'b1, t % 16 == 0, 4'(t % 16), '0);
      if (t == 0)
        watch_start(sample_edge);
      m = t / (16 * 512);
      if (t % (16 * 512) == 16 * 511 && m >= settle)
        doppler_expect.push_back(make_expect(24'd0, 24'd0, 1'b1, cycle_after(sample_edge, OUTPUT_LATENCY), m));
    end
  endtask

  // cycle k after the edge that samples a beat; cycle 1 is the first in which the input register holds it
  function automatic longint cycle_after(longint edge_of, int k);
    return edge_of + k - 1;
  endfunction

  // reset
  longint reset_low_edge = -100;
  longint reset_high_edge = -100;

  function automatic bit in_reset(longint now);
    return now >= reset_low_edge && now <= reset_high_edge + 8;
  endfunction

  task automatic apply_reset(int low_edges);
    @(negedge clk);
    rst_n = 1'b0;
    ctrl_beam = 4'd0;
    reset_low_edge = cycle + 1;
    reset_high_edge = 64'h3FFF_FFFF_FFFF_FFFF;
    clip_due.delete();
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
    reset_high_edge = cycle + 1;
  endtask

  // beats sampled at the seven edges after rst_n is sampled high are ignored
  task automatic start_up();
    sb_cfg = 1'b0;
    sb_valid = 1'b0;
    apply_reset(6);
    idle(7);
    xcheck_on = 1'b1;
    monitor_on = 1'b1;
  endtask

  // BIST
  longint bist_rise_edge;
  longint bist_done_cycle;

  task automatic bist_rise();
    @(negedge clk);
    tst_bist_en = 1'b1;
    bist_rise_edge = cycle + 1;
    sb_cfg = 1'b0;
    sb_valid = 1'b0;
  endtask

  task automatic bist_wait();
    int waited;
    waited = 0;
    while (tst_bist_done !== 1'b1 && waited < BIST_CYCLES + 200) begin
      idle(1);
      waited++;
    end
    bist_done_cycle = cycle;
    if (tst_bist_done !== 1'b1)
      fail("tst_bist_done never rose");
    else if (bist_done_cycle - bist_rise_edge != BIST_CYCLES)
      fail($sformatf("tst_bist_done after %0d cycles", bist_done_cycle - bist_rise_edge));
  endtask

  task automatic bist_fall();
    int waited;
    @(negedge clk);
    tst_bist_en = 1'b0;
    waited = 0;
    while (tst_bist_done !== 1'b0 && waited < 20) begin
      idle(1);
      waited++;
    end
    if (tst_bist_done !== 1'b0 || tst_bist_pass !== 1'b0)
      fail("tst_bist_done or tst_bist_pass still high after tst_bist_en fell");
    idle(8);
  endtask

  function automatic string macro_name(int index);
    if (index % 5 == 4)
      return $sformatf("u_part%0d/u_coef", index / 5);
    return $sformatf("u_part%0d/u_dly%0d", index / 5, index % 5);
  endfunction

  // runs

  task automatic run_workload();
    longint interval;
    longint largest;
    start_up();
    load_pattern(9, 1);
    setup(ACQ_WORKLOAD);
    read_reg(REG_LOADED, 32'h0220);
    drain();
    $display("acquisition of %0d frames on beam set 5", rec(ACQ_WORKLOAD, 6));
    acquire(ACQ_WORKLOAD, int'(rec(ACQ_WORKLOAD, 6)));
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    read_reg(REG_LOST, 32'h0);
    drain();
    largest = 0;
    for (int k = 1; k < doppler_cycle.size(); k++) begin
      interval = doppler_cycle[k] - doppler_cycle[k - 1];
      if (interval > largest)
        largest = interval;
      if (interval != 8192)
        fail($sformatf("outputs %0d cycles apart", interval));
    end
    if (doppler_cycle.size() != int'(rec(ACQ_WORKLOAD, 24)))
      fail($sformatf("%0d outputs taken", doppler_cycle.size()));
    $display("%0d outputs compared", doppler_cycle.size());
    $display("FIGURE output_interval_cycles %0d", largest);
  endtask

  task automatic run_bist();
    int fault;
    logic [39:0] fail_map;
    bit faulty;
    faulty = $value$plusargs("bist_fault=%d", fault);
    fail_map = faulty ? 40'd1 << fault : 40'd0;
    if (faulty)
      $display("stuck-at fault planted in macro %0d, %s", fault, macro_name(fault));
    start_up();
    load_pattern(0, 2);
    write_reg(REG_CTRL, 32'h000);
    read_reg(REG_LOADED, 32'h0001);
    drain();

    // the rise ends a running acquisition
    acquire(ACQ_LATENCY, 40);
    bist_rise();
    idle(200);
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    read_reg(REG_LOADED, 32'h0);
    drain();

    // start beats, configuration and register accesses during the test
    sample_stream(2);
    read_reg(REG_STATUS, 32'h0);
    drain();
    write_reg(REG_NCO_INC, 32'hC0DE_0BE7);
    read_reg(REG_NCO_INC, 32'hC0DE_0BE7);
    write_coef(2, 0, 2);
    read_reg(REG_STATUS, 32'h1 << ST_BIST_ACCESS);
    drain();
    send_cfg(header(OP_READ_PART, 3'd1, 4'd0, 4'd0, 4'd0, 8'd0, 32'd0));
    expect_status_beat(0, 1);
    drain();
    read_reg(REG_REFUSED, 32'h1);
    drain();
    for (int n = 0; n < 8; n++)
      shadow_valid[n * 256 + 32] = 1'b0;
    if (tst_bist_done !== 1'b0)
      fail("tst_bist_done high during the test");

    bist_wait();
    $display("memory test done after %0d cycles", bist_done_cycle - bist_rise_edge);
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_rise_edge);
    if (tst_bist_pass !== !faulty)
      fail($sformatf("tst_bist_pass %b", tst_bist_pass));
    read_reg(REG_STATUS, 32'h1 << ST_BIST_ACCESS | 32'h1 << ST_BIST_DONE | 32'(!faulty) << ST_BIST_PASS);
    read_reg(REG_FAIL_LO, 32'(fail_map[23:0]));
    read_reg(REG_FAIL_HI, 32'(fail_map[39:24]));
    drain();
    repeat (50) begin
      idle(1);
      if (tst_bist_done !== 1'b1 || tst_bist_pass !== !faulty)
        fail("tst_bist_done or tst_bist_pass not held");
    end
    sample_stream(1);
    read_reg(REG_STATUS, 32'h1 << ST_BIST_ACCESS | 32'h1 << ST_BIST_DONE | 32'(!faulty) << ST_BIST_PASS);
    drain();

    // results stay readable after the fall
    bist_fall();
    read_reg(REG_STATUS, 32'h1 << ST_BIST_ACCESS | 32'h1 << ST_BIST_DONE | 32'(!faulty) << ST_BIST_PASS);
    read_reg(REG_FAIL_LO, 32'(fail_map[23:0]));
    read_reg(REG_FAIL_HI, 32'(fail_map[39:24]));
    clear();
    read_reg(REG_STATUS, 32'h1 << ST_BIST_DONE | 32'(!faulty) << ST_BIST_PASS);
    read_reg(REG_REFUSED, 32'h0);
    drain();
    if (faulty)
      $display("fail map %010h, %s reported", fail_map, macro_name(fault));

    // the coefficient memory now holds the checkerboard background
    if (!faulty)
      for (int n = 0; n < 8; n++) begin
        read_part(n, 0, 0, 0, 24'h1555);
        read_part(n, 0, 0, 8, 24'd341);
        read_part(n, 5, 3, 7, 24'h2AAA);
        read_part(n, 5, 3, 8, 24'd170);
      end
    drain();

    // no acquisition starts on the cleared flags
    sample_stream(520);
    read_reg(REG_STATUS, 32'h1 << ST_START_REFUSED | 32'h1 << ST_BIST_DONE | 32'(!faulty) << ST_BIST_PASS);
    read_reg(REG_LOADED, 32'h0);
    drain();

    // a second test clears the results at its rise
    bist_rise();
    idle(100);
    read_reg(REG_STATUS, 32'h1 << ST_START_REFUSED);
    read_reg(REG_FAIL_LO, 32'h0);
    read_reg(REG_FAIL_HI, 32'h0);
    drain();
    bist_wait();
    read_reg(REG_STATUS, 32'h1 << ST_START_REFUSED | 32'h1 << ST_BIST_DONE | 32'(!faulty) << ST_BIST_PASS);
    read_reg(REG_FAIL_LO, 32'(fail_map[23:0]));
    read_reg(REG_FAIL_HI, 32'(fail_map[39:24]));
    drain();
    bist_fall();

    // a test cut short leaves the complement in the top words of every coefficient memory
    if (!faulty) begin
      bist_rise();
      while (cycle < bist_rise_edge + BIST_ABORT_CYCLES)
        idle(1);
      bist_fall();
      for (int n = 0; n < 8; n++) begin
        read_part(n, 15, 10, 0, 24'h2AAA);
        read_part(n, 15, 11, 8, 24'd341);
        read_part(n, 0, 10, 8, 24'd341);
        read_part(n, 0, 11, 0, 24'h2AAA);
      end
      drain();
    end

    // a reset clears the results
    apply_reset(4);
    idle(7);
    read_reg(REG_STATUS, 32'h0);
    read_reg(REG_FAIL_LO, 32'h0);
    read_reg(REG_FAIL_HI, 32'h0);
    drain();
  endtask

  task automatic run_reset();
    logic [111:0] beats [9];
    start_up();
    write_coef(2, 9, 0);
    idle(2);

    // reset in the middle of a WRITE_COEF packet, at the minimum length
    $display("reset during a WRITE_COEF packet");
    for (int k = 0; k < 9; k++)
      beats[k] = coef[1 * 144 + 9 * 9 + k];
    send_cfg(header(OP_WRITE_COEF, 3'd0, 4'd2, 4'd9, 4'd0, 8'd0, 32'd0));
    for (int k = 0; k < 3; k++)
      send_cfg(beats[k]);
    fork
      apply_reset(4);
      for (int k = 3; k < 8; k++)
        send_cfg(beats[k]);
    join
    for (int k = 1; k < 8; k++)
      send_cfg(header(OP_READ_REG, 3'd0, 4'd0, 4'd0, 4'd0, 8'h10 + 8'(k), 32'd0));
    if (sample_edge != reset_high_edge + 7)
      fail("bench lost its place after the reset");

    // the first accepted edge is the eighth after rst_n is sampled high
    read_part_shadow(3, 2, 9, 0);
    for (int n = 0; n < 8; n++)
      for (int f = 0; f < 9; f++)
        read_part_shadow(n, 2, 9, f);
    read_reg(REG_CTRL, 32'h800);
    read_reg(REG_LOADED, 32'h0);
    read_reg(REG_STATUS, 32'h0);
    drain();

    // every reset register away from its reset value, then a reset during an acquisition
    // with the buffer full
    $display("reset during an acquisition with the port stalled");
    setup(ACQ_RESET);
    for (int k = 0; k < 8; k++)
      beats[k] = {8{14'(k * 321 + 7)}};
    beats[8] = {8{14'd505}};
    write_coef_beats(13, 0, beats);
    send_cfg(header(4'd9, 3'd0, 4'd0, 4'd0, 4'd0, 8'd0, 32'd0));
    send_cfg(header(OP_WRITE_COEF, 3'd0, 4'd13, 4'd1, 4'd0, 8'd0, 32'd0));
    send_cfg(beats[0]);
    idle(1);
    write_reg(REG_CTRL, 32'h002);
    sample_stream(1);
    write_reg(REG_CTRL, rec32(ACQ_RESET, 2));
    read_reg(REG_STATUS, 32'h1 << ST_START_REFUSED | 32'h1 << ST_PACKET_CUT | 32'h1 << ST_BAD_OPCODE);
    drain();
    @(negedge clk);
    dop_ready = 1'b0;
    for (int k = 0; k < 8; k++)
      read_reg(REG_CTRL, rec32(ACQ_RESET, 2), 1'b0);
    idle(30);
    read_reg(REG_NCO_INC, rec32(ACQ_RESET, 3), 1'b0);
    idle(10);
    refused_read_reg(REG_WALL_A1);
    fault_at.push_back(20 * 16 + 3);
    fault_kind.push_back(1);
    fault_at.push_back(30 * 16 + 5);
    fault_kind.push_back(4);
    acquire(ACQ_RESET, 530, 1'b0);
    idle(1);
    fork
      apply_reset(4);
      begin
        sample_stream(1);
        dop_ready = 1'b1;
      end
    join
    reply_expect.delete();
    doppler_expect.delete();
    idle(7);
    read_reg(REG_CTRL, 32'h800);
    for (int a = 1; a < 10; a++)
      read_reg(8'(a), 32'h0);
    for (int n = 0; n < 8; n++)
      read_part(n, 13, 0, 9, 24'd0);
    drain();

    setup(ACQ_RESET);
    read_reg(REG_STATUS, 32'h0);
    read_reg(REG_LOADED, 32'h1 << rec32(ACQ_RESET, 0));
    drain();
    acquire(ACQ_RESET, int'(rec(ACQ_RESET, 6)));
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    read_reg(REG_LOST, 32'h0);
    read_reg(REG_REFUSED, 32'h0);
    drain();

    // in scan mode rst_n bypasses the synchronizer; register accesses work in every mode
    $display("reset in scan mode");
    @(negedge clk);
    tst_mode = 1'b1;
    idle(4);
    write_reg(REG_WALL_A1, 32'h0000_9C3B);
    read_reg(REG_WALL_A1, 32'h0000_9C3B);
    drain();
    apply_reset(4);
    idle(7);
    read_reg(REG_WALL_A1, 32'h0);
    read_reg(REG_CTRL, 32'h800);
    drain();
    @(negedge clk);
    tst_mode = 1'b0;
    idle(4);
  endtask

  // dop_valid is low from the fourth edge after rst_n is sampled low
  always @(posedge clk)
    if (monitor_on && cycle >= reset_low_edge + 4 && cycle <= reset_high_edge + 8 && dop_valid !== 1'b0)
      fail("dop_valid high four edges into a reset");

  task automatic run_latency();
    int gap;
    longint edge_of;
    expect_t last;
    start_up();
    setup(ACQ_LATENCY);
    drain();
    read_reg(REG_CTRL, rec32(ACQ_LATENCY, 2));
    edge_of = sample_edge;
    drain();
    $display("FIGURE read_latency_cycles %0d", taken_cycle[taken_cycle.size() - 1] - edge_of + 1);
    read_part_shadow(6, 0, 11, 3);
    drain();

    output_frame_edge.delete();
    doppler_cycle.delete();
    acquire(ACQ_LATENCY, int'(rec(ACQ_LATENCY, 6)));
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    drain();
    $display("FIGURE output_latency_cycles %0d", doppler_cycle[0] - output_frame_edge[0] + 1);

    // a reply and an output that reach the buffer in one cycle: the reply goes first; the acquisition runs
    // until the read's header
    gap = OUTPUT_LATENCY - READ_LATENCY;
    acquire(ACQ_LATENCY, 1024 + gap / 16 - 1);
    while (sample_edge < output_frame_edge[output_frame_edge.size() - 1] + gap - 1)
      idle(1);
    read_reg(REG_WALL_A2, rec32(ACQ_LATENCY, 5));
    edge_of = sample_edge;
    if (edge_of != output_frame_edge[output_frame_edge.size() - 1] + gap)
      fail("bench lost its place before the collision");
    last = doppler_expect.pop_back();
    last.at = cycle_after(edge_of, READ_LATENCY) + 1;
    doppler_expect.push_back(last);
    drain();

    bist_rise();
    bist_wait();
    $display("FIGURE bist_cycles %0d", bist_done_cycle - bist_rise_edge);
    bist_fall();
  endtask

  task automatic run_backtoback();
    start_up();
    setup(ACQ_BACK_A);
    drain();
    $display("acquisition A");
    acquire(ACQ_BACK_A, int'(rec(ACQ_BACK_A, 6)));
    write_reg(REG_NCO_INC, rec32(ACQ_BACK_B, 3));
    $display("acquisition B straight after one packet");
    acquire(ACQ_BACK_B, int'(rec(ACQ_BACK_B, 6)));
    write_reg(REG_NCO_INC, 32'h0);
    $display("acquisition C of zero samples at the highest gain");
    acquire_zero(512 * 5 + 4, 0);

    // the model clips output 2 of A on I and of B on Q
    read_reg(REG_STATUS, 32'h1 << ST_OUT_CLIP, 1'b1, 24'hFFFFFE);
    drain();
  endtask

  task automatic run_dropout();
    start_up();
    setup(ACQ_DROP_A);
    drain();
    $display("acquisition with lost samples and frame errors");
    fault_at.push_back(40 * 16 + 7);
    fault_kind.push_back(1);
    fault_at.push_back(41 * 16 + 8);
    fault_kind.push_back(2);
    fault_at.push_back(45 * 16);
    fault_kind.push_back(3);
    acquire(ACQ_DROP_A, int'(rec(ACQ_DROP_A, 6)));

    // a packet ends it, and the next frame strobe starts another
    for (int n = 0; n < 8; n++)
      read_part(n, 4, 0, 9, 24'd1);
    read_reg(REG_STATUS, 32'h1 << ST_FRAME_ERROR, 1'b1, 24'hFFFFFE);
    acquire(ACQ_DROP_B, int'(rec(ACQ_DROP_B, 6)));
    drain();
    for (int n = 0; n < 8; n++)
      read_part(n, 14, 15 - n, 9, 24'd1);
    drain();
    clear();
    for (int n = 0; n < 8; n++)
      read_part(n, 4, 0, 9, 24'd0);
    read_reg(REG_STATUS, 32'h0);
    drain();
  endtask

  task automatic run_stall();
    longint first_edge;
    longint frame_edge;
    start_up();
    setup(ACQ_STALL);
    drain();

    // eight replies fill the output register and seven entries
    @(negedge clk);
    dop_ready = 1'b0;
    read_reg(REG_CTRL, rec32(ACQ_STALL, 2), 1'b0);
    first_edge = sample_edge;
    read_reg(REG_NCO_INC, rec32(ACQ_STALL, 3), 1'b0);
    read_reg(REG_WALL_A1, rec32(ACQ_STALL, 4), 1'b0);
    read_reg(REG_WALL_A2, rec32(ACQ_STALL, 5), 1'b0);
    read_reg(REG_STATUS, 32'h0, 1'b0);
    read_reg(REG_LOADED, 32'h1 << 6, 1'b0);
    read_reg(REG_LOST, 32'h0, 1'b0);
    read_reg(REG_REFUSED, 32'h0, 1'b0);
    while (cycle < cycle_after(first_edge, READ_LATENCY) - 1)
      idle(1);
    if (dop_valid !== 1'b0)
      fail("reply presented before its latency");
    idle(1);
    if (dop_valid !== 1'b1)
      fail($sformatf("first reply not presented %0d cycles after its header", READ_LATENCY));
    idle(20);

    // a read is admitted into the last entry five cycles before output 0 is written into the buffer, so the
    // output is lost
    $display("output lost to a reserved entry");
    output_frame_edge.delete();
    acquire(ACQ_STALL, 512, 1'b0);
    doppler_expect.delete();
    frame_edge = output_frame_edge[0];
    while (sample_edge + 1 < frame_edge + OUTPUT_LATENCY - 1 - 5 - READ_ADMIT)
      idle(1);
    read_reg(REG_FAIL_LO, 32'h0, 1'b0);
    idle(60);

    // the next acquisition's output finds the buffer full, and two reads are refused
    $display("output and reads refused by a full buffer");
    acquire(ACQ_STALL, 512 + 4, 1'b0);
    doppler_expect.delete();
    refused_read_reg(REG_CTRL);
    send_cfg(header(OP_READ_PART, 3'd2, 4'd6, 4'd1, 4'd0, 8'd0, 32'd0));
    idle(200);
    if (dop_valid !== 1'b1 || taken_log.size() != 0 && taken_cycle[taken_cycle.size() - 1] > first_edge)
      fail("beat taken while dop_ready is low");

    // the status beat goes out ahead of the buffered replies
    expect_status_beat(2, 2);
    @(negedge clk);
    dop_ready = 1'b1;
    drain();
    if (taken_log.size() < 10 || taken_log[taken_log.size() - 9] !== {1'b1, 24'd2, 4'hF, 4'd0, 16'd2})
      fail("status beat not second in line");
    read_reg(REG_LOST, 32'h2);
    read_reg(REG_REFUSED, 32'h2);
    read_reg(REG_STATUS, 32'h0);
    drain();
    clear();
    read_reg(REG_LOST, 32'h0);
    read_reg(REG_REFUSED, 32'h0);
    drain();

    // the refused-read count saturates
    $display("refused-read count to saturation");
    @(negedge clk);
    dop_ready = 1'b0;
    for (int k = 0; k < 8; k++)
      read_reg(REG_LOADED, 32'h1 << 6, 1'b0);
    idle(30);
    read_reg(REG_LOADED, 32'h1 << 6, 1'b0);
    idle(30);
    for (int k = 0; k < 65540; k++)
      refused_read_reg(8'(k));
    idle(10);
    expect_status_beat(0, 16'hFFFF);
    @(negedge clk);
    dop_ready = 1'b1;
    drain();
    read_reg(REG_REFUSED, 32'hFFFF);
    clear();
    read_reg(REG_REFUSED, 32'h0);
    drain();
  endtask

  // a constant sample puts the FIR and wall-feedback sums of output 2 on the Q rail exactly on their rounding
  // tie, and then one below it, so an error in any low bit of those sums changes the output
  task automatic run_rounding();
    start_up();
    for (int r = ACQ_ROUND_TIE; r <= ACQ_ROUND_BELOW; r++) begin
      setup(r);
      drain();
      if (r == ACQ_ROUND_TIE)
        $display("acquisition with output 2 on the rounding tie");
      else
        $display("acquisition with output 2 one below the rounding tie");
      acquire(r, int'(rec(r, 6)));
      read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
      drain();
    end
  endtask

  task automatic run_config();
    logic [31:0] values [4];
    logic [111:0] beats [9];
    start_up();

    // reset values, then every rw register
    read_reg(REG_CTRL, 32'h800);
    for (int a = 1; a < 10; a++)
      read_reg(8'(a), 32'h0);
    read_reg(REG_REVISION, REVISION);
    read_reg(8'hFF, 32'h0);
    drain();
    values = '{32'hFFFFFFFF, 32'h5A5A5A5A, 32'h80000001, 32'h00000000};
    foreach (values[k]) begin
      write_reg(REG_CTRL, values[k]);
      write_reg(REG_NCO_INC, values[k] ^ 32'h13579BDF);
      write_reg(REG_WALL_A1, values[k] ^ 32'h0000C3C3);
      write_reg(REG_WALL_A2, ~values[k]);
      read_reg(REG_CTRL, values[k] & 32'hFFF);
      read_reg(REG_NCO_INC, values[k] ^ 32'h13579BDF);
      read_reg(REG_WALL_A1, (values[k] ^ 32'h0000C3C3) & 32'hFFFF);
      read_reg(REG_WALL_A2, ~values[k] & 32'hFFFF);
    end

    // writes to read-only and unused addresses are ignored
    for (int a = 4; a < 256; a++)
      write_reg(8'(a), 32'hFFFFFFFF);
    for (int a = 4; a < 256; a++)
      read_reg(8'(a), 8'(a) == REG_REVISION ? REVISION : 32'h0);
    read_reg(REG_CTRL, 32'h0);
    read_reg(REG_NCO_INC, 32'h13579BDF);
    read_reg(REG_WALL_A1, 32'h0000C3C3);
    read_reg(REG_WALL_A2, 32'h0000FFFF);
    drain();

    // a committed set that is partly rewritten is refused until committed again
    $display("loaded flags");
    load_pattern(3, 5);
    write_reg(REG_CTRL, 32'h003);
    read_reg(REG_LOADED, 32'h0008);
    drain();
    sample_stream(4);
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    write_coef(3, 5, 0);
    read_reg(REG_LOADED, 32'h0);
    drain();
    sample_stream(520);
    read_reg(REG_STATUS, 32'h1 << ST_START_REFUSED, 1'b1, 24'hFFFFFE);
    clear();
    read_reg(REG_STATUS, 32'h0);
    drain();
    sample_stream(2);
    read_reg(REG_STATUS, 32'h1 << ST_START_REFUSED, 1'b1, 24'hFFFFFE);
    commit(3);
    write_coef(3, 6, 2);
    read_reg(REG_LOADED, 32'h0);
    commit(3);
    commit(12);
    read_reg(REG_LOADED, 32'h1008);
    clear();
    drain();
    sample_stream(3);
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    drain();

    // a write followed at once by a read of the same word
    write_coef(3, 5, 1);
    read_part_shadow(4, 3, 5, 2);
    read_part_shadow(0, 3, 5, 8);
    drain();

    // a cut WRITE_COEF writes nothing
    $display("cut packet, bad opcodes, clear");
    for (int k = 0; k < 9; k++)
      beats[k] = coef[4 * 144 + 5 * 9 + k];
    send_cfg(header(OP_WRITE_COEF, 3'd0, 4'd3, 4'd5, 4'd0, 8'd0, 32'd0));
    for (int k = 0; k < 5; k++)
      send_cfg(beats[k]);
    idle(1);
    for (int k = 5; k < 9; k++)
      send(1'b0, 1'b0, 1'b0, 4'd0, beats[k]);
    idle(3);
    read_reg(REG_STATUS, 32'h1 << ST_PACKET_CUT);
    for (int n = 0; n < 8; n++) begin
      read_part_shadow(n, 3, 5, 0);
      read_part_shadow(n, 3, 5, 4);
      read_part_shadow(n, 3, 5, 8);
    end
    drain();

    // reserved opcodes act as NOP and set bad_opcode
    for (int op = 7; op < 16; op++) begin
      clear();
      send_cfg(header(4'(op), 3'd5, 4'd3, 4'd5, 4'd1, REG_CTRL, 32'h0));
      read_reg(REG_STATUS, 32'h1 << ST_BAD_OPCODE);
      read_reg(REG_CTRL, 32'h003);
    end
    clear();
    nop();
    read_reg(REG_STATUS, 32'h0);
    drain();

    // every field of a word in every partition
    $display("every field of every partition");
    for (int n = 0; n < 8; n++)
      for (int f = 0; f < 16; f++)
        read_part_shadow(n, 3, 14 - n, f);
    drain();

    // delays outside 8 to 504 are stored and flagged
    $display("delay range");
    for (int k = 0; k < 8; k++)
      beats[k] = {8{14'(k * 1111)}};
    beats[8] = {14'd100, 14'd256, 14'd0, 14'd511, 14'd504, 14'd8, 14'd505, 14'd7};
    write_coef_beats(12, 0, beats);
    for (int n = 0; n < 8; n++) begin
      read_part_shadow(n, 12, 0, 8);
      read_part(n, 12, 0, 9, (n == 0 || n == 1 || n == 4 || n == 5) ? 24'd2 : 24'd0);
    end
    read_reg(REG_LOADED, 32'h0);
    drain();
    clear();
    for (int n = 0; n < 8; n++)
      read_part(n, 12, 0, 9, 24'd0);
    drain();
  endtask

  // output clip flag

  task automatic idle_until(longint edge_of);
    while (sample_edge + 1 < edge_of)
      idle(1);
  endtask

  task automatic place(longint edge_of);
    if (sample_edge != edge_of)
      fail($sformatf("packet sampled at edge %0d, meant for %0d", sample_edge, edge_of));
  endtask

  // clip is what the run expects, which must agree with the model's clips
  task automatic read_status(bit clip, bit exact = 1'b1);
    read_reg(REG_STATUS, 32'(clip) << ST_OUT_CLIP, exact);
    if (clip_seen(sample_edge) != clip)
      fail($sformatf("the model's clips give out_clip %0d for the read at edge %0d", !clip, sample_edge));
  endtask

  task automatic read_status_at(longint edge_of, bit clip, bit exact = 1'b1);
    idle_until(edge_of);
    read_status(clip, exact);
    place(edge_of);
  endtask

  task automatic clear_at(longint edge_of);
    idle_until(edge_of);
    clear();
    place(edge_of);
  endtask

  // edge of the sb_frame beat of frame 512m + 511 for the last output m sent
  function automatic longint last_frame_edge();
    return output_frame_edge[output_frame_edge.size() - 1];
  endfunction

  task automatic end_acquisition(longint frame_edge);
    nop();
    place(frame_edge + 16);
  endtask

  task automatic run_clip();
    longint frame_edge;
    start_up();

    // CTRL at its reset value: outputs 2 to 7 clip while the wall filter rings after the start, but are withheld
    // and leave the flag clear, and output 8 clips on I
    $display("start transient with settle at its reset value");
    load_pattern(0, int'(rec(ACQ_CLIP_START, 1)));
    write_reg(REG_WALL_A1, rec32(ACQ_CLIP_START, 4));
    write_reg(REG_WALL_A2, rec32(ACQ_CLIP_START, 5));
    read_reg(REG_CTRL, 32'h800);
    drain();
    acquire(ACQ_CLIP_START, int'(rec(ACQ_CLIP_START, 6)));
    frame_edge = last_frame_edge();
    end_acquisition(frame_edge);
    read_status_at(frame_edge + CLIP_I_EDGE - 1, 1'b0);
    read_status_at(frame_edge + CLIP_I_EDGE, 1'b1);
    drain();

    // a reset in the middle of an acquisition clears the flag
    $display("reset during an acquisition");
    acquire(ACQ_CLIP_START, 8);
    apply_reset(4);
    idle(7);
    read_status(1'b0);
    read_reg(REG_CTRL, 32'h800);
    drain();

    // output 2 with I on the limit and Q one past it: the flag rises with Q alone, and stays clear after a CLEAR
    // while the rounding register still holds Q
    $display("I on the limit and Q one past it, out_shift 0");
    setup(ACQ_CLIP_Q_0);
    drain();
    acquire(ACQ_CLIP_Q_0, int'(rec(ACQ_CLIP_Q_0, 6)));
    frame_edge = last_frame_edge();
    end_acquisition(frame_edge);
    read_status_at(frame_edge + CLIP_I_EDGE, 1'b0);
    read_status_at(frame_edge + CLIP_Q_EDGE - 1, 1'b0);
    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b1);
    clear();
    read_status(1'b0);
    drain();

    // I one past the limit and Q on it: a CLEAR in the cycle of the I clip leaves the flag set, and one in the
    // cycle of the Q load clears it
    $display("I one past the limit and Q on it, out_shift 0");
    setup(ACQ_CLIP_I_0);
    drain();
    acquire(ACQ_CLIP_I_0, int'(rec(ACQ_CLIP_I_0, 6)));
    frame_edge = last_frame_edge();
    end_acquisition(frame_edge);
    clear_at(frame_edge + CLIP_I_EDGE - 1);
    read_status_at(frame_edge + CLIP_I_EDGE, 1'b1);
    clear_at(frame_edge + CLIP_Q_EDGE - 1);
    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b0);
    drain();

    // with the port stalled, four replies and outputs 0 and 1 wait and the three reads reserve the last entries,
    // so output 2 is lost after its clip has set the flag
    $display("I on the limit and Q one past it, out_shift 1, output lost");
    setup(ACQ_CLIP_Q_1);
    drain();
    @(negedge clk);
    dop_ready = 1'b0;
    for (int k = 0; k < 4; k++)
      read_reg(REG_CTRL, rec32(ACQ_CLIP_Q_1, 2), 1'b0);
    acquire(ACQ_CLIP_Q_1, int'(rec(ACQ_CLIP_Q_1, 6)), 1'b0);
    void'(doppler_expect.pop_back());
    frame_edge = last_frame_edge();
    end_acquisition(frame_edge);
    read_status_at(frame_edge + CLIP_I_EDGE, 1'b0, 1'b0);
    read_status_at(frame_edge + CLIP_Q_EDGE - 1, 1'b0, 1'b0);
    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b1, 1'b0);
    idle_until(frame_edge + OUTPUT_LATENCY + 8);
    expect_status_beat(1, 0);
    @(negedge clk);
    dop_ready = 1'b1;
    drain();
    read_reg(REG_LOST, 32'h1);
    read_status(1'b1);
    clear();
    read_status(1'b0);
    read_reg(REG_LOST, 32'h0);
    drain();

    // a CLEAR at once after the acquisition comes before the clip of its last output
    $display("I one past the limit and Q on it, out_shift 1, CLEAR at the end");
    setup(ACQ_CLIP_I_1);
    drain();
    acquire(ACQ_CLIP_I_1, int'(rec(ACQ_CLIP_I_1, 6)));
    frame_edge = last_frame_edge();
    clear();
    place(frame_edge + 16);
    read_status_at(frame_edge + CLIP_I_EDGE - 1, 1'b0);
    read_status_at(frame_edge + CLIP_I_EDGE, 1'b1);
    clear_at(frame_edge + CLIP_Q_EDGE - 1);
    read_status_at(frame_edge + CLIP_Q_EDGE, 1'b0);
    drain();
  endtask

  // hand-over of the SRAMs at the rise of tst_bist_en
  logic [31:0] draw_state = 32'h2F6E2B1D;

  function automatic int draw(int low, int high);
    draw_state = xorshift(draw_state);
    return low + int'(draw_state % 32'(high - low + 1));
  endfunction

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string skew_text(int skew);
    if (skew < 0)
      return $sformatf(", u_part%0d one edge early", skew_part);
    if (skew > 0)
      return $sformatf(", u_part%0d one edge late", skew_part);
    return "";
  endfunction

  task automatic random_beats(output logic [111:0] beats [9]);
    for (int k = 0; k < 9; k++)
      for (int n = 0; n < 8; n++)
        beats[k][14 * n +: 14] = 14'(k == 8 ? draw(8, 504) : draw(0, 16383));
  endtask

  // word X is read first, so that the partition's coefficient SRAM still holds it on its output when the read of
  // word Y comes; that read is refused when its header is sampled after the rise. With skew at -1 or +1 the partition
  // read takes the rise one edge before or after the top.
  task automatic handover_read(int lead, int skew = 0);
    logic [111:0] first [9];
    logic [111:0] second [9];
    int part;
    int first_beam;
    int first_chan;
    int beam;
    int chan;
    int field;
    longint header_edge;
    string outcome;

    part = draw(0, 7);
    first_beam = draw(0, 15);
    first_chan = draw(0, 15);
    do begin
      beam = draw(0, 15);
      chan = draw(0, 15);
    end while (beam == first_beam && chan == first_chan);
    field = draw(0, 8);
    random_beats(first);
    random_beats(second);
    if (field < 8 && second[field][14 * part +: 14] == first[field][14 * part +: 14])
      second[field][14 * part +: 14] = ~first[field][14 * part +: 14];
    if (field == 8 && second[8][14 * part +: 14] == first[8][14 * part +: 14])
      second[8][14 * part +: 14] = first[8][14 * part +: 14] == 14'd504 ? 14'd8 : first[8][14 * part +: 14] + 14'd1;
    write_coef_beats(first_beam, first_chan, first);
    write_coef_beats(beam, chan, second);
    read_part_shadow(part, first_beam, first_chan, field);
    drain();

    make_room();
    header_edge = sample_edge + 8;
    rise_edge = header_edge + lead;
    skew_part = skew != 0 ? part : -1;
    skew_early = skew < 0;
    idle_until(header_edge);
    if (lead >= 0) begin
      read_part_shadow(part, beam, chan, field);
      outcome = "answered";
    end else begin
      send_cfg(header(OP_READ_PART, 3'(part), 4'(beam), 4'(chan), 4'(field), 8'd0, 32'd0));
      expect_status_beat(0, 1);
      outcome = "refused";
    end
    place(header_edge);
    $display("READ_PART %0d of {%0d, %0d} field %0d (%04h) after {%0d, %0d} (%04h), header at edge E and rise at E%s%s: %s",
             part, beam, chan, field, shadow_field(part, beam, chan, field), first_beam, first_chan,
             shadow_field(part, first_beam, first_chan, field), signed_text(lead), skew_text(skew), outcome);
    idle(READ_LATENCY + 4);
    drain();
    if (lead < 0)
      read_reg(REG_REFUSED, 32'h1);
    drain();

    rise_edge = -1;
    skew_part = -1;
    bist_fall();
    clear();
  endtask

  task automatic run_bist_read();
    watchdog = cycle + 20000;
    start_up();
    for (int lead = -3; lead <= 6; lead++)
      handover_read(lead);
    read_reg(REG_REFUSED, 32'h0);
    read_reg(REG_STATUS, 32'h0);
    drain();
  endtask

  // two high periods of tst_bist_en: high from edge R0 for 30 edges, so that no memory test starts, sampled low at
  // edge F = R0 + 30 for gap edges and high again from R = F + gap; a packet's header is sampled at F + at
  function automatic longint rebound_header(int gap, int at);
    rise_edge = sample_edge + 4;
    fall_edge = rise_edge + 30;
    again_edge = fall_edge + gap;
    return fall_edge + at;
  endfunction

  task automatic rebound_end();
    rise_edge = -1;
    fall_edge = -1;
    again_edge = -1;
    bist_fall();
  endtask

  // READ_PART of word Y right after a read of word X in the same partition, so that the coefficient SRAM still holds
  // X on its output; the top admits the read, and it is answered with Y's field, when its header is sampled from
  // F + 1 to R; one sampled at F or R + 1 is refused
  task automatic rebound_read(int gap, int at);
    logic [111:0] first [9];
    logic [111:0] second [9];
    int part;
    int first_beam;
    int first_chan;
    int beam;
    int chan;
    int field;
    longint header_edge;
    bit admitted;

    part = draw(0, 7);
    first_beam = draw(0, 15);
    first_chan = draw(0, 15);
    do begin
      beam = draw(0, 15);
      chan = draw(0, 15);
    end while (beam == first_beam && chan == first_chan);
    field = draw(0, 8);
    random_beats(first);
    random_beats(second);
    if (field < 8 && second[field][14 * part +: 14] == first[field][14 * part +: 14])
      second[field][14 * part +: 14] = ~first[field][14 * part +: 14];
    if (field == 8 && second[8][14 * part +: 14] == first[8][14 * part +: 14])
      second[8][14 * part +: 14] = first[8][14 * part +: 14] == 14'd504 ? 14'd8 : first[8][14 * part +: 14] + 14'd1;
    write_coef_beats(first_beam, first_chan, first);
    write_coef_beats(beam, chan, second);
    read_part_shadow(part, first_beam, first_chan, field);
    drain();

    make_room();
    header_edge = rebound_header(gap, at);
    admitted = at >= 1 && at <= gap;
    idle_until(header_edge);
    if (admitted) begin
      read_part_shadow(part, beam, chan, field);
    end else begin
      send_cfg(header(OP_READ_PART, 3'(part), 4'(beam), 4'(chan), 4'(field), 8'd0, 32'd0));
      expect_status_beat(0, 1);
    end
    place(header_edge);
    $display("READ_PART %0d of {%0d, %0d} field %0d (%04h) after {%0d, %0d} (%04h), low for %0d edges from F, header at F+%0d: %s",
             part, beam, chan, field, shadow_field(part, beam, chan, field), first_beam, first_chan,
             shadow_field(part, first_beam, first_chan, field), gap, at, admitted ? "answered" : "refused");
    idle(READ_LATENCY + 4);
    drain();
    read_reg(REG_REFUSED, admitted ? 32'h0 : 32'h1);
    drain();
    rebound_end();
    clear();
  endtask

  // a WRITE_COEF whose tap beats are shaped as partition headers (bits 13:12 at 3, CLEAR, on even taps and 2, READ,
  // on odd ones), sent after a word whose delay is out of range in every partition: no data beat may be taken as a
  // header, so delay_range stays set in every partition, and the word that the packet names keeps its value, since
  // the partitions take no packet whole in the first five cycles of a high period
  task automatic rebound_write(int gap, int at);
    logic [111:0] bad [9];
    logic [111:0] shaped [9];
    int beam;
    int chan;
    longint header_edge;

    beam = draw(0, 15);
    chan = draw(0, 15);
    random_beats(bad);
    for (int n = 0; n < 8; n++)
      bad[8][14 * n +: 14] = n % 2 == 0 ? 14'(draw(0, 7)) : 14'(draw(505, 511));
    write_coef_beats(beam, chan, bad);
    for (int n = 0; n < 8; n++)
      read_part(n, 0, 0, 9, 24'd2);
    drain();

    for (int k = 0; k < 9; k++)
      for (int n = 0; n < 8; n++)
        shaped[k][14 * n +: 14] = k == 8 ? 14'(draw(8, 504)) : {k % 2 == 0 ? 2'd3 : 2'd2, 12'(draw(0, 4095))};
    header_edge = rebound_header(gap, at);
    idle_until(header_edge);
    send_cfg(header(OP_WRITE_COEF, 3'd0, 4'(beam), 4'(chan), 4'd0, 8'd0, 32'd0));
    place(header_edge);
    foreach (shaped[k])
      send_cfg(shaped[k]);
    $display("WRITE_COEF of {%0d, %0d} with tap beats shaped as headers, low for %0d edges from F, header at F+%0d",
             beam, chan, gap, at);
    idle(8);
    rebound_end();
    for (int n = 0; n < 8; n++) begin
      read_part(n, 0, 0, 9, 24'd2);
      read_part_shadow(n, beam, chan, draw(0, 8));
    end
    read_reg(REG_STATUS, at >= 1 && at <= gap ? 32'h0 : 32'h1 << ST_BIST_ACCESS);
    drain();
    clear();
  endtask

  // a WRITE_COEF that the top admits, with tst_bist_en sampled high from rise edges after its header edge for length
  // edges. A partition stops taking beats in the sixth cycle of its synchronized level and goes on counting the
  // packet's beats, so no data beat is taken as a header after the fall: delay_range stays set in every partition
  // (a word at {15, 15} whose delay is out of range in each), and a later packet is decoded from its header. The
  // write is dropped when the level stays high for six edges or more and the rise is sampled two edges or more
  // before its last beat, and is completed otherwise. With shape 0 every data beat is shaped as a CLEAR, with
  // shape 1 every tap beat as a READ and the delay beat as a write header (the delay beat's bits 11:9 are unused).
  // The named words lie beyond the addresses that the memory test reaches in 20 edges.
  task automatic pulse_write(int shape, int rise, int length);
    logic [111:0] shaped [9];
    logic [111:0] later [9];
    int beam;
    int chan;
    int later_beam;
    int later_chan;
    longint header_edge;
    bit dropped;

    beam = draw(2, 14);
    chan = draw(0, 15);
    do begin
      later_beam = draw(2, 14);
      later_chan = draw(0, 15);
    end while (later_beam == beam && later_chan == chan);
    if (!shadow_valid[beam * 16 + chan]) begin
      random_beats(shaped);
      write_coef_beats(beam, chan, shaped);
    end
    for (int k = 0; k < 9; k++)
      for (int n = 0; n < 8; n++)
        if (shape == 0)
          shaped[k][14 * n +: 14] = {2'd3, k == 8 ? {3'(draw(0, 7)), 9'(draw(8, 504))} : 12'(draw(0, 4095))};
        else
          shaped[k][14 * n +: 14] = k == 8 ? {2'd1, 3'(draw(0, 7)), 9'(draw(8, 504))} : {2'd2, 12'(draw(0, 4095))};
    random_beats(later);
    dropped = length >= 6 && rise <= 7;

    make_room();
    header_edge = sample_edge + 4;
    rise_edge = header_edge + rise;
    fall_edge = rise_edge + length;
    idle_until(header_edge);
    if (dropped) begin
      send_cfg(header(OP_WRITE_COEF, 3'd0, 4'(beam), 4'(chan), 4'd0, 8'd0, 32'd0));
      foreach (shaped[k])
        send_cfg(shaped[k]);
    end else begin
      write_coef_beats(beam, chan, shaped);
    end
    place(header_edge + 9);
    $display("WRITE_COEF of {%0d, %0d}, data beats shaped as %s, tst_bist_en high from H+%0d for %0d edges: %s",
             beam, chan, shape == 0 ? "CLEAR" : "READ with a WRITE delay beat", rise, length,
             dropped ? "dropped" : "completed");
    idle(2);
    idle_until(fall_edge + 2);
    rise_edge = -1;
    fall_edge = -1;
    bist_fall();
    write_coef_beats(later_beam, later_chan, later);
    for (int n = 0; n < 8; n++) begin
      read_part(n, 15, 15, 9, 24'd2);
      read_part_shadow(n, beam, chan, draw(0, 8));
      read_part_shadow(n, later_beam, later_chan, draw(0, 8));
    end
    drain();
  endtask

  task automatic run_bist_pulse();
    logic [111:0] bad [9];
    watchdog = cycle + 200000;
    start_up();
    random_beats(bad);
    for (int n = 0; n < 8; n++)
      bad[8][14 * n +: 14] = n % 2 == 0 ? 14'(draw(0, 7)) : 14'(draw(505, 511));
    write_coef_beats(15, 15, bad);
    for (int shape = 0; shape <= 1; shape++)
      for (int rise = 0; rise <= 9; rise++)
        for (int length = 1; length <= 20; length++)
          pulse_write(shape, rise, length);
    read_reg(REG_STATUS, 32'h0, 1'b1, 24'hFFFFFE);
    drain();
    clear();
  endtask

  task automatic run_bist_rebound();
    watchdog = cycle + 40000;
    start_up();
    for (int gap = 1; gap <= 4; gap++)
      for (int at = 0; at <= gap + 1; at++) begin
        rebound_read(gap, at);
        rebound_write(gap, at);
      end
    read_reg(REG_REFUSED, 32'h0);
    read_reg(REG_STATUS, 32'h0);
    drain();
  endtask

  // partial sum of one partition for frame n of the running acquisition; y_c[n] is zero before frame 512
  function automatic logic [27:0] part_sum(int part, int beam, int frame);
    logic [127:0] word;
    longint total;
    longint result;
    longint tap;
    longint value;
    int delay;
    total = 0;
    if (frame < 512)
      return 28'd0;
    for (int c = 0; c < 16; c++) begin
      word = shadow[part * 256 + beam * 16 + c];
      delay = int'(word[120:112]);
      result = 0;
      for (int k = 0; k < 8; k++) begin
        tap = $signed(word[14 * k +: 14]);
        value = $signed(sent[(frame - delay - k) * 16 + c][14 * part +: 14]);
        result += tap * value;
      end
      result = (result + 32) >>> 6;
      if (result > 64'sd8388607)
        result = 64'sd8388607;
      else if (result < -64'sd8388608)
        result = -64'sd8388608;
      total += result;
    end
    return 28'(total);
  endfunction

  // every partition's psum_valid and psum_data against the frames due, and the spine adder's beam sum, where the
  // probes are compiled in
  localparam int BEAM_CYCLE = 37;

  bit sums_watched = 1'b0;
  longint sums_edge;
  int sums_beam;
  int sums_frames [8];
  int sums_checked = 0;
  int beams_checked = 0;

  task automatic check_part_sums();
    longint k;
    int frame;
    bit due;
    int wrong;
    string text;
    k = cycle - sums_edge + 1 - PSUM_CYCLE;
    frame = int'(k / 16);
    wrong = 0;
    text = "";
    for (int p = 0; p < 8; p++) begin
      due = k >= 0 && k % 16 == 0 && frame < sums_frames[p];
      if (pins_psum[p][28] != due)
        text = $sformatf("%s u_part%0d psum_valid %b", text, p, pins_psum[p][28]);
      else if (due && pins_psum[p][27:0] != part_sum(p, sums_beam, frame))
        text = $sformatf("%s u_part%0d %07h, expected %07h", text, p, pins_psum[p][27:0], part_sum(p, sums_beam, frame));
      else
        continue;
      wrong++;
    end
    if (wrong != 0)
      fail($sformatf("partial sums of frame %0d (cycle %0d after the start beat), %0d partitions wrong:%s",
                     frame, k + PSUM_CYCLE, wrong, text));
    for (int p = 0; p < 8; p++)
      sums_checked += k >= 0 && k % 16 == 0 && frame < sums_frames[p];
  endtask

  // a beam sum only for a frame that all eight partitions present
  task automatic check_beam_sum();
    longint k;
    int frame;
    bit due;
    logic [30:0] total;
    k = cycle - sums_edge + 1 - BEAM_CYCLE;
    frame = int'(k / 16);
    due = k >= 0 && k % 16 == 0;
    for (int p = 0; p < 8; p++)
      due &= frame < sums_frames[p];
    total = '0;
    if (due)
      for (int p = 0; p < 8; p++)
        total += 31'($signed(part_sum(p, sums_beam, frame)));
    if (beam_point[31] != due)
      fail($sformatf("beam_valid %b for frame %0d (cycle %0d after the start beat)", beam_point[31], frame, k + BEAM_CYCLE));
    else if (due && beam_point[30:0] != total)
      fail($sformatf("beam sum of frame %0d %08h, expected %08h", frame, beam_point[30:0], total));
    beams_checked += due;
  endtask

  always @(posedge clk)
    if (sums_watched && pins_bound == 8'hFF && !in_reset(cycle)) begin
      check_part_sums();
      if (beam_bound)
        check_beam_sum();
    end

  // output 1 of record r, with the rise sampled lead edges after the sb_frame beat of frame 1023 and, with skew at -1
  // or +1, partition part (drawn where negative) taking it one edge before or after the rest; a partition that takes
  // the rise 18 edges or more after the beat presents that frame's partial sum, and the output is delivered only when
  // all eight do
  task automatic handover_output(int r, int lead, int skew = 0, int part = -1);
    longint first_edge;
    bit delivered;
    setup(r);
    drain();
    skew_part = skew == 0 ? -1 : part >= 0 ? part : draw(0, 7);
    skew_early = skew < 0;
    psum_alike = skew != 0 ? ~(8'd1 << skew_part) : 8'hFF;
    delivered = 1'b1;
    for (int p = 0; p < 8; p++) begin
      sums_frames[p] = lead + (p == skew_part ? skew : 0) >= 18 ? 1024 : 1023;
      delivered &= sums_frames[p] == 1024;
    end
    first_edge = sample_edge + 1;
    rise_edge = first_edge + 16 * 1023 + lead;
    sums_edge = first_edge;
    sums_beam = ctrl_beam;
    sums_watched = 1'b1;
    output_frame_edge.delete();
    $display("output 1 of record %0d, rise %0d edges after the sb_frame beat of frame 1023%s: %s", r, lead,
             skew_text(skew), delivered ? "delivered" : "not produced");
    acquire(r, 1026);
    if (acquire_edge != first_edge || last_frame_edge() != first_edge + 16 * 1023)
      fail("bench lost its place in the acquisition");
    if (!delivered)
      void'(doppler_expect.pop_back());
    idle_until(last_frame_edge() + OUTPUT_LATENCY + 8);
    drain();
    sums_watched = 1'b0;
    rise_edge = -1;
    skew_part = -1;
    psum_alike = 8'hFF;
    bist_fall();
  endtask

  task automatic run_bist_output();
    watchdog = cycle + 200000;
    start_up();
    for (int lead = 17; lead <= 25; lead++)
      handover_output(lead % 2 == 0 ? ACQ_RESET : ACQ_DROP_B, lead);
    read_reg(REG_LOST, 32'h0);
    drain();
    report_sums();
  endtask

  task automatic report_sums();
    if (pins_bound == 8'hFF)
      $display("%0d partial sums checked at the partition pins", sums_checked);
    else
      $display("partial sums not checked at the partition pins: no probe bound");
    if (beam_bound)
      $display("%0d beam sums checked at the spine adder's output register", beams_checked);
  endtask

  // one partition's synchronizer an edge apart from the others, which only the probes can arrange
  task automatic run_bist_skew();
    watchdog = cycle + 800000;
    start_up();
    if (skew_bound != 8'hFF) begin
      fail($sformatf("synchronizer probes bound in partitions %b", skew_bound));
      return;
    end
    for (int skew = -1; skew <= 1; skew += 2)
      for (int lead = -1; lead <= 1; lead++)
        handover_read(lead, skew);
    read_reg(REG_REFUSED, 32'h0);
    drain();

    // each partition in turn at the rises where it is the only one to cut frame 1023, or the only one to present it
    for (int lead = 16; lead <= 25; lead++) begin
      if (lead == 18)
        for (int p = 0; p < 8; p++)
          handover_output(p % 2 == 0 ? ACQ_RESET : ACQ_DROP_B, lead, -1, p);
      else
        handover_output(lead % 2 == 0 ? ACQ_RESET : ACQ_DROP_B, lead, -1);
      if (lead == 17)
        for (int p = 0; p < 8; p++)
          handover_output(p % 2 == 0 ? ACQ_DROP_B : ACQ_RESET, lead, 1, p);
      else
        handover_output(lead % 2 == 0 ? ACQ_DROP_B : ACQ_RESET, lead, 1);
    end
    read_reg(REG_LOST, 32'h0);
    drain();
    report_sums();
  endtask

  // run selection
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("run %s", test);
    case (test)
      "workload": run_workload();
      "bist": begin
        watchdog = 60000;
        run_bist();

        // the run list is at the sign-off's limit of twelve, so the fault-free run also carries the hand-over runs
        if (!$test$plusargs("bist_fault=")) begin
          run_bist_read();
          run_bist_rebound();
          run_bist_pulse();
          run_bist_output();
        end
      end
      "bist_read": run_bist_read();
      "bist_rebound": run_bist_rebound();
      "bist_pulse": run_bist_pulse();
      "bist_output": run_bist_output();
      "bist_skew": run_bist_skew();
      "reset": run_reset();
      "latency": run_latency();
      "backtoback": run_backtoback();
      "dropout": run_dropout();
      "stall": run_stall();
      "config": run_config();
      "rounding": run_rounding();
      "clip": run_clip();
      default: fail($sformatf("no run called %s", test));
    endcase
    idle(10);
    finish_run();
  end

endmodule
