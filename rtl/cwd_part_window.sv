module cwd_part_window #(
  parameter int TAPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  tst_scan_en,
  input  logic [8:0]            base,
  input  logic [8:0]            delay,
  input  logic [1:0]            row,
  input  logic                  read_p3,
  input  logic                  read_p4,
  input  logic                  read_p5,
  input  logic                  live_p6,
  input  logic                  fill_p6,
  input  logic                  reply_p6,
  input  logic [127:0]          first_data,
  input  logic [127:0]          second_data,
  output logic [7:0]            address_a,
  output logic [7:0]            address_b,
  output logic [TAPS-1:0][13:0] window
);

  // lowest position of word A that can reach a tap
  localparam int LOW = 8 - TAPS;

  logic [8:0]            oldest;
  logic [2:0]            offset_p4;
  logic [2:0]            offset_p5;
  logic [2:0]            offset_p6;
  logic [7:LOW][13:0]    first_word;
  logic [6:0][13:0]      second_word;
  logic [TAPS-1:0][13:0] shifted;
  logic [TAPS-1:0][13:0] aligned;
  logic [TAPS-1:0][13:0] selected;
  logic                  p4_clk;
  logic                  p5_clk;
  logic                  p6_clk;
  logic                  p7_clk;

  // word addresses
  assign oldest = base - delay;
  assign address_a = {row, oldest[8:3]};

  cwd_clock_gate u_p4_gate (
    .clk         (clk),
    .enable      (read_p3),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (p4_clk)
  );

  always_ff @(posedge p4_clk) begin
    address_b <= {row, oldest[8:3] + 6'd1};
    offset_p4 <= oldest[2:0];
  end

  // word A
  cwd_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (read_p4),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge p5_clk) begin
    for (int position = LOW; position < 8; position++) begin
      first_word[position] <= first_data[16 * position +: 14];
    end
    offset_p5 <= offset_p4;
  end

  // tap k takes position 7 - k + offset of word A while that is within the word
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      shifted[k] = first_word[7];
      for (int offset = 0; offset < k; offset++) begin
        if (offset_p5 == 3'(offset)) begin
          shifted[k] = first_word[7 - k + offset];
        end
      end
    end
  end

  // word A + 1
  cwd_clock_gate u_p6_gate (
    .clk         (clk),
    .enable      (read_p5),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge p6_clk) begin
    for (int position = 0; position < 7; position++) begin
      second_word[position] <= second_data[16 * position +: 14];
    end
    aligned <= shifted;
    offset_p6 <= offset_p5;
  end

  // window
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      selected[k] = aligned[k];
      for (int offset = k + 1; offset < 8; offset++) begin
        if (offset_p6 == 3'(offset)) begin
          selected[k] = second_word[offset - 1 - k];
        end
      end
      if (!fill_p6) begin
        selected[k] = 14'd0;
      end
    end
    // a read reply passes the filter as tap 0 times 64, which the rounding shift undoes
    if (reply_p6) begin
      selected[0] = 14'd64;
    end
  end

  cwd_clock_gate u_p7_gate (
    .clk         (clk),
    .enable      (live_p6),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (p7_clk)
  );

  always_ff @(posedge p7_clk) begin
    window <= selected;
  end

endmodule
