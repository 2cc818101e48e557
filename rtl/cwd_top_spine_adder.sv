module cwd_top_spine_adder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0][27:0]    psum_data,
  input  logic [7:0]          psum_valid,
  input  logic [7:0]          psum_reply,
  input  logic                seq_start,
  output logic signed [30:0]  beam_sum,
  output logic                beam_valid,
  output logic                beam_first,
  output logic                beam_reply
);

  localparam int START_DELAY = 35;

  // spine partial-sum registers
  logic [7:0][27:0] part_sum;
  logic [7:0]       part_valid;
  logic [7:0]       part_reply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 8'd0;
      part_reply <= 8'd0;
    end else begin
      part_valid <= psum_valid;
      part_reply <= psum_reply;
    end
  end

  always_ff @(posedge clk) begin
    part_sum <= psum_data;
  end

  // column adders; a reply comes from one partition while the others drive
  // zero, so the adders also carry it to the middle. A frame counts only when
  // every partition presents its partial sum, since the partitions' own
  // synchronizers may end an acquisition one cycle apart on the rise of
  // tst_bist_en and a frame that some of them cut would give a partial beam.
  logic [3:0][28:0] column_sum;
  logic [3:0]       column_valid;
  logic [3:0]       column_reply;
  logic [3:0][28:0] transport_sum;
  logic [3:0]       transport_valid;
  logic [3:0]       transport_reply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 4'd0;
      column_reply <= 4'd0;
      transport_valid <= 4'd0;
      transport_reply <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        column_valid[c] <= part_valid[c] & part_valid[c + 4];
        column_reply[c] <= part_reply[c] | part_reply[c + 4];
      end
      transport_valid <= column_valid;
      transport_reply <= column_reply;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      column_sum[c] <= 29'($signed(part_sum[c])) + 29'($signed(part_sum[c + 4]));
    end
    transport_sum <= column_sum;
  end

  // middle adder
  logic signed [30:0] middle_sum;

  always_comb begin
    middle_sum = 31'sd0;
    for (int c = 0; c < 4; c++) begin
      middle_sum = middle_sum + 31'($signed(transport_sum[c]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_reply <= 1'b0;
    end else begin
      beam_valid <= &transport_valid;
      beam_reply <= |transport_reply;
    end
  end

  always_ff @(posedge clk) begin
    beam_sum <= middle_sum;
  end

  // start flag, from the sequencer output register to the beam-sum register
  logic [START_DELAY-1:0] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[START_DELAY-2:0], seq_start};
    end
  end

  assign beam_first = start_delay[START_DELAY-1];

endmodule
