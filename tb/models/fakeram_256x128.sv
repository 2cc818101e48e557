module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  // fault injection
  logic         fault_enabled;
  logic         fault_value;
  logic [7:0]   fault_word;
  logic [127:0] fault_mask;

  function automatic int digits_at(string path, int position);
    int value;
    byte character;
    value = -1;
    while (position < path.len()) begin
      character = path.getc(position);
      if (character < "0" || character > "9") begin
        break;
      end
      if (value < 0) begin
        value = 0;
      end
      value = value * 10 + int'(character) - 48;
      position++;
    end
    return value;
  endfunction

  // macro index 5p+m, taken from names such as u_part3.u_dly2.u_mem or u_coef.u_mem
  function automatic int macro_index(string path);
    int partition;
    int macro;
    int value;
    partition = 0;
    macro = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part") begin
        value = digits_at(path, i + 6);
        if (value >= 0) begin
          partition = value;
        end
      end
      if (path.substr(i, i + 4) == "u_dly") begin
        value = digits_at(path, i + 5);
        if (value >= 0) begin
          macro = value;
        end
      end
      if (path.substr(i, i + 5) == "u_coef") begin
        macro = 4;
      end
    end
    if (macro < 0) begin
      return -1;
    end
    return 5 * partition + macro;
  endfunction

  int    target;
  int    stuck;
  int    bit_index;
  int    index;
  string path;

  // a bit stuck at 0 sits one place higher, at the parity opposite to its word's, because both
  // backgrounds hold 0 there and only the complement passes of the march can find it
  initial begin
    fault_enabled = 1'b0;
    fault_value = 1'b1;
    fault_word = '0;
    fault_mask = '0;
    if (!$value$plusargs("bist_stuck=%d", stuck)) begin
      stuck = 1;
    end
    if ($value$plusargs("bist_fault=%d", target)) begin
      path = $sformatf("%m");
      index = macro_index(path);
      if (index >= 0 && index == target) begin
        fault_enabled = 1'b1;
        fault_value = stuck != 0;
        bit_index = (target * 37 + (fault_value ? 0 : 1)) % 128;
        fault_word = 8'((target * 11) % 256);
        fault_mask = 128'd1 << bit_index;
        $display("fakeram_256x128: %s (macro %0d) has bit %0d of word %0d stuck at %0d", path, index, bit_index, fault_word, fault_value);
      end
    end
  end

  // access pattern of the functional ports
  localparam int SETTLE_CYCLES = 64;

  bit      access_check;
  int      role;
  int      cycles;
  int      gap;
  realtime last_edge;
  realtime period;
  int      enabled_run;
  bit      enabled_before;
  bit      wrote_before;
  bit      memory_test;
  bit      reported;
  string   place;

  // a scan flush drives the memory pins from its chains, so only the benches' runs, which all name a +test, are judged
  initial begin
    place = $sformatf("%m");
    role = macro_index(place);
    access_check = role >= 0 && $test$plusargs("test=");
    cycles = 0;
    last_edge = 0;
    period = 0;
    enabled_run = 0;
    enabled_before = 1'b0;
    wrote_before = 1'b0;
    memory_test = 1'b0;
    reported = 1'b0;
  end

  task automatic report_access(string message);
    if (!reported)
      $error("fakeram_256x128: %s %s at %0t", place, message, $time);
    reported = 1'b1;
  endtask

  // the clock pin may be gated, so cycles of the free-running clock are counted by the time between edges, in units
  // of the shortest gap seen; the gate is open during reset, which gives that gap before any access is judged
  always @(posedge clk) begin
    bit enabled;
    bit writing;
    if (cycles == 0) begin
      gap = 1;
    end else begin
      if (period == 0 || $realtime - last_edge < period)
        period = $realtime - last_edge;
      gap = int'(($realtime - last_edge) / period);
    end
    last_edge = $realtime;
    cycles += gap;
    if (gap > 1) begin
      enabled_before = 1'b0;
      wrote_before = 1'b0;
    end

    // March C- starts with writes in consecutive cycles, which no functional access makes, and runs without a gap to its end
    enabled = ce_in === 1'b1;
    writing = enabled && we_in === 1'b1;
    if (!enabled || gap > 1)
      memory_test = 1'b0;
    if (writing && wrote_before)
      memory_test = 1'b1;
    enabled_run = enabled ? (enabled_before ? enabled_run + 1 : 1) : 0;

    // delay lines: two reads and at most one write in every four cycles
    if (access_check && cycles > SETTLE_CYCLES && !memory_test) begin
      if (role % 5 != 4 && enabled_run > 3)
        report_access($sformatf("enabled in %0d consecutive cycles", enabled_run));

      // coefficients: a write ends a packet, and nothing reads the word before it
      if (role % 5 == 4 && writing && enabled_before)
        report_access("written straight after another access");
    end

    enabled_before = enabled;
    wrote_before = writing;
  end

  // an unknown address or write enable corrupts the array, as in the kit model
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && $isunknown({ce_in, we_in, addr_in})) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end
    end else if (ce_in) begin
      if (we_in) begin
        if (fault_enabled && addr_in == fault_word && fault_value) begin
          memory[addr_in] <= wd_in | fault_mask;
        end else if (fault_enabled && addr_in == fault_word) begin
          memory[addr_in] <= wd_in & ~fault_mask;
        end else begin
          memory[addr_in] <= wd_in;
        end
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
