module cwd_top_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tst_scan_en,
  input  logic [58:0] in_header,
  input  logic        in_cfg,
  input  logic        bist_active,
  input  logic        bist_begin,
  input  logic        active,
  input  logic        end_inject,
  input  logic        frame_error,
  input  logic        start_refused,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [39:0] fail_map,
  input  logic        clip_relay,
  output logic [3:0]  ctrl_beam,
  output logic [3:0]  ctrl_out_shift,
  output logic [3:0]  ctrl_settle,
  output logic [31:0] nco_inc,
  output logic [15:0] wall_a1,
  output logic [15:0] wall_a2,
  output logic [15:0] loaded,
  output logic        header_beat,
  output logic [13:0] header_word,
  output logic [7:0]  header_select,
  output logic        zero_data,
  output logic        token_valid,
  output logic        token_part,
  output logic        token_refuse,
  output logic        token_lost,
  output logic        token_refused,
  output logic [23:0] token_q,
  output logic [23:0] token_i,
  output logic        clear_counts
);

  localparam logic [3:0] OP_WRITE_COEF = 4'd1;
  localparam logic [3:0] OP_READ_PART = 4'd2;
  localparam logic [3:0] OP_WRITE_REG = 4'd3;
  localparam logic [3:0] OP_READ_REG = 4'd4;
  localparam logic [3:0] OP_COMMIT = 4'd5;
  localparam logic [3:0] OP_CLEAR = 4'd6;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_NCO_INC = 8'h01;
  localparam logic [7:0] ADDR_WALL_A1 = 8'h02;
  localparam logic [7:0] ADDR_WALL_A2 = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_LOADED = 8'h05;
  localparam logic [7:0] ADDR_LOST = 8'h06;
  localparam logic [7:0] ADDR_REFUSED = 8'h07;
  localparam logic [7:0] ADDR_FAIL_LO = 8'h08;
  localparam logic [7:0] ADDR_FAIL_HI = 8'h09;
  localparam logic [7:0] ADDR_REVISION = 8'h0A;

  // release 2.5: major in bits 15:8, minor in bits 7:0
  localparam logic [15:0] REVISION = {8'd2, 8'd5};

  logic [3:0]  opcode;
  logic [2:0]  part;
  logic [3:0]  beam;
  logic [3:0]  chan;
  logic [3:0]  field;
  logic [7:0]  address;
  logic [31:0] write_data;

  assign opcode = in_header[3:0];
  assign part = in_header[6:4];
  assign beam = in_header[10:7];
  assign chan = in_header[14:11];
  assign field = in_header[18:15];
  assign address = in_header[26:19];
  assign write_data = in_header[58:27];

  // packet beat counter
  logic [3:0] beats_left;
  logic       drop;
  logic [3:0] write_beam;
  logic       header;
  logic       data_beat;
  logic       packet_cut;
  logic       coef_header;
  logic       coef_complete;

  assign header = in_cfg & (beats_left == 4'd0);
  assign data_beat = in_cfg & (beats_left != 4'd0);
  assign packet_cut = ~in_cfg & (beats_left != 4'd0);
  assign coef_header = header & (opcode == OP_WRITE_COEF);
  assign coef_complete = data_beat & (beats_left == 4'd1) & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 4'd0;
      drop <= 1'b0;
      write_beam <= 4'd0;
    end else begin
      if (coef_header) begin
        beats_left <= 4'd9;
        drop <= bist_active;
        write_beam <= beam;
      end else if (data_beat) begin
        beats_left <= beats_left - 4'd1;
      end else if (packet_cut) begin
        beats_left <= 4'd0;
      end
    end
  end

  // partition headers for lane stage 2
  logic [1:0] part_opcode;

  always_comb begin
    part_opcode = 2'd0;
    header_select = 8'hff;
    if (header) begin
      case (opcode)
        OP_WRITE_COEF: part_opcode = bist_active ? 2'd0 : 2'd1;
        OP_READ_PART: begin
          part_opcode = bist_active ? 2'd0 : 2'd2;
          header_select = 8'd1 << part;
        end
        OP_CLEAR: part_opcode = 2'd3;
        default: part_opcode = 2'd0;
      endcase
    end
  end

  assign header_beat = header | end_inject;
  assign header_word = (part_opcode == 2'd0) ? 14'd0 : {part_opcode, beam, chan, field};
  assign zero_data = data_beat & drop;

  // top registers
  logic register_write;
  logic ctrl_clk;
  logic nco_clk;
  logic wall_a1_clk;
  logic wall_a2_clk;

  assign register_write = header & (opcode == OP_WRITE_REG);

  cwd_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (register_write & (address == ADDR_CTRL)),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (ctrl_clk)
  );

  cwd_clock_gate u_nco_gate (
    .clk         (clk),
    .enable      (register_write & (address == ADDR_NCO_INC)),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (nco_clk)
  );

  cwd_clock_gate u_wall_a1_gate (
    .clk         (clk),
    .enable      (register_write & (address == ADDR_WALL_A1)),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (wall_a1_clk)
  );

  cwd_clock_gate u_wall_a2_gate (
    .clk         (clk),
    .enable      (register_write & (address == ADDR_WALL_A2)),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (wall_a2_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl_beam <= 4'd0;
      ctrl_out_shift <= 4'd0;
      ctrl_settle <= 4'd8;
    end else begin
      ctrl_beam <= write_data[3:0];
      ctrl_out_shift <= write_data[7:4];
      ctrl_settle <= write_data[11:8];
    end
  end

  always_ff @(posedge nco_clk) begin
    if (!rst_n) begin
      nco_inc <= 32'd0;
    end else begin
      nco_inc <= write_data;
    end
  end

  always_ff @(posedge wall_a1_clk) begin
    if (!rst_n) begin
      wall_a1 <= 16'd0;
    end else begin
      wall_a1 <= write_data[15:0];
    end
  end

  always_ff @(posedge wall_a2_clk) begin
    if (!rst_n) begin
      wall_a2 <= 16'd0;
    end else begin
      wall_a2 <= write_data[15:0];
    end
  end

  // loaded flags
  always_ff @(posedge clk) begin
    if (!rst_n || bist_begin) begin
      loaded <= 16'd0;
    end else if (header && opcode == OP_COMMIT) begin
      loaded[beam] <= 1'b1;
    end else if (coef_complete) begin
      loaded[write_beam] <= 1'b0;
    end
  end

  // sticky status
  logic clear_packet;
  logic frame_error_seen;
  logic start_refused_seen;
  logic packet_cut_seen;
  logic bad_opcode_seen;
  logic bist_access_seen;

  assign clear_packet = header & (opcode == OP_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_packet) begin
      frame_error_seen <= 1'b0;
      start_refused_seen <= 1'b0;
      packet_cut_seen <= 1'b0;
      bad_opcode_seen <= 1'b0;
      bist_access_seen <= 1'b0;
    end else begin
      frame_error_seen <= frame_error_seen | frame_error;
      start_refused_seen <= start_refused_seen | start_refused;
      packet_cut_seen <= packet_cut_seen | packet_cut;
      bad_opcode_seen <= bad_opcode_seen | (header & (opcode > OP_CLEAR));
      bist_access_seen <= bist_access_seen | (coef_header & bist_active);
    end
  end

  // output clip flag; a clip in the cycle of CLEAR is kept
  logic out_clip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_clip <= 1'b0;
    end else begin
      out_clip <= clip_relay | (out_clip & ~clear_packet);
    end
  end

  // register read
  logic [31:0] read_data;
  logic [15:0] status_word;

  assign status_word = {6'd0, bist_pass, bist_done, 1'b0, out_clip, bist_access_seen, bad_opcode_seen,
                        packet_cut_seen, start_refused_seen, frame_error_seen, active};

  always_comb begin
    case (address)
      ADDR_CTRL: read_data = {20'd0, ctrl_settle, ctrl_out_shift, ctrl_beam};
      ADDR_NCO_INC: read_data = nco_inc;
      ADDR_WALL_A1: read_data = {16'd0, wall_a1};
      ADDR_WALL_A2: read_data = {16'd0, wall_a2};
      ADDR_STATUS: read_data = {16'd0, status_word};
      ADDR_LOADED: read_data = {16'd0, loaded};
      ADDR_FAIL_LO: read_data = {8'd0, fail_map[23:0]};
      ADDR_FAIL_HI: read_data = {16'd0, fail_map[39:24]};
      ADDR_REVISION: read_data = {16'd0, REVISION};
      default: read_data = 32'd0;
    endcase
  end

  // read tokens, with the counts filled in next to the output buffer
  logic read_part;
  logic read_register;

  assign read_part = header & (opcode == OP_READ_PART);
  assign read_register = header & (opcode == OP_READ_REG);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      clear_counts <= 1'b0;
    end else begin
      token_valid <= read_part | read_register;
      clear_counts <= clear_packet;
    end
  end

  always_ff @(posedge clk) begin
    token_part <= read_part;
    token_refuse <= read_part & bist_active;
    token_lost <= read_register & (address == ADDR_LOST);
    token_refused <= read_register & (address == ADDR_REFUSED);
    if (read_part) begin
      token_q <= {4'd1, part, beam, chan, field, 5'd0};
    end else begin
      token_q <= {4'd2, address, read_data[31:24], 4'd0};
    end
    token_i <= read_data[23:0];
  end

endmodule
