// Transform engine lane butterfly

module scr_engine_butterfly
  import scr_pkg::*;
#(
  parameter int DELAY  = 1,
  parameter bit ROTATE = 1'b0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic                                in_inverse,
  input  logic [1:0]                          in_beam,
  input  logic [1:0][1:0][LANE_BITS-1:0]      in_data,
  output logic                                next_valid,
  output logic                                busy,
  output logic                                out_valid,
  output logic                                out_inverse,
  output logic [1:0]                          out_beam,
  output logic [1:0][1:0][LANE_BITS-1:0]      out_data
);

  localparam int SELECT_BIT = $clog2(DELAY);
  localparam int COUNT_BITS = SELECT_BIT + (ROTATE ? 2 : 1);

  logic                 input_clk;
  logic                 line_clk;
  logic                 output_clk;

  logic [COUNT_BITS-1:0] position;
  logic                  compute;
  logic                  rotate_half;
  logic                  advance;
  logic                  line_busy;

  logic [DELAY-1:0]                     line_valid;
  logic [1:0][1:0][LANE_BITS-1:0]       line_data [DELAY];
  logic [1:0][1:0][LANE_BITS-1:0]       stored;
  logic [1:0][1:0][LANE_BITS-1:0]       sum_data;
  logic [1:0][1:0][LANE_BITS-1:0]       difference_data;
  logic [1:0][1:0][LANE_BITS-1:0]       feed_data;
  logic [1:0][1:0][LANE_BITS-1:0]       next_data;
  logic                                 feed_valid;

  // Halve for an inverse block, round half to even
  function automatic logic [LANE_BITS-1:0] scale(input logic [LANE_BITS:0] value, input logic inverse);
    if (inverse)
      return value[LANE_BITS:1] + LANE_BITS'(value[1] & value[0]);
    return value[LANE_BITS-1:0];
  endfunction

  // Position counter and block attributes
  scr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n)
      position <= '0;
    else
      position <= position + 1'b1;
  end

  always_ff @(posedge input_clk) begin
    out_inverse <= in_inverse;
    out_beam    <= in_beam;
  end

  // Select the butterfly phase
  assign compute = in_valid & position[SELECT_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate_half = position[SELECT_BIT+1];
  end else begin : g_plain
    assign rotate_half = 1'b0;
  end

  // Butterfly on the stored and the arriving point, b is multiplied by -j in the upper half
  assign stored = line_data[DELAY-1];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [LANE_BITS:0] a_re;
      logic signed [LANE_BITS:0] a_im;
      logic signed [LANE_BITS:0] b_re;
      logic signed [LANE_BITS:0] b_im;
      logic signed [LANE_BITS:0] sum_re;
      logic signed [LANE_BITS:0] sum_im;
      logic signed [LANE_BITS:0] difference_re;
      logic signed [LANE_BITS:0] difference_im;

      a_re = {stored[lane][0][LANE_BITS-1], stored[lane][0]};
      a_im = {stored[lane][1][LANE_BITS-1], stored[lane][1]};
      b_re = {in_data[lane][0][LANE_BITS-1], in_data[lane][0]};
      b_im = {in_data[lane][1][LANE_BITS-1], in_data[lane][1]};

      if (rotate_half) begin
        sum_re        = a_re + b_im;
        sum_im        = a_im - b_re;
        difference_re = a_re - b_im;
        difference_im = a_im + b_re;
      end else begin
        sum_re        = a_re + b_re;
        sum_im        = a_im + b_im;
        difference_re = a_re - b_re;
        difference_im = a_im - b_im;
      end

      sum_data[lane][0]        = scale(sum_re, in_inverse);
      sum_data[lane][1]        = scale(sum_im, in_inverse);
      difference_data[lane][0] = scale(difference_re, in_inverse);
      difference_data[lane][1] = scale(difference_im, in_inverse);
    end
  end

  // Store the arriving point, or the difference while computing
  assign feed_data  = compute ? difference_data : in_data;
  assign feed_valid = compute | in_valid;
  assign next_data  = compute ? sum_data : stored;
  assign next_valid = compute | line_valid[DELAY-1];

  // Delay line
  assign line_busy = |line_valid;
  assign advance   = in_valid | line_busy;

  scr_clock_gate u_gate_line (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid[0] <= feed_valid;
      for (int i = 1; i < DELAY; i++)
        line_valid[i] <= line_valid[i-1];
    end
  end

  always_ff @(posedge line_clk) begin
    line_data[0] <= feed_data;
    for (int i = 1; i < DELAY; i++)
      line_data[i] <= line_data[i-1];
  end

  // Output register
  scr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= next_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= next_valid;
  end

  assign busy = line_busy | out_valid;

endmodule
