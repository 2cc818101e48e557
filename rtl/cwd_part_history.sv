module cwd_part_history (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             tst_scan_en,
  input  logic             active,
  input  logic [13:0]      sample,
  input  logic [13:0]      lane_data,
  input  logic [3:0]       channel,
  input  logic [8:0]       frame,
  input  logic [7:0]       tap_load,
  output logic [7:0][13:0] write_word,
  output logic [3:0]       write_select,
  output logic [7:0]       write_address
);

  logic [15:0][6:0][13:0] stored;
  logic [6:0][13:0]       row_word;
  logic                   complete;

  // samples are kept at 14 bits and sign-extended at the memory port
  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar position = 0; position < 7; position++) begin : g_position
      logic        entry_clk;
      logic [13:0] entry;

      cwd_clock_gate u_gate (
        .clk         (clk),
        .enable      (active && channel == 4'(row) && frame[2:0] == 3'(position)),
        .rst_n       (rst_n),
        .test_enable (tst_scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= sample;
      end

      assign stored[row][position] = entry;
    end
  end

  assign row_word = stored[channel];
  assign complete = active && frame[2:0] == 3'd7;

  // write word, also the tap assembly of a coefficient write
  for (genvar position = 0; position < 8; position++) begin : g_word
    logic        word_clk;
    logic [13:0] value;
    logic [13:0] completed;

    cwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (complete | tap_load[position]),
      .rst_n       (rst_n),
      .test_enable (tst_scan_en),
      .gated_clk   (word_clk)
    );

    if (position == 7) begin : g_last
      assign completed = sample;
    end else begin : g_stored
      assign completed = row_word[position];
    end

    always_ff @(posedge word_clk) begin
      if (tap_load[position]) begin
        value <= lane_data;
      end else begin
        value <= completed;
      end
    end

    assign write_word[position] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 4'd0;
    end else if (complete) begin
      write_select <= 4'd1 << channel[1:0];
    end else begin
      write_select <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {channel[3:2], frame[8:3]};
  end

endmodule
