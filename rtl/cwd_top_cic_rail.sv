module cwd_top_cic_rail (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tst_scan_en,
  input  logic signed [31:0] sample,
  input  logic [3:0]         integrate,
  input  logic [3:0]         first,
  input  logic [3:0]         comb,
  input  logic               comb_fresh,
  input  logic               finish,
  output logic signed [31:0] result
);

  // integrators, each taking the new value of the one before it
  logic [3:0][59:0] integrator;
  logic [3:0]       integrate_clk;

  for (genvar k = 0; k < 4; k++) begin : gen_integrator
    logic [59:0] addend;

    if (k == 0) begin : gen_input
      assign addend = 60'(sample);
    end else begin : gen_chain
      assign addend = integrator[k - 1];
    end

    cwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (integrate[k]),
      .rst_n       (rst_n),
      .test_enable (tst_scan_en),
      .gated_clk   (integrate_clk[k])
    );

    always_ff @(posedge integrate_clk[k]) begin
      if (!rst_n) begin
        integrator[k] <= 60'd0;
      end else if (first[k]) begin
        integrator[k] <= addend;
      end else begin
        integrator[k] <= integrator[k] + addend;
      end
    end
  end

  // combs, one subtractor stepped through the four delays
  logic [3:0][59:0] comb_delay;
  logic [59:0]      comb_value;
  logic [59:0]      comb_input;
  logic [59:0]      comb_previous;
  logic             comb_clk;

  assign comb_input = comb[0] ? integrator[3] : comb_value;

  always_comb begin
    comb_previous = 60'd0;
    for (int k = 0; k < 4; k++) begin
      if (comb[k] && !comb_fresh) begin
        comb_previous = comb_delay[k];
      end
    end
  end

  cwd_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (|comb),
    .rst_n       (rst_n),
    .test_enable (tst_scan_en),
    .gated_clk   (comb_clk)
  );

  always_ff @(posedge comb_clk) begin
    if (!rst_n) begin
      comb_value <= 60'd0;
      comb_delay <= '0;
    end else begin
      comb_value <= comb_input - comb_previous;
      for (int k = 0; k < 4; k++) begin
        if (comb[k]) begin
          comb_delay[k] <= comb_input;
        end
      end
    end
  end

  // output rounding: bit 27 is the carry of adding 2^27 below bit 28
  always_ff @(posedge clk) begin
    if (finish) begin
      result <= comb_value[59:28] + 32'(comb_value[27]);
    end
  end

endmodule
