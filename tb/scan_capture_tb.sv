`timescale 1ns / 10ps

module cwd_scan_capture_tb;

  localparam int CHAINS = 36;
  localparam int LONGEST = 4096;
  localparam int PARTITIONS = 8;
  localparam int COLLARS = 5;
  localparam int ENTRIES = 8192;
  localparam int ROUNDS_MOST = 32;

  localparam int KIND_BYPASS = 0;
  localparam int KIND_FIRST = 1;
  localparam int KIND_SECOND = 2;
  localparam int KIND_COEFFICIENT = 3;
  localparam int KIND_CONTROL = 4;

  // control flops, as scan_capture.py numbers them
  localparam int LOCAL_RST_N = 0;
  localparam int SAMPLE_STAGE_2 = 1;
  localparam int SAMPLE_STAGE_4 = 2;
  localparam int SAMPLE_STAGE_5 = 3;
  localparam int CHANNEL_P4_0 = 5;
  localparam int CHANNEL_P4_1 = 6;
  localparam int CHANNEL_P5_0 = 7;
  localparam int CHANNEL_P5_1 = 8;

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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // the table from scan_capture.py
  int unsigned length [CHAINS];
  int unsigned longest;
  int entries;
  int kind_of [ENTRIES];
  int part_of [ENTRIES];
  int collar_of [ENTRIES];
  int bit_of [ENTRIES];
  int chain_of [ENTRIES];
  int distance_of [ENTRIES];
  bit invert_in [ENTRIES];
  bit invert_out [ENTRIES];

  // what is loaded and what comes out, per chain and distance from the scan-out port
  logic load [CHAINS][LONGEST];
  logic unload [CHAINS][LONGEST];

  // the words each round loads and the SRAM inputs at its capture edge
  logic [31:0] loaded_bypass [PARTITIONS][COLLARS];
  logic [1:0]  loaded_p4 [PARTITIONS];
  logic [1:0]  loaded_p5 [PARTITIONS];
  // the same as they stood at the last capture edge, which judge compares with
  logic [31:0] captured_bypass [PARTITIONS][COLLARS];
  logic [1:0]  captured_p4 [PARTITIONS];
  logic [1:0]  captured_p5 [PARTITIONS];
  logic [31:0] sram_sig [PARTITIONS * COLLARS];

  // results per collar
  int captures_checked [PARTITIONS][COLLARS];
  int capture_errors [PARTITIONS][COLLARS];
  int reads_checked [PARTITIONS][COLLARS];
  int read_errors [PARTITIONS][COLLARS];
  int bypass_bits [PARTITIONS][COLLARS];
  bit distinct [PARTITIONS][COLLARS][logic [31:0]];
  int reported;

  function automatic logic [31:0] compress(logic ce, logic we, logic [7:0] addr, logic [127:0] wdata);
    return wdata[31:0] ^ wdata[63:32] ^ wdata[95:64] ^ wdata[127:96] ^ {22'd0, ce, we, addr};
  endfunction

  function automatic string collar_name(int p, int m);
    return $sformatf("u_part%0d.%s", p, m == 4 ? "u_coef" : $sformatf("u_dly%0d", m));
  endfunction

  task automatic read_table(string path);
    int file;
    int code;
    int value;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      code = $fscanf(file, "%d", value);
      if (code != 1 || value <= 0 || value > LONGEST) $fatal(1, "%s: chain %0d length unreadable", path, chain);
      length[chain] = value;
      if (value > longest) longest = value;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      code = $fscanf(file, "%d", value);
    code = $fscanf(file, "%d", entries);
    if (code != 1 || entries <= 0 || entries > ENTRIES) $fatal(1, "%s: entry count unreadable", path);
    for (int e = 0; e < entries; e++) begin
      int fields [8];
      for (int f = 0; f < 8; f++) begin
        code = $fscanf(file, "%d", fields[f]);
        if (code != 1) $fatal(1, "%s: entry %0d unreadable", path, e);
      end
      kind_of[e] = fields[0];
      part_of[e] = fields[1];
      collar_of[e] = fields[2];
      bit_of[e] = fields[3];
      chain_of[e] = fields[4];
      distance_of[e] = fields[5];
      invert_in[e] = fields[6][0];
      invert_out[e] = fields[7][0];
      if (fields[4] < 0 || fields[4] >= CHAINS || fields[5] < 0 || fields[5] >= int'(length[fields[4]]))
        $fatal(1, "%s: entry %0d outside its chain", path, e);
    end
    $fclose(file);
  endtask

  // the value a flop is to hold: set the bit that reaches it after longest shifts
  function automatic void put(int e, logic value);
    load[chain_of[e]][longest - length[chain_of[e]] + distance_of[e]] = value ^ invert_in[e];
  endfunction

  // the value a flop held when the shift-out began
  function automatic logic got(int e);
    return unload[chain_of[e]][distance_of[e]] ^ invert_out[e];
  endfunction

  int unsigned seed;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic make_load(int round);
    logic [31:0] word;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int k = 0; k < longest; k++)
        load[chain][k] = round == 0 ? 1'b0 : round == 1 ? 1'b1 : random_word()[0];
    for (int p = 0; p < PARTITIONS; p++) begin
      loaded_p4[p] = 2'((round + p) % 4);
      loaded_p5[p] = 2'((round + p + 1 + round / 4) % 4);
      for (int m = 0; m < COLLARS; m++)
        loaded_bypass[p][m] = random_word();
    end
    for (int e = 0; e < entries; e++) begin
      case (kind_of[e])
        KIND_BYPASS: put(e, loaded_bypass[part_of[e]][collar_of[e]][bit_of[e]]);
        KIND_CONTROL:
          case (bit_of[e])
            LOCAL_RST_N, SAMPLE_STAGE_2, SAMPLE_STAGE_4, SAMPLE_STAGE_5: put(e, 1'b1);
            CHANNEL_P4_0: put(e, loaded_p4[part_of[e]][0]);
            CHANNEL_P4_1: put(e, loaded_p4[part_of[e]][1]);
            CHANNEL_P5_0: put(e, loaded_p5[part_of[e]][0]);
            CHANNEL_P5_1: put(e, loaded_p5[part_of[e]][1]);
            default: ;
          endcase
        default: ;
      endcase
    end
  endtask

  // the SRAM models' pins just before the capture edge
  task automatic sample_srams(int round);
    sram_sig[0] = compress(dut.u_part0.\u_dly0.u_mem .ce_in, dut.u_part0.\u_dly0.u_mem .we_in, dut.u_part0.\u_dly0.u_mem .addr_in, dut.u_part0.\u_dly0.u_mem .wd_in);
    sram_sig[1] = compress(dut.u_part0.\u_dly1.u_mem .ce_in, dut.u_part0.\u_dly1.u_mem .we_in, dut.u_part0.\u_dly1.u_mem .addr_in, dut.u_part0.\u_dly1.u_mem .wd_in);
    sram_sig[2] = compress(dut.u_part0.\u_dly2.u_mem .ce_in, dut.u_part0.\u_dly2.u_mem .we_in, dut.u_part0.\u_dly2.u_mem .addr_in, dut.u_part0.\u_dly2.u_mem .wd_in);
    sram_sig[3] = compress(dut.u_part0.\u_dly3.u_mem .ce_in, dut.u_part0.\u_dly3.u_mem .we_in, dut.u_part0.\u_dly3.u_mem .addr_in, dut.u_part0.\u_dly3.u_mem .wd_in);
    sram_sig[4] = compress(dut.u_part0.\u_coef.u_mem .ce_in, dut.u_part0.\u_coef.u_mem .we_in, dut.u_part0.\u_coef.u_mem .addr_in, dut.u_part0.\u_coef.u_mem .wd_in);
    sram_sig[5] = compress(dut.u_part1.\u_dly0.u_mem .ce_in, dut.u_part1.\u_dly0.u_mem .we_in, dut.u_part1.\u_dly0.u_mem .addr_in, dut.u_part1.\u_dly0.u_mem .wd_in);
    sram_sig[6] = compress(dut.u_part1.\u_dly1.u_mem .ce_in, dut.u_part1.\u_dly1.u_mem .we_in, dut.u_part1.\u_dly1.u_mem .addr_in, dut.u_part1.\u_dly1.u_mem .wd_in);
    sram_sig[7] = compress(dut.u_part1.\u_dly2.u_mem .ce_in, dut.u_part1.\u_dly2.u_mem .we_in, dut.u_part1.\u_dly2.u_mem .addr_in, dut.u_part1.\u_dly2.u_mem .wd_in);
    sram_sig[8] = compress(dut.u_part1.\u_dly3.u_mem .ce_in, dut.u_part1.\u_dly3.u_mem .we_in, dut.u_part1.\u_dly3.u_mem .addr_in, dut.u_part1.\u_dly3.u_mem .wd_in);
    sram_sig[9] = compress(dut.u_part1.\u_coef.u_mem .ce_in, dut.u_part1.\u_coef.u_mem .we_in, dut.u_part1.\u_coef.u_mem .addr_in, dut.u_part1.\u_coef.u_mem .wd_in);
    sram_sig[10] = compress(dut.u_part2.\u_dly0.u_mem .ce_in, dut.u_part2.\u_dly0.u_mem .we_in, dut.u_part2.\u_dly0.u_mem .addr_in, dut.u_part2.\u_dly0.u_mem .wd_in);
    sram_sig[11] = compress(dut.u_part2.\u_dly1.u_mem .ce_in, dut.u_part2.\u_dly1.u_mem .we_in, dut.u_part2.\u_dly1.u_mem .addr_in, dut.u_part2.\u_dly1.u_mem .wd_in);
    sram_sig[12] = compress(dut.u_part2.\u_dly2.u_mem .ce_in, dut.u_part2.\u_dly2.u_mem .we_in, dut.u_part2.\u_dly2.u_mem .addr_in, dut.u_part2.\u_dly2.u_mem .wd_in);
    sram_sig[13] = compress(dut.u_part2.\u_dly3.u_mem .ce_in, dut.u_part2.\u_dly3.u_mem .we_in, dut.u_part2.\u_dly3.u_mem .addr_in, dut.u_part2.\u_dly3.u_mem .wd_in);
    sram_sig[14] = compress(dut.u_part2.\u_coef.u_mem .ce_in, dut.u_part2.\u_coef.u_mem .we_in, dut.u_part2.\u_coef.u_mem .addr_in, dut.u_part2.\u_coef.u_mem .wd_in);
    sram_sig[15] = compress(dut.u_part3.\u_dly0.u_mem .ce_in, dut.u_part3.\u_dly0.u_mem .we_in, dut.u_part3.\u_dly0.u_mem .addr_in, dut.u_part3.\u_dly0.u_mem .wd_in);
    sram_sig[16] = compress(dut.u_part3.\u_dly1.u_mem .ce_in, dut.u_part3.\u_dly1.u_mem .we_in, dut.u_part3.\u_dly1.u_mem .addr_in, dut.u_part3.\u_dly1.u_mem .wd_in);
    sram_sig[17] = compress(dut.u_part3.\u_dly2.u_mem .ce_in, dut.u_part3.\u_dly2.u_mem .we_in, dut.u_part3.\u_dly2.u_mem .addr_in, dut.u_part3.\u_dly2.u_mem .wd_in);
    sram_sig[18] = compress(dut.u_part3.\u_dly3.u_mem .ce_in, dut.u_part3.\u_dly3.u_mem .we_in, dut.u_part3.\u_dly3.u_mem .addr_in, dut.u_part3.\u_dly3.u_mem .wd_in);
    sram_sig[19] = compress(dut.u_part3.\u_coef.u_mem .ce_in, dut.u_part3.\u_coef.u_mem .we_in, dut.u_part3.\u_coef.u_mem .addr_in, dut.u_part3.\u_coef.u_mem .wd_in);
    sram_sig[20] = compress(dut.u_part4.\u_dly0.u_mem .ce_in, dut.u_part4.\u_dly0.u_mem .we_in, dut.u_part4.\u_dly0.u_mem .addr_in, dut.u_part4.\u_dly0.u_mem .wd_in);
    sram_sig[21] = compress(dut.u_part4.\u_dly1.u_mem .ce_in, dut.u_part4.\u_dly1.u_mem .we_in, dut.u_part4.\u_dly1.u_mem .addr_in, dut.u_part4.\u_dly1.u_mem .wd_in);
    sram_sig[22] = compress(dut.u_part4.\u_dly2.u_mem .ce_in, dut.u_part4.\u_dly2.u_mem .we_in, dut.u_part4.\u_dly2.u_mem .addr_in, dut.u_part4.\u_dly2.u_mem .wd_in);
    sram_sig[23] = compress(dut.u_part4.\u_dly3.u_mem .ce_in, dut.u_part4.\u_dly3.u_mem .we_in, dut.u_part4.\u_dly3.u_mem .addr_in, dut.u_part4.\u_dly3.u_mem .wd_in);
    sram_sig[24] = compress(dut.u_part4.\u_coef.u_mem .ce_in, dut.u_part4.\u_coef.u_mem .we_in, dut.u_part4.\u_coef.u_mem .addr_in, dut.u_part4.\u_coef.u_mem .wd_in);
    sram_sig[25] = compress(dut.u_part5.\u_dly0.u_mem .ce_in, dut.u_part5.\u_dly0.u_mem .we_in, dut.u_part5.\u_dly0.u_mem .addr_in, dut.u_part5.\u_dly0.u_mem .wd_in);
    sram_sig[26] = compress(dut.u_part5.\u_dly1.u_mem .ce_in, dut.u_part5.\u_dly1.u_mem .we_in, dut.u_part5.\u_dly1.u_mem .addr_in, dut.u_part5.\u_dly1.u_mem .wd_in);
    sram_sig[27] = compress(dut.u_part5.\u_dly2.u_mem .ce_in, dut.u_part5.\u_dly2.u_mem .we_in, dut.u_part5.\u_dly2.u_mem .addr_in, dut.u_part5.\u_dly2.u_mem .wd_in);
    sram_sig[28] = compress(dut.u_part5.\u_dly3.u_mem .ce_in, dut.u_part5.\u_dly3.u_mem .we_in, dut.u_part5.\u_dly3.u_mem .addr_in, dut.u_part5.\u_dly3.u_mem .wd_in);
    sram_sig[29] = compress(dut.u_part5.\u_coef.u_mem .ce_in, dut.u_part5.\u_coef.u_mem .we_in, dut.u_part5.\u_coef.u_mem .addr_in, dut.u_part5.\u_coef.u_mem .wd_in);
    sram_sig[30] = compress(dut.u_part6.\u_dly0.u_mem .ce_in, dut.u_part6.\u_dly0.u_mem .we_in, dut.u_part6.\u_dly0.u_mem .addr_in, dut.u_part6.\u_dly0.u_mem .wd_in);
    sram_sig[31] = compress(dut.u_part6.\u_dly1.u_mem .ce_in, dut.u_part6.\u_dly1.u_mem .we_in, dut.u_part6.\u_dly1.u_mem .addr_in, dut.u_part6.\u_dly1.u_mem .wd_in);
    sram_sig[32] = compress(dut.u_part6.\u_dly2.u_mem .ce_in, dut.u_part6.\u_dly2.u_mem .we_in, dut.u_part6.\u_dly2.u_mem .addr_in, dut.u_part6.\u_dly2.u_mem .wd_in);
    sram_sig[33] = compress(dut.u_part6.\u_dly3.u_mem .ce_in, dut.u_part6.\u_dly3.u_mem .we_in, dut.u_part6.\u_dly3.u_mem .addr_in, dut.u_part6.\u_dly3.u_mem .wd_in);
    sram_sig[34] = compress(dut.u_part6.\u_coef.u_mem .ce_in, dut.u_part6.\u_coef.u_mem .we_in, dut.u_part6.\u_coef.u_mem .addr_in, dut.u_part6.\u_coef.u_mem .wd_in);
    sram_sig[35] = compress(dut.u_part7.\u_dly0.u_mem .ce_in, dut.u_part7.\u_dly0.u_mem .we_in, dut.u_part7.\u_dly0.u_mem .addr_in, dut.u_part7.\u_dly0.u_mem .wd_in);
    sram_sig[36] = compress(dut.u_part7.\u_dly1.u_mem .ce_in, dut.u_part7.\u_dly1.u_mem .we_in, dut.u_part7.\u_dly1.u_mem .addr_in, dut.u_part7.\u_dly1.u_mem .wd_in);
    sram_sig[37] = compress(dut.u_part7.\u_dly2.u_mem .ce_in, dut.u_part7.\u_dly2.u_mem .we_in, dut.u_part7.\u_dly2.u_mem .addr_in, dut.u_part7.\u_dly2.u_mem .wd_in);
    sram_sig[38] = compress(dut.u_part7.\u_dly3.u_mem .ce_in, dut.u_part7.\u_dly3.u_mem .we_in, dut.u_part7.\u_dly3.u_mem .addr_in, dut.u_part7.\u_dly3.u_mem .wd_in);
    sram_sig[39] = compress(dut.u_part7.\u_coef.u_mem .ce_in, dut.u_part7.\u_coef.u_mem .we_in, dut.u_part7.\u_coef.u_mem .addr_in, dut.u_part7.\u_coef.u_mem .wd_in);
    // an unknown pin would make the comparison meaningless
    for (int k = 0; k < PARTITIONS * COLLARS; k++) begin
      if ($isunknown(sram_sig[k]))
        mismatch(k / 5, k % 5, $sformatf("round %0d: SRAM inputs unknown at the capture edge, compressing to %08h", round, sram_sig[k]));
      distinct[k / 5][k % 5][sram_sig[k]] = 1'b1;
    end
  endtask

  function automatic void mismatch(int p, int m, string what);
    if (reported < 40) $error("%s: %s", collar_name(p, m), what);
    reported++;
  endfunction

  task automatic judge(int round);
    logic [127:0] word;
    logic expected;
    logic seen;
    int read_collar;
    bit read_bad [PARTITIONS][COLLARS];
    bit read_used [PARTITIONS][COLLARS];
    bit capture_bad [PARTITIONS][COLLARS];
    foreach (read_bad[p, m]) begin
      read_bad[p][m] = 1'b0;
      read_used[p][m] = 1'b0;
      capture_bad[p][m] = 1'b0;
    end
    for (int e = 0; e < entries; e++) begin
      int p;
      p = part_of[e];
      seen = got(e);
      case (kind_of[e])
        KIND_BYPASS: begin
          expected = sram_sig[5 * p + collar_of[e]][bit_of[e]];
          if (seen !== expected) begin
            capture_bad[p][collar_of[e]] = 1'b1;
            mismatch(p, collar_of[e], $sformatf("round %0d: bypass[%0d] captured %b, the SRAM inputs compress to %08h",
                                                round, bit_of[e], seen, sram_sig[5 * p + collar_of[e]]));
          end
        end
        KIND_FIRST, KIND_SECOND, KIND_COEFFICIENT: begin
          read_collar = kind_of[e] == KIND_FIRST ? captured_p4[p] : kind_of[e] == KIND_SECOND ? captured_p5[p] : 4;
          word = {4{captured_bypass[p][read_collar]}};
          if (kind_of[e] == KIND_COEFFICIENT)
            expected = word[bit_of[e]];
          else
            expected = word[16 * (bit_of[e] / 14) + bit_of[e] % 14];
          read_used[p][read_collar] = 1'b1;
          if (seen !== expected) begin
            read_bad[p][read_collar] = 1'b1;
            mismatch(p, read_collar, $sformatf("round %0d: %s bit %0d captured %b, the loaded bypass %08h gives %b", round,
                                               kind_of[e] == KIND_FIRST ? "u_window.first_word" : kind_of[e] == KIND_SECOND
                                               ? "u_window.second_word" : "coefficient_word", bit_of[e], seen,
                                               captured_bypass[p][read_collar], expected));
          end
        end
        default: ;
      endcase
    end
    foreach (read_bad[p, m]) begin
      captures_checked[p][m]++;
      capture_errors[p][m] += capture_bad[p][m];
      reads_checked[p][m] += read_used[p][m];
      read_errors[p][m] += read_bad[p][m];
    end
  endtask

  initial begin
    string path;
    int rounds;
    int failed;
    int counts [PARTITIONS][COLLARS][5];

    if (!$value$plusargs("table=%s", path)) $fatal(1, "no +table=FILE given");
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 8;
    if (rounds < 2 || rounds > ROUNDS_MOST) $fatal(1, "rounds %0d, from 2 to %0d", rounds, ROUNDS_MOST);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ seed;
    read_table(path);

    // every collar must have its bypass flops, and every partition its read registers and controls
    foreach (counts[p, m, k]) counts[p][m][k] = 0;
    for (int e = 0; e < entries; e++)
      counts[part_of[e]][kind_of[e] == KIND_BYPASS ? collar_of[e] : 0][kind_of[e]]++;
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int m = 0; m < COLLARS; m++) begin
        bypass_bits[p][m] = counts[p][m][KIND_BYPASS];
        if (bypass_bits[p][m] != 32) $fatal(1, "%s: %0d bypass flops in the table", collar_name(p, m), bypass_bits[p][m]);
      end
      if (counts[p][0][KIND_FIRST] != 112 || counts[p][0][KIND_SECOND] != 98 || counts[p][0][KIND_COEFFICIENT] != 121
          || counts[p][0][KIND_CONTROL] < 9)
        $fatal(1, "u_part%0d: %0d first_word, %0d second_word, %0d coefficient_word and %0d control flops in the table", p,
               counts[p][0][KIND_FIRST], counts[p][0][KIND_SECOND], counts[p][0][KIND_COEFFICIENT], counts[p][0][KIND_CONTROL]);
    end
    foreach (captures_checked[p, m]) begin
      captures_checked[p][m] = 0;
      capture_errors[p][m] = 0;
      reads_checked[p][m] = 0;
      read_errors[p][m] = 0;
    end
    reported = 0;
    $display("%0d port chains of up to %0d flops, %0d flops loaded or read, %0d rounds", CHAINS, longest, entries, rounds);

    // scan mode, every other input held
    rst_n = 1'b1;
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

    // inputs change and outputs are sampled just after the falling edge
    @(negedge clk);
    #1;
    for (int round = 0; round <= rounds; round++) begin
      if (round < rounds)
        make_load(round);
      for (int k = 0; k < longest; k++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          unload[chain][k] = tst_scan_out[chain];
          tst_scan_in[chain] = round < rounds ? load[chain][k] : 1'b0;
        end
        @(posedge clk);
        @(negedge clk);
        #1;
      end
      if (round > 0)
        judge(round - 1);
      if (round < rounds) begin
        // capture
        tst_scan_en = 1'b0;
        #1;
        sample_srams(round);
        captured_bypass = loaded_bypass;
        captured_p4 = loaded_p4;
        captured_p5 = loaded_p5;
        @(posedge clk);
        @(negedge clk);
        tst_scan_en = 1'b1;
        #1;
      end
    end

    failed = 0;
    for (int p = 0; p < PARTITIONS; p++)
      for (int m = 0; m < COLLARS; m++) begin
        $display("collar %-14s signature %2d bits: %0d of %0d captures right (%0d distinct);  read path: %0d of %0d loads right  %s",
                 collar_name(p, m), bypass_bits[p][m], captures_checked[p][m] - capture_errors[p][m], captures_checked[p][m],
                 distinct[p][m].num(),
                 reads_checked[p][m] - read_errors[p][m], reads_checked[p][m],
                 capture_errors[p][m] == 0 && read_errors[p][m] == 0 && reads_checked[p][m] > 0 ? "pass" : "FAIL");
        if (capture_errors[p][m] != 0 || read_errors[p][m] != 0 || reads_checked[p][m] == 0) failed++;
      end
    if (failed != 0) $fatal(1, "%0d of %0d collars failed", failed, PARTITIONS * COLLARS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
