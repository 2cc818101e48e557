`timescale 1ns / 10ps

module cwd_scan_flush_tb;

  localparam int CHAINS = 36;
  localparam int LONGEST = 4096;

  logic clk;
  logic rst_n;
  logic sb_valid;
  logic sb_cfg;
  logic sb_frame;
  logic [3:0] sb_chan;
  logic [111:0] sb_data;
  logic dop_ready;
  logic tst_mode;
  logic tst_scan_en;
  logic tst_bist_en;
  logic [CHAINS-1:0] tst_scan_in;
  logic [CHAINS-1:0] tst_scan_out;
  logic [23:0] dop_i;
  logic [23:0] dop_q;
  logic dop_reply;
  logic dop_valid;
  logic tst_bist_done;
  logic tst_bist_pass;

  cwd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .sb_valid(sb_valid),
    .sb_cfg(sb_cfg),
    .sb_frame(sb_frame),
    .sb_chan(sb_chan),
    .sb_data(sb_data),
    .dop_ready(dop_ready),
    .dop_i(dop_i),
    .dop_q(dop_q),
    .dop_reply(dop_reply),
    .dop_valid(dop_valid),
    .tst_mode(tst_mode),
    .tst_scan_en(tst_scan_en),
    .tst_bist_en(tst_bist_en),
    .tst_scan_in(tst_scan_in),
    .tst_scan_out(tst_scan_out),
    .tst_bist_done(tst_bist_done),
    .tst_bist_pass(tst_bist_pass)
  );

  int unsigned length [CHAINS];
  int unsigned longest;
  int unsigned segment;
  logic [CHAINS-1:0] applied [$];
  logic parity [CHAINS];
  int errors [CHAINS];

  // segments of the shifted pattern: zeros, a marker 1 at the chain's own cycle, alternating bits, zeros
  function automatic logic pattern(int unsigned cycle, int unsigned chain);
    if (cycle < segment) return 1'b0;
    if (cycle < 2 * segment) return cycle - segment == chain;
    if (cycle < 3 * segment) return (cycle + chain) % 2;
    return 1'b0;
  endfunction

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    string path;
    int unsigned cycle;
    logic [CHAINS-1:0] word;
    logic expected;
    int failed;

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths=FILE given");
    $readmemh(path, length);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] == 0 || length[chain] > LONGEST) $fatal(1, "chain %0d: length %0d read from %s", chain, length[chain], path);
      if (length[chain] > longest) longest = length[chain];
    end
    segment = longest + CHAINS;

    // shift mode, every other input held
    rst_n = 1'b0;
    sb_valid = 1'b0;
    sb_cfg = 1'b0;
    sb_frame = 1'b0;
    sb_chan = '0;
    sb_data = '0;
    dop_ready = 1'b0;
    tst_mode = 1'b1;
    tst_scan_en = 1'b1;
    tst_bist_en = 1'b0;
    tst_scan_in = '0;
    foreach (errors[chain]) errors[chain] = 0;

    // inputs change and outputs are sampled on the falling edge, from the first rising edge on
    for (cycle = 0; cycle < 4 * segment; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) word[chain] = pattern(cycle, chain);
      tst_scan_in = word;
      applied.push_back(word);
      @(posedge clk);
      @(negedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        // the chain shows its power-up state until the first bit has passed every flop
        if (cycle + 1 < length[chain]) begin
          if (tst_scan_out[chain] !== 1'bx) begin
            if (errors[chain] < 4) $error("chain %0d: known output %b after %0d shifts, before its length", chain, tst_scan_out[chain], cycle + 1);
            errors[chain]++;
          end
          continue;
        end
        // a chain of QN outputs may invert, so its polarity is taken from the first bit out
        if (cycle + 1 == length[chain]) parity[chain] = tst_scan_out[chain] ^ applied[0][chain];
        expected = applied[cycle + 1 - length[chain]][chain] ^ parity[chain];
        if (tst_scan_out[chain] !== expected) begin
          if (errors[chain] < 4) $error("chain %0d: %b after %0d shifts, expected %b", chain, tst_scan_out[chain], cycle + 1, expected);
          errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  %s  %s", chain, length[chain], parity[chain] ? "inverting" : "in phase",
               errors[chain] == 0 ? "pass" : $sformatf("FAIL (%0d errors)", errors[chain]));
      if (errors[chain] != 0 || parity[chain] === 1'bx) failed++;
    end
    if (failed != 0) $fatal(1, "%0d of %0d chains failed", failed, CHAINS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
