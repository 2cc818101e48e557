`timescale 1ns/1ps

package cwd_capture_pkg;

  localparam int COLLARS = 5;

  // probes that attached
  int sram_probes = 0;
  int collar_probes = 0;
  int window_probes = 0;
  int filter_probes = 0;
  int gate_probes = 0;

  // values seen just before the latest clock edge (written with nonblocking assignments at the edge)
  logic [31:0]  sram_sig [COLLARS];
  logic         sram_ce [COLLARS];
  logic         sram_we [COLLARS];
  logic [7:0]   sram_addr [COLLARS];

  logic [31:0]  collar_bypass [COLLARS];
  logic [127:0] collar_rdata [COLLARS];
  logic         collar_mode [COLLARS];
  logic         collar_scan_en [COLLARS];
  logic         collar_rst_n [COLLARS];

  logic [7:0][13:0] first_word;
  logic [6:0][13:0] second_word;
  logic             first_open;
  logic             second_open;
  logic [8:0]       window_delay;
  logic [7:0][13:0] filter_taps;
  logic             coefficient_open;

  // bypass compression: bit i is wdata[i] ^ wdata[32+i] ^ wdata[64+i] ^ wdata[96+i],
  // with addr in bits 0 to 7, we in bit 8 and ce in bit 9
  function automatic logic [31:0] signature(logic ce, logic we, logic [7:0] addr, logic [127:0] wdata);
    return wdata[31:0] ^ wdata[63:32] ^ wdata[95:64] ^ wdata[127:96] ^ {22'd0, ce, we, addr};
  endfunction

  // collar 0 to 3 for u_dly0 to u_dly3, 4 for u_coef, -1 for neither; from %m, in which a flat
  // netlist keeps the instance names as escaped identifiers
  function automatic int collar_of(string path);
    for (int i = path.len() - 5; i >= 0; i--) begin
      if (path.substr(i, i + 4) == "u_dly" && i + 5 < path.len() && path.getc(i + 5) >= "0" && path.getc(i + 5) <= "3")
        return int'(path.getc(i + 5)) - 48;
      if (path.substr(i, i + 5) == "u_coef" && !(i + 6 < path.len() && path.getc(i + 6) == "f"))
        return 4;
    end
    return -1;
  endfunction

endpackage

// at the pins of each SRAM model
module cwd_capture_sram_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);
  int role;
  initial begin
    role = cwd_capture_pkg::collar_of($sformatf("%m"));
    if (role >= 0)
      cwd_capture_pkg::sram_probes++;
  end
  always @(posedge clk)
    if (role >= 0) begin
      cwd_capture_pkg::sram_sig[role] <= cwd_capture_pkg::signature(ce_in, we_in, addr_in, wd_in);
      cwd_capture_pkg::sram_ce[role] <= ce_in;
      cwd_capture_pkg::sram_we[role] <= we_in;
      cwd_capture_pkg::sram_addr[role] <= addr_in;
    end
endmodule

// inside each collar (RTL hierarchy only)
module cwd_capture_collar_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         tst_mode,
  input logic         tst_scan_en,
  input logic [31:0]  bypass,
  input logic [127:0] rdata
);
  int role;
  initial begin
    role = cwd_capture_pkg::collar_of($sformatf("%m"));
    if (role >= 0)
      cwd_capture_pkg::collar_probes++;
  end
  always @(posedge clk)
    if (role >= 0) begin
      cwd_capture_pkg::collar_bypass[role] <= bypass;
      cwd_capture_pkg::collar_rdata[role] <= rdata;
      cwd_capture_pkg::collar_mode[role] <= tst_mode;
      cwd_capture_pkg::collar_scan_en[role] <= tst_scan_en;
      cwd_capture_pkg::collar_rst_n[role] <= rst_n;
    end
endmodule

// the first registers behind the delay read ports, and coefficient_word's delay bits
module cwd_capture_window_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             tst_scan_en,
  input logic             read_p4,
  input logic             read_p5,
  input logic [8:0]       delay,
  input logic [7:0][13:0] first_word,
  input logic [6:0][13:0] second_word
);
  initial cwd_capture_pkg::window_probes++;
  always @(posedge clk) begin
    cwd_capture_pkg::first_word <= first_word;
    cwd_capture_pkg::second_word <= second_word;
    cwd_capture_pkg::first_open <= read_p4 | tst_scan_en | ~rst_n;
    cwd_capture_pkg::second_open <= read_p5 | tst_scan_en | ~rst_n;
    cwd_capture_pkg::window_delay <= delay;
  end
endmodule

// coefficient_word's tap bits, as the filter's taps input shows them outside read replies
module cwd_capture_filter_probe (
  input logic             clk,
  input logic [7:0][13:0] taps
);
  initial cwd_capture_pkg::filter_probes++;
  always @(posedge clk)
    cwd_capture_pkg::filter_taps <= taps;
endmodule

// whether the gate in front of coefficient_word is open
module cwd_capture_gate_probe (
  input logic clk,
  input logic gate_enable,
  input logic test_enable
);
  bit mine;
  initial begin
    string path;
    path = $sformatf("%m");
    mine = 1'b0;
    for (int i = 0; i + 17 < path.len(); i++)
      if (path.substr(i, i + 17) == "u_coefficient_gate")
        mine = 1'b1;
    if (mine)
      cwd_capture_pkg::gate_probes++;
  end
  always @(posedge clk)
    if (mine)
      cwd_capture_pkg::coefficient_open <= gate_enable | test_enable;
endmodule

bind fakeram_256x128 cwd_capture_sram_probe u_capture_sram_probe (.*);
bind cwd_sram_collar cwd_capture_collar_probe u_capture_collar_probe (.*);
bind cwd_part_window cwd_capture_window_probe u_capture_window_probe (.*);
bind cwd_part_filter cwd_capture_filter_probe u_capture_filter_probe (.*);
bind cwd_clock_gate cwd_capture_gate_probe u_capture_gate_probe (.*);

module cwd_partition_capture_tb;

  import cwd_capture_pkg::*;

  localparam int PSUM_LATENCY = 28;
  localparam int REPLY_LATENCY = 13;
  localparam int HISTORY = 64;

  localparam logic [1:0] PART_NONE = 2'd0;
  localparam logic [1:0] PART_WRITE = 2'd1;
  localparam logic [1:0] PART_READ = 2'd2;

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

  // clock and edge count: cycle is the number of rising edges so far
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
  longint watchdog = 20000;
  bit probed = 1'b0;
  int capture_edges = 0;
  int shift_edges = 0;
  int bypass_checks = 0;
  int rdata_checks = 0;
  int first_checks = 0;
  int second_checks = 0;
  int coefficient_checks = 0;
  int psums_checked = 0;
  int data_psums = 0;
  int replies_checked = 0;

  function automatic void finish_run();
    $display("%0d capture and %0d shift edges in tst_mode", capture_edges, shift_edges);
    if (probed)
      $display("inside the collars: %0d bypass, %0d rdata, %0d first_word, %0d second_word and %0d coefficient_word checks",
               bypass_checks, rdata_checks, first_checks, second_checks, coefficient_checks);
    else
      $display("inside the collars: not checked, the design has no collar module here (a flat netlist)");
    $display("at the ports: %0d partial sums (%0d with window data) and %0d replies checked", psums_checked, data_psums, replies_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      finish_run();
    end
  endfunction

  always @(posedge clk)
    if (cycle > watchdog) begin
      fail($sformatf("watchdog at %0d cycles", watchdog));
      finish_run();
    end

  // per edge history of what the probes saw just before it, and of the bench's own shadow registers
  logic [31:0] sig_at [COLLARS][HISTORY];
  logic        ce_at [COLLARS][HISTORY];
  logic        we_at [COLLARS][HISTORY];
  logic        mode_at [HISTORY];
  logic        scan_at [HISTORY];

  function automatic int slot(longint edge_number);
    return int'(edge_number % HISTORY);
  endfunction

  // the channel counter and its pipeline, as the specification gives it (0 on seq_frame)
  logic       local_rst_shadow = 1'b0;
  logic [3:0] channel_shadow [0:3];
  logic [1:0] channel_p4_shadow = '0;
  logic [1:0] channel_p5_shadow = '0;
  logic [1:0] channel_p4_before = '0;
  logic [1:0] channel_p5_before = '0;
  logic [1:0] channel_p4_seen = '0;
  logic [1:0] channel_p5_seen = '0;

  always @(posedge clk) begin
    local_rst_shadow <= rst_n;
    if (!local_rst_shadow)
      channel_shadow[0] <= 4'd0;
    else
      channel_shadow[0] <= seq_frame ? 4'd0 : channel_shadow[0] + 4'd1;
    channel_shadow[1] <= channel_shadow[0];
    channel_shadow[2] <= channel_shadow[1];
    channel_shadow[3] <= channel_shadow[2];
    channel_p4_shadow <= channel_shadow[3][1:0];
    channel_p5_shadow <= channel_p4_shadow;
  end

  initial
    for (int k = 0; k < 4; k++)
      channel_shadow[k] = '0;

  // edges at which a read reply sits in P3 (where the filter's taps are the reply field, not coefficient_word)
  longint reply_p3_edges [$];

  // values just before the previous edge
  logic [31:0]      bypass_before [COLLARS];
  logic [31:0]      sig_before [COLLARS];
  logic             capture_before = 1'b0;
  logic             mode_before = 1'b0;
  logic             first_open_before = 1'b0;
  logic             second_open_before = 1'b0;
  logic             coefficient_open_before = 1'b0;
  bit               started = 1'b0;

  function automatic logic [13:0] field_of(logic [31:0] value, int position);
    logic [127:0] word;
    word = {4{value}};
    return word[16 * position +: 14];
  endfunction

  // after every edge, with the probes' view of the cycle before it
  always @(negedge clk) begin
    longint now;
    logic capture;
    logic [127:0] word;
    now = cycle;
    for (int m = 0; m < COLLARS; m++) begin
      sig_at[m][slot(now)] = sram_sig[m];
      ce_at[m][slot(now)] = sram_ce[m];
      we_at[m][slot(now)] = sram_we[m];
    end
    mode_at[slot(now)] = tst_mode_at_edge;
    scan_at[slot(now)] = tst_scan_en_at_edge;
    capture = tst_mode_at_edge & ~tst_scan_en_at_edge;
    if (tst_mode_at_edge && started) begin
      if (capture)
        capture_edges++;
      else
        shift_edges++;
    end

    if (probed && started) begin
      for (int m = 0; m < COLLARS; m++) begin
        // the previous edge was a capture: bypass now holds the compression of the inputs the SRAM had then
        if (capture_before && collar_rst_n[m]) begin
          bypass_checks++;
          if (collar_bypass[m] !== sig_before[m])
            fail($sformatf("%s: bypass %08h after a capture, the SRAM inputs compress to %08h", collar_name(m), collar_bypass[m], sig_before[m]));
        end
        // scan mode: the read data is the bypass register four times
        if (collar_mode[m]) begin
          rdata_checks++;
          if (collar_rdata[m] !== {4{collar_bypass[m]}})
            fail($sformatf("%s: rdata %032h in tst_mode, bypass %08h", collar_name(m), collar_rdata[m], collar_bypass[m]));
        end
      end
      // first registers behind the read ports, loaded at the previous edge if their gates were open
      if (mode_before && first_open_before) begin
        first_checks++;
        word = {4{bypass_before[channel_p4_before]}};
        for (int p = 0; p < 8; p++)
          if (first_word[p] !== word[16 * p +: 14])
            fail($sformatf("u_window.first_word[%0d] %04h, bits %0d to %0d of u_dly%0d's bypass %08h give %04h", p, first_word[p],
                           16 * p % 32 + 13, 16 * p % 32, channel_p4_before, bypass_before[channel_p4_before], word[16 * p +: 14]));
      end
      if (mode_before && second_open_before) begin
        second_checks++;
        word = {4{bypass_before[channel_p5_before]}};
        for (int p = 0; p < 7; p++)
          if (second_word[p] !== word[16 * p +: 14])
            fail($sformatf("u_window.second_word[%0d] %04h, bits %0d to %0d of u_dly%0d's bypass %08h give %04h", p, second_word[p],
                           16 * p % 32 + 13, 16 * p % 32, channel_p5_before, bypass_before[channel_p5_before], word[16 * p +: 14]));
      end
      if (mode_before && coefficient_open_before) begin
        coefficient_checks++;
        word = {4{bypass_before[4]}};
        if (window_delay !== word[120:112])
          fail($sformatf("coefficient_word[120:112] %03h, u_coef's bypass %08h gives %03h", window_delay, bypass_before[4], word[120:112]));
        if (reply_p3_edges.size() == 0 || reply_p3_edges[0] != now)
          for (int k = 0; k < 8; k++)
            if (filter_taps[k] !== word[14 * k +: 14])
              fail($sformatf("coefficient_word[%0d:%0d] %04h, u_coef's bypass %08h gives %04h", 14 * k + 13, 14 * k, filter_taps[k],
                             bypass_before[4], word[14 * k +: 14]));
      end
    end
    while (reply_p3_edges.size() != 0 && reply_p3_edges[0] <= now)
      void'(reply_p3_edges.pop_front());

    for (int m = 0; m < COLLARS; m++) begin
      bypass_before[m] = collar_bypass[m];
      sig_before[m] = sram_sig[m];
    end
    capture_before = capture && collar_rst_n[0];
    mode_before = tst_mode_at_edge;
    first_open_before = first_open;
    second_open_before = second_open;
    coefficient_open_before = coefficient_open;
    // the shadow registers hold the values after this edge; before the next one they are these
    channel_p4_before = channel_p4_seen;
    channel_p5_before = channel_p5_seen;
    channel_p4_seen = channel_p4_shadow;
    channel_p5_seen = channel_p5_shadow;
  end

  // the test inputs as the edge saw them
  logic tst_mode_at_edge = 1'b0;
  logic tst_scan_en_at_edge = 1'b0;

  always @(posedge clk) begin
    tst_mode_at_edge <= tst_mode;
    tst_scan_en_at_edge <= tst_scan_en;
  end

  function automatic string collar_name(int m);
    return m == 4 ? "u_coef" : $sformatf("u_dly%0d", m);
  endfunction

  // expected partial sums and replies, each with its edge
  logic [27:0] psum_expect [$];
  longint psum_at [$];
  logic [13:0] reply_expect [$];
  longint reply_at [$];
  bit monitor_on = 1'b0;

  always @(posedge clk) begin
    if (monitor_on) begin
      if ($isunknown({psum_data, psum_valid, psum_reply}))
        fail($sformatf("unknown value on an output: psum_data %h psum_valid %b psum_reply %b", psum_data, psum_valid, psum_reply));
      if (psum_valid && psum_reply)
        fail("psum_valid and psum_reply together");
      else if (psum_valid) begin
        if (psum_expect.size() == 0)
          fail($sformatf("unexpected partial sum %07h", psum_data));
        else begin
          if (psum_data != psum_expect[0])
            fail($sformatf("partial sum %07h, the bypass words give %07h", psum_data, psum_expect[0]));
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

  // scan enable: shift bursts and capture cycles, from a seeded generator, while scan_on is set
  bit scan_on = 1'b0;
  int seed = 1;
  int capture_share = 50;
  logic [31:0] scan_state = 32'h1;

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    s = s ^ (s << 5);
    return s;
  endfunction

  always @(negedge clk) begin
    if (scan_on) begin
      scan_state = xorshift(scan_state);
      tst_scan_en <= (scan_state % 100) >= 32'(capture_share);
    end else
      tst_scan_en <= 1'b0;
  end

  // lane and sequencer inputs
  longint sample_edge;

  task automatic send(logic cfg, logic valid, logic [13:0] data, logic frame, logic [3:0] beam, logic start);
    @(negedge clk);
    lane_cfg = cfg;
    lane_valid = valid;
    lane_data = data;
    seq_frame = frame;
    seq_beam = beam;
    seq_start = start;
    sample_edge = cycle + 1;
  endtask

  task automatic idle(int count);
    repeat (count) send(1'b0, 1'b0, 14'd0, 1'b0, 4'd0, 1'b0);
  endtask

  task automatic send_cfg(logic [13:0] data);
    send(1'b1, data[0], data, 1'b0, data[5:2], 1'b0);
  endtask

  function automatic logic [13:0] header(logic [1:0] op, int beam, int chan, int field);
    return {op, 4'(beam), 4'(chan), 4'(field)};
  endfunction

  logic [31:0] data_state = 32'h2545F491;

  function automatic logic [13:0] next_data();
    data_state = xorshift(data_state);
    return data_state[13:0];
  endfunction

  // a coefficient word: eight taps and a delay of 8 to 504
  task automatic write_word(int beam, int chan);
    send_cfg(header(PART_WRITE, beam, chan, 0));
    for (int k = 0; k < 8; k++)
      send_cfg(next_data());
    send_cfg(14'(8 + next_data() % 497));
  endtask

  // a read of a field; in tst_mode the reply is bits of u_coef's bypass, loaded with the inputs of the read
  bit reply_pending = 1'b0;
  int reply_field;
  longint reply_edge;

  task automatic read_field(int beam, int chan, int field);
    send_cfg(header(PART_READ, beam, chan, field));
    reply_pending = 1'b1;
    reply_field = field;
    reply_edge = sample_edge;
    reply_p3_edges.push_back(sample_edge + 4);
  endtask

  // replies in tst_mode: the read's SRAM inputs are those before edge E + 2
  always @(negedge clk) begin
    logic [31:0] b;
    logic [127:0] word;
    if (reply_pending && cycle >= reply_edge + 3) begin
      reply_pending = 1'b0;
      b = sig_at[4][slot(reply_edge + 2)];
      if (!mode_at[slot(reply_edge + 2)])
        fail("a reply was predicted for a read outside tst_mode");
      if (ce_at[4][slot(reply_edge + 2)] !== 1'b1 || we_at[4][slot(reply_edge + 2)] !== 1'b0)
        fail($sformatf("no coefficient read at edge %0d", reply_edge + 2));
      word = {4{b}};
      reply_expect.push_back(reply_field < 8 ? word[14 * reply_field +: 14] : {5'd0, word[120:112]});
      reply_at.push_back(reply_edge + REPLY_LATENCY);
    end
  end

  // acquisition in tst_mode: each partial sum is predicted from the bypass words that replace the SRAM reads
  longint frame_edge [$];
  int frame_number [$];

  function automatic logic signed [23:0] channel_result(longint e, int n, int c);
    logic [31:0] b_coef;
    logic [31:0] b_a;
    logic [31:0] b_b;
    logic [127:0] coefficient;
    logic [8:0] delay;
    int offset;
    logic signed [13:0] tap;
    logic signed [13:0] x;
    logic signed [31:0] total;
    logic signed [31:0] shifted;
    int m;
    m = c % 4;
    b_coef = sig_at[4][slot(e + 2)];
    b_a = sig_at[m][slot(e + 4)];
    b_b = sig_at[m][slot(e + 5)];
    if (ce_at[4][slot(e + 2)] !== 1'b1 || we_at[4][slot(e + 2)] !== 1'b0)
      fail($sformatf("frame %0d channel %0d: no coefficient read at edge %0d", n, c, e + 2));
    if (ce_at[m][slot(e + 4)] !== 1'b1 || we_at[m][slot(e + 4)] !== 1'b0 || ce_at[m][slot(e + 5)] !== 1'b1 || we_at[m][slot(e + 5)] !== 1'b0)
      fail($sformatf("frame %0d channel %0d: u_dly%0d not read at edges %0d and %0d", n, c, m, e + 4, e + 5));
    if (!mode_at[slot(e + 2)] || !mode_at[slot(e + 4)] || !mode_at[slot(e + 5)])
      fail($sformatf("frame %0d channel %0d: a read outside tst_mode", n, c));
    // the window is zero in frames 0 to 511
    if (n < 512)
      return 24'sd0;
    coefficient = {4{b_coef}};
    delay = coefficient[120:112];
    offset = int'(3'(9'(n) - 9'd7 - delay));
    total = 32;
    for (int k = 0; k < 8; k++) begin
      tap = coefficient[14 * k +: 14];
      if (offset <= k)
        x = field_of(b_a, 7 - k + offset);
      else
        x = field_of(b_b, offset - 1 - k);
      total += 32'(x) * 32'(tap);
    end
    shifted = total >>> 6;
    if (shifted > 32'sd8388607)
      return 24'sd8388607;
    if (shifted < -32'sd8388608)
      return -24'sd8388608;
    return shifted[23:0];
  endfunction

  always @(negedge clk) begin
    logic signed [27:0] sum;
    longint e;
    int n;
    if (frame_edge.size() != 0 && cycle >= frame_edge[0] + 15 + 6) begin
      e = frame_edge.pop_front();
      n = frame_number.pop_front();
      sum = 0;
      for (int c = 0; c < 16; c++)
        sum += 28'(channel_result(e + c, n, c));
      psum_expect.push_back(sum);
      psum_at.push_back(e + PSUM_LATENCY);
      if (n >= 512)
        data_psums++;
    end
  end

  task automatic acquire(int frames, logic [3:0] beam);
    logic [13:0] data;
    for (int t = 0; t < frames * 16; t++) begin
      data = next_data();
      // a lost sample now and then
      send(1'b0, data[13:9] != 5'd0, data, t % 16 == 0, t % 16 == 0 ? beam : ~beam, t == 0);
      if (t % 16 == 0) begin
        frame_edge.push_back(sample_edge);
        frame_number.push_back(t / 16);
      end
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((psum_expect.size() != 0 || reply_expect.size() != 0 || frame_edge.size() != 0 || reply_pending) && waited < 100) begin
      idle(1);
      waited++;
    end
    if (psum_expect.size() != 0 || reply_expect.size() != 0)
      fail($sformatf("%0d partial sums and %0d replies missing", psum_expect.size(), reply_expect.size()));
    idle(2);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "capture";
    if (test != "capture")
      fail($sformatf("no run called %s", test));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("capture_share=%d", capture_share))
      capture_share = 50;
    scan_state = 32'h9E3779B9 ^ 32'(seed);
    data_state = 32'h2545F491 + 32'(seed);
    $display("run capture, seed %0d, %0d%% capture cycles", seed, capture_share);

    // the probes of the SRAM models attach in every build, those inside the collars only where the RTL hierarchy is
    #1;
    if (sram_probes != COLLARS)
      fail($sformatf("%0d probes on SRAM models, expected %0d", sram_probes, COLLARS));
    probed = collar_probes == COLLARS && window_probes == 1 && filter_probes == 1 && gate_probes == 1;
    if (!probed && collar_probes + window_probes + filter_probes + gate_probes != 0)
      fail($sformatf("probes attached to %0d collars, %0d windows, %0d filters and %0d coefficient gates",
                     collar_probes, window_probes, filter_probes, gate_probes));

    // functional start and coefficients
    apply_reset();
    idle(8);
    monitor_on = 1'b1;
    for (int c = 0; c < 16; c++)
      write_word(3, c);
    idle(4);

    // scan mode, with the SRAM inputs moved by reads and writes
    @(negedge clk);
    tst_mode = 1'b1;
    scan_on = 1'b1;
    started = 1'b1;
    idle(4);
    for (int k = 0; k < 12; k++) begin
      read_field(3, k, k % 9);
      drain();
    end
    write_word(5, 9);
    read_field(5, 9, 8);
    drain();
    write_word(5, 10);
    idle(3);
    read_field(3, 4, 2);
    drain();

    // an acquisition long enough for the window to carry data
    $display("acquisition in tst_mode");
    acquire(530, 4'd3);
    send_cfg(header(PART_NONE, 0, 0, 0));
    drain();
    for (int k = 0; k < 9; k++) begin
      read_field(3, 15 - k, k);
      drain();
    end
    scan_on = 1'b0;
    @(negedge clk);
    tst_mode = 1'b0;
    idle(10);
    finish_run();
  end

endmodule
