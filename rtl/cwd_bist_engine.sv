module cwd_bist_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tst_scan_en,
  input  logic         tst_bist_en,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  output logic         bist_check,
  output logic [127:0] bist_expect,
  output logic         bist_clear
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] FIRST_DOWN_ELEMENT = 3'd3;

  // sequence state: the operation now on the memory pins
  logic       running;
  logic       checkerboard;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;

  // operation registers
  logic       write_operation;
  logic       read_operation;
  logic [1:0] data_bits;   // values of the even and odd bit positions
  logic       check;
  logic [1:0] expect_bits;
  logic       final_check;
  logic       clear;
  logic       done;

  // next operation
  logic       next_running;
  logic       next_checkerboard;
  logic [2:0] next_element;
  logic [7:0] next_address;
  logic       next_second_operation;
  logic       next_write;
  logic       next_complement;
  logic [1:0] next_data_bits;
  logic       last_of_address;
  logic       descending;
  logic       last_address;
  logic       last_operation;
  logic       engine_clk;

  assign last_of_address = element == 3'd0 || element == LAST_ELEMENT || second_operation;
  assign descending = element >= FIRST_DOWN_ELEMENT;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_operation = last_of_address && last_address && element == LAST_ELEMENT && checkerboard;

  always_comb begin
    next_running = running;
    next_checkerboard = checkerboard;
    next_element = element;
    next_address = address;
    next_second_operation = 1'b0;

    if (bist_start) begin
      next_running = 1'b1;
      next_checkerboard = 1'b0;
      next_element = 3'd0;
      next_address = 8'd0;
    end else if (running) begin
      if (!last_of_address) begin
        next_second_operation = 1'b1;
      end else if (!last_address) begin
        next_address = descending ? address - 8'd1 : address + 8'd1;
      end else if (element != LAST_ELEMENT) begin
        next_element = element + 3'd1;
        next_address = element + 3'd1 >= FIRST_DOWN_ELEMENT ? 8'd255 : 8'd0;
      end else if (!checkerboard) begin
        next_checkerboard = 1'b1;
        next_element = 3'd0;
        next_address = 8'd0;
      end else begin
        next_running = 1'b0;
      end
    end
  end

  // operation decode
  always_comb begin
    next_write = next_element == 3'd0 || (next_second_operation && next_element != LAST_ELEMENT);
    next_complement = 1'b0;
    if (next_element != 3'd0 && next_element != LAST_ELEMENT) begin
      next_complement = next_second_operation ^ ~next_element[0];
    end
    next_data_bits[0] = (next_checkerboard & ~next_address[0]) ^ next_complement;
    next_data_bits[1] = (next_checkerboard & next_address[0]) ^ next_complement;
  end

  // the gate stays open after tst_bist_en falls until every state bit is cleared
  cwd_clock_gate u_gate (
    .clk         (clk),
    .enable      (tst_bist_en | running | check | final_check | clear | done),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!rst_n || !tst_bist_en) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second_operation <= 1'b0;
      write_operation <= 1'b0;
      read_operation <= 1'b0;
      data_bits <= 2'b00;
      check <= 1'b0;
      expect_bits <= 2'b00;
      final_check <= 1'b0;
      clear <= 1'b0;
      done <= 1'b0;
    end else begin
      running <= next_running;
      checkerboard <= next_checkerboard;
      element <= next_element;
      address <= next_address;
      second_operation <= next_second_operation;
      write_operation <= next_running & next_write;
      read_operation <= next_running & ~next_write;
      data_bits <= next_data_bits;
      check <= read_operation;
      expect_bits <= data_bits;
      final_check <= running & last_operation & ~bist_start;
      clear <= bist_start;
      if (bist_start) begin
        done <= 1'b0;
      end else if (final_check) begin
        done <= 1'b1;
      end
    end
  end

  assign bist_ce = running;
  assign bist_we = write_operation;
  assign bist_addr = address;
  assign bist_wdata = {64{data_bits}};
  assign bist_check = check;
  assign bist_expect = {64{expect_bits}};
  assign bist_clear = clear;
  assign bist_done = done;

endmodule
