module cwd_top_outbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_scan_en,
  input  logic        token_valid,
  input  logic        token_part,
  input  logic        token_refuse,
  input  logic        token_lost,
  input  logic        token_refused,
  input  logic [23:0] token_q,
  input  logic [23:0] token_i,
  input  logic        clear_counts,
  input  logic        beam_reply,
  input  logic [13:0] beam_field,
  input  logic        sample_write,
  input  logic [23:0] sample_i,
  input  logic [23:0] sample_q,
  input  logic        dop_ready,
  output logic        dop_valid,
  output logic        dop_reply,
  output logic [23:0] dop_i,
  output logic [23:0] dop_q
);

  // an admitted read's reply is in the beam-sum register 17 cycles after
  // its admission, and in front of the buffer two cycles later
  localparam int REPLY_DELAY = 18;
  localparam int DEPTH = 8;

  // read tokens on their way east, cycles 3 to 5 after the header
  logic        token_valid_3;
  logic        token_valid_4;
  logic        token_valid_5;
  logic        token_part_3;
  logic        token_part_4;
  logic        token_part_5;
  logic        token_refuse_3;
  logic        token_refuse_4;
  logic        token_refuse_5;
  logic        token_lost_3;
  logic        token_lost_4;
  logic        token_refused_3;
  logic        token_refused_4;
  logic [23:0] token_q_3;
  logic [23:0] token_q_4;
  logic [23:0] token_q_5;
  logic [23:0] token_i_3;
  logic [23:0] token_i_4;
  logic [23:0] token_i_5;
  logic        clear_3;
  logic        clear_4;
  logic [15:0] lost_count;
  logic [15:0] refused_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid_3 <= 1'b0;
      token_valid_4 <= 1'b0;
      token_valid_5 <= 1'b0;
      clear_3 <= 1'b0;
      clear_4 <= 1'b0;
    end else begin
      token_valid_3 <= token_valid;
      token_valid_4 <= token_valid_3;
      token_valid_5 <= token_valid_4;
      clear_3 <= clear_counts;
      clear_4 <= clear_3;
    end
  end

  // the counts are read here, where CLEAR reaches them in the same cycle
  always_ff @(posedge clk) begin
    token_part_3 <= token_part;
    token_part_4 <= token_part_3;
    token_part_5 <= token_part_4;
    token_refuse_3 <= token_refuse;
    token_refuse_4 <= token_refuse_3;
    token_refuse_5 <= token_refuse_4;
    token_lost_3 <= token_lost;
    token_lost_4 <= token_lost_3;
    token_refused_3 <= token_refused;
    token_refused_4 <= token_refused_3;
    token_q_3 <= token_q;
    token_q_4 <= token_q_3;
    token_q_5 <= token_q_4;
    token_i_3 <= token_i;
    token_i_4 <= token_i_3;
    if (token_lost_4) begin
      token_i_5 <= {8'd0, lost_count};
    end else if (token_refused_4) begin
      token_i_5 <= {8'd0, refused_count};
    end else begin
      token_i_5 <= token_i_4;
    end
  end

  // admission in cycle 5, reply data waiting in order of admission
  logic [3:0] filled;
  logic [3:0] reserved;
  logic       admit;
  logic       refuse;
  logic       sample_store;
  logic       lost;
  logic [2:0] reply_write_pointer;
  logic [2:0] reply_read_pointer;
  logic [REPLY_DELAY-1:0] admitted;

  assign admit = token_valid_5 & ~token_refuse_5 & ((filled + reserved) != 4'(DEPTH));
  assign refuse = token_valid_5 & ~admit;

  logic [DEPTH-1:0][48:0] reply_entry;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_reply
    logic entry_clk;

    cwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (admit & (reply_write_pointer == 3'(e))),
      .rst_n       (rst_n),
      .test_enable (tst_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [48:0] held;

    always_ff @(posedge entry_clk) begin
      held <= {token_part_5, token_q_5, token_i_5};
    end

    assign reply_entry[e] = held;
  end

  // reply beat
  logic        reply_pop;
  logic [13:0] reply_field;
  logic [48:0] reply_head;
  logic        reply_write;
  logic [48:0] reply_beat;

  assign reply_pop = admitted[REPLY_DELAY-1];
  assign reply_head = reply_entry[reply_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= '0;
      reply_write_pointer <= 3'd0;
      reply_read_pointer <= 3'd0;
      reply_write <= 1'b0;
    end else begin
      admitted <= {admitted[REPLY_DELAY-2:0], admit};
      reply_write_pointer <= reply_write_pointer + 3'(admit);
      reply_read_pointer <= reply_read_pointer + 3'(reply_pop);
      reply_write <= reply_pop;
    end
  end

  always_ff @(posedge clk) begin
    reply_field <= beam_reply ? beam_field : 14'd0;
    if (reply_head[48]) begin
      reply_beat <= {1'b1, reply_head[47:24], 10'd0, reply_field};
    end else begin
      reply_beat <= {1'b1, reply_head[47:0]};
    end
  end

  // Doppler samples take an entry only if one is neither filled nor reserved,
  // counted after this cycle's admission
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] sample_pointer;
  logic       load;
  logic       status_pending;
  logic       show_status;
  logic       pop;

  assign sample_store = sample_write & ((filled + reserved + 4'(admit)) < 4'(DEPTH));
  assign lost = sample_write & ~sample_store;
  assign sample_pointer = write_pointer + 3'(reply_write);

  logic [DEPTH-1:0][48:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_clk;
    logic take_reply;

    assign take_reply = reply_write & (write_pointer == 3'(e));

    cwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_reply | (sample_store & (sample_pointer == 3'(e)))),
      .rst_n       (rst_n),
      .test_enable (tst_scan_en),
      .gated_clk   (entry_clk)
    );

    logic [48:0] held;

    always_ff @(posedge entry_clk) begin
      if (take_reply) begin
        held <= reply_beat;
      end else begin
        held <= {1'b0, sample_q, sample_i};
      end
    end

    assign entry[e] = held;
  end

  // output register; a pending status beat goes ahead of the buffer
  logic        can_pop;
  logic [3:0]  filled_in;
  logic [48:0] next_beat;

  assign can_pop = ~status_pending & (filled != 4'd0);
  assign filled_in = filled + 4'(reply_write) + 4'(sample_store);

  always_comb begin
    if (status_pending) begin
      next_beat = {1'b1, 4'hf, 4'd0, refused_count, 8'd0, lost_count};
    end else if (filled != 4'd0) begin
      next_beat = entry[read_pointer];
    end else begin
      next_beat = '0;
    end
  end

  // dop_ready arrives late from the east edge, so the next beat and counts are
  // formed from registers alone and dop_ready only steers the final selects
  assign load = ~dop_valid | dop_ready;
  assign show_status = load & status_pending;
  assign pop = load & can_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 4'd0;
      reserved <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      filled <= pop ? filled_in - 4'd1 : filled_in;
      reserved <= reserved + 4'(admit) - 4'(reply_write);
      write_pointer <= write_pointer + 3'(reply_write) + 3'(sample_store);
      read_pointer <= pop ? read_pointer + 3'd1 : read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dop_valid <= 1'b0;
      dop_reply <= 1'b0;
      dop_i <= 24'd0;
      dop_q <= 24'd0;
    end else if (load) begin
      dop_valid <= status_pending | (filled != 4'd0);
      {dop_reply, dop_i, dop_q} <= {next_beat[48], next_beat[23:0], next_beat[47:24]};
    end
  end

  // loss and refusal counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_count <= 16'd0;
      refused_count <= 16'd0;
      status_pending <= 1'b0;
    end else begin
      if (clear_4) begin
        lost_count <= 16'd0;
      end else if (lost && lost_count != 16'hffff) begin
        lost_count <= lost_count + 16'd1;
      end
      if (clear_4) begin
        refused_count <= 16'd0;
      end else if (refuse && refused_count != 16'hffff) begin
        refused_count <= refused_count + 16'd1;
      end
      status_pending <= lost | refuse | (status_pending & ~show_status);
    end
  end

endmodule
