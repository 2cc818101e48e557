module cwd_sram_collar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tst_mode,
  input  logic         tst_scan_en,
  input  logic         bist_select,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata,
  input  logic         bist_check,
  input  logic [127:0] bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] mem_rdata;
  logic [31:0]  input_signature;
  (* keep *) logic [31:0]  bypass;
  logic         capture_clk;
  logic         mem_clk;

  // input select, from the partition's register that hands the macro to the engine once every functional access
  // has completed
  assign mem_ce = bist_select ? bist_ce : ce;
  assign mem_we = bist_select ? bist_we : we;
  assign mem_addr = bist_select ? bist_addr : addr;
  assign mem_wdata = bist_select ? bist_wdata : wdata;

  // the macro takes an edge only in cycles that access it, and in every cycle in test mode, so that shift and
  // capture see it as before
  cwd_clock_gate u_mem_gate (
    .clk         (clk),
    .enable      (mem_ce),
    .rst_n       (rst_n),
    .test_enable (tst_mode),
    .gated_clk   (mem_clk)
  );

  fakeram_256x128 u_mem (
    .rd_out  (mem_rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (mem_clk),
    .ce_in   (mem_ce)
  );

  // sticky comparator
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mem_rdata != bist_expect) begin
      bist_fail <= 1'b1;
    end
  end

  // scan bypass
  assign input_signature = mem_wdata[31:0] ^ mem_wdata[63:32] ^ mem_wdata[95:64] ^ mem_wdata[127:96] ^ {22'd0, mem_ce, mem_we, mem_addr};

  // loaded in capture cycles only, and shifted through the gate's test enable; kept whole, since bits that no
  // register behind a read port takes are still read through the chains
  cwd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (tst_mode & ~tst_scan_en),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bypass <= input_signature;
  end

  assign rdata = tst_mode ? {4{bypass}} : mem_rdata;

endmodule
