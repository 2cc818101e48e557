`timescale 1ns/1ps

module cwd_sram_gate_check (
  input logic         clk,
  input logic         gated_clk,
  input logic         ce,
  input logic         rst_n,
  input logic         tst_mode,
  input logic         we,
  input logic [7:0]   addr,
  input logic [127:0] wdata,
  input logic [127:0] rdata
);

  localparam int REPORTS = 8;

  string   place;
  longint  cycles;
  longint  enabled;
  longint  missed;
  longint  idle;
  longint  opened;
  longint  stray;
  longint  compared;
  longint  differ;
  int      reports;
  realtime clock_edge;
  realtime gated_edge;
  int      gated_rises;
  logic    ce_at_edge;
  logic    idle_at_edge;

  initial begin
    place = $sformatf("%m");
    for (int i = place.len() - 1; i > 0; i--)
      if (place.getc(i) == ".") begin
        place = place.substr(0, i - 1);
        break;
      end
    cycles = 0;
    enabled = 0;
    missed = 0;
    idle = 0;
    opened = 0;
    stray = 0;
    compared = 0;
    differ = 0;
    reports = 0;
    clock_edge = -1.0;
    gated_edge = -1.0;
    gated_rises = 0;
    ce_at_edge = 1'b0;
    idle_at_edge = 1'b0;
  end

  task automatic report(string message);
    if (reports < REPORTS)
      $error("sram gate check: %s: %s", place, message);
    else if (reports == REPORTS)
      $error("sram gate check: %s: further misses counted only", place);
    reports++;
  endtask

  // shadow memory on the free-running clock
  logic [127:0] shadow [0:255];
  logic [127:0] shadow_out;

  // a stuck bit that the model injects under +bist_fault is copied, so the shadow stores what the macro stores
  function automatic logic [127:0] stored(logic [7:0] word, logic [127:0] data);
    if (u_mem.fault_enabled && word == u_mem.fault_word)
      return u_mem.fault_value ? data | u_mem.fault_mask : data & ~u_mem.fault_mask;
    return data;
  endfunction

  always @(posedge clk) begin
    if (ce !== 1'b0 && $isunknown({ce, we, addr})) begin
      shadow_out <= 'x;
      if (we !== 1'b0)
        for (int i = 0; i < 256; i++)
          shadow[i] <= 'x;
    end else if (ce) begin
      if (we)
        shadow[addr] <= stored(addr, wdata);
      shadow_out <= shadow[addr];
    end
  end

  // edges of both clocks
  always @(posedge clk) begin
    clock_edge = $realtime;
    ce_at_edge = $sampled(ce);
    idle_at_edge = $sampled(ce) === 1'b0 && $sampled(rst_n) === 1'b1 && $sampled(tst_mode) === 1'b0;
    cycles++;
  end

  always @(posedge gated_clk) begin
    gated_edge = $realtime;
    gated_rises++;
  end

  // bits that the shadow knows must match; an x from the gated macro where the shadow has a value is a miss too
  function automatic bit agrees(logic [127:0] gated, logic [127:0] reference);
    if (gated === reference)
      return 1'b1;
    for (int i = 0; i < 128; i++)
      if (!$isunknown(reference[i]) && gated[i] !== reference[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // judged mid-cycle, once both rises of the cycle and the read data are settled
  always @(negedge clk) begin
    if (clock_edge >= 0.0) begin
      if (ce_at_edge === 1'b1) begin
        enabled++;
        if (gated_edge != clock_edge) begin
          missed++;
          report($sformatf("ce_in high at the clk rise at %0.3f ns, but u_mem.clk did not rise", clock_edge));
        end
      end
      // out of reset and test mode, a cycle without an access must not clock the macro
      if (idle_at_edge) begin
        idle++;
        if (gated_edge == clock_edge) begin
          opened++;
          report($sformatf("ce_in low outside reset and test mode at the clk rise at %0.3f ns, but u_mem.clk rose", clock_edge));
        end
      end
      if (gated_rises > 1 || (gated_rises == 1 && gated_edge != clock_edge)) begin
        stray++;
        report($sformatf("u_mem.clk rose at %0.3f ns, away from the clk rise at %0.3f ns", gated_edge, clock_edge));
      end

      if (!$isunknown(shadow_out))
        compared++;
      if (!agrees(rdata, shadow_out)) begin
        differ++;
        report($sformatf("u_mem.rd_out %032h after the clk rise at %0.3f ns, with an ungated clock %032h", rdata, clock_edge, shadow_out));
      end
    end
    gated_rises = 0;
  end

  // summary and contents
  final begin
    int words_differ;
    words_differ = 0;
    for (int i = 0; i < 256; i++)
      if (!agrees(u_mem.memory[i], shadow[i]))
        words_differ++;
    $display("sram gate check: %s: %0d cycles, %0d enabled, %0d missed, %0d idle, %0d opened, %0d stray, %0d outputs compared, %0d differ, %0d words differ",
             place, cycles, enabled, missed, idle, opened, stray, compared, differ, words_differ);
    if (missed + opened + stray + differ > 0 || words_differ > 0)
      $error("sram gate check: %s: %0d missed edges, %0d edges without an access, %0d stray edges, %0d outputs and %0d words differ from an ungated macro",
             place, missed, opened, stray, differ, words_differ);
  end

endmodule

bind cwd_sram_collar cwd_sram_gate_check u_sram_gate_check (
  .clk       (clk),
  .gated_clk (u_mem.clk),
  .ce        (u_mem.ce_in),
  .rst_n     (rst_n),
  .tst_mode  (tst_mode),
  .we        (u_mem.we_in),
  .addr      (u_mem.addr_in),
  .wdata     (u_mem.wd_in),
  .rdata     (u_mem.rd_out)
);
