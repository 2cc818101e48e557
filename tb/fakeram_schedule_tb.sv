`timescale 1ns/1ps

// a delay-line slot as in the collar: the macro behind its clock gate
module fakeram_schedule_slot (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic mem_clk;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (mem_clk),
    .ENA  (ce | ~rst_n),
    .SE   (1'b0),
    .CLK  (clk)
  );

  fakeram_256x128 u_mem (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (mem_clk),
    .ce_in   (ce)
  );

endmodule

module fakeram_schedule_tb;

  localparam int GROUPS = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  fakeram_schedule_slot u_dly0 (
    .clk   (clk),
    .rst_n (rst_n),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  always #0.5 clk = ~clk;

  longint cycle = 0;
  longint gated_edges = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge u_dly0.mem_clk)
    gated_edges++;

  // expected contents and read data
  logic [127:0] expected [0:255];
  logic [127:0] read_expect [$];
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int reads_checked = 0;

  // the read of the cycle before is judged at the falling edge that starts the next one
  task automatic next_cycle();
    @(negedge clk);
    if (read_expect.size() > 0) begin
      if (read_expect[0] !== 'x && rdata !== read_expect[0]) begin
        errors++;
        $display("ERROR cycle %0d: rd_out %032h, expected %032h", cycle, rdata, read_expect[0]);
      end else if (read_expect[0] !== 'x) begin
        reads_checked++;
      end
      void'(read_expect.pop_front());
    end
  endtask

  task automatic access(logic write, logic [7:0] word);
    next_cycle();
    ce = 1'b1;
    we = write;
    addr = word;
    wdata = {4{$urandom}};
    if (write) begin
      expected[word] = wdata;
      writes++;
    end else begin
      read_expect.push_back(expected[word]);
      reads++;
    end
  endtask

  task automatic idle(int count);
    repeat (count) begin
      next_cycle();
      ce = 1'b0;
      we = 1'b0;
    end
  endtask

  // two reads in consecutive cycles, then two free cycles, the first of which takes a write in every other group
  task automatic legal_group(int group);
    access(1'b0, 8'(group * 3));
    access(1'b0, 8'(group * 3 + 1));
    if (group % 2 == 0) begin
      access(1'b1, 8'(group * 3 + 2));
      idle(1);
    end else begin
      idle(2);
    end
  endtask

  initial begin
    string schedule;
    void'($urandom(7));
    if (!$value$plusargs("schedule=%s", schedule))
      schedule = "legal";
    $display("schedule %s", schedule);
    for (int i = 0; i < 256; i++)
      expected[i] = 'x;

    // every word written while the gate is open, as in reset, which also arms the model's check
    idle(16);
    for (int word = 0; word < 256; word++)
      access(1'b1, 8'(word));
    idle(16);
    rst_n = 1'b1;
    idle(4);

    case (schedule)
      "legal": begin
        for (int group = 0; group < GROUPS; group++)
          legal_group(group);
      end
      "burst": begin
        for (int group = 0; group < 8; group++)
          legal_group(group);
        for (int i = 0; i < 4; i++) begin
          access(1'b0, 8'($urandom));
          if (i == 0)
            $display("four accesses in consecutive cycles from the clk rise at %0.1f ns", $realtime + 0.5);
        end
        idle(4);
        for (int group = 8; group < 16; group++)
          legal_group(group);
      end
      default: begin
        errors++;
        $display("ERROR: no schedule called %s", schedule);
      end
    endcase
    idle(4);

    $display("%0d cycles, %0d edges of the gated clock, %0d reads (%0d checked), %0d writes",
             cycle, gated_edges, reads, reads_checked, writes);
    if (errors == 0 && reads_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
