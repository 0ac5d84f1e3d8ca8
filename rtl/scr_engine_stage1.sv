// Transform engine first stage

module scr_engine_stage1
  import scr_pkg::*;
  import scr_twiddle_pkg::TWIDDLE_POINTS;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_inverse,
  input  logic [1:0]                     in_beam,
  input  logic [IN_BITS-1:0]             in_re,
  input  logic [IN_BITS-1:0]             in_im,
  output logic                           busy,
  output logic                           out_valid,
  output logic                           out_inverse,
  output logic [1:0]                     out_beam,
  output logic [1:0][1:0][LANE_BITS-1:0] out_data
);

  localparam int ADDRESS_BITS = $clog2(TWIDDLE_POINTS);
  localparam int STEP = TWIDDLE_POINTS / POINTS;

  logic input_clk;
  logic line_clk;
  logic sum_clk;
  logic product_clk;
  logic round_clk;

  // Input register
  logic [POINT_BITS-1:0] count;
  logic                  point_valid;
  logic                  point_inverse;
  logic [1:0]            point_beam;
  logic [POINT_BITS-1:0] point_position;
  logic [IN_BITS-1:0]    point_re;
  logic [IN_BITS-1:0]    point_im;

  scr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 1'b1;
  end

  // Swap I and Q on the way in for an inverse block
  always_ff @(posedge input_clk) begin
    point_inverse  <= in_inverse;
    point_beam     <= in_beam;
    point_position <= count;
    point_re       <= in_inverse ? in_im : in_re;
    point_im       <= in_inverse ? in_re : in_im;
  end

  // Delay line for the first half of a block
  logic                  second_half;
  logic                  advance;
  logic                  line_busy;
  logic [HALF-1:0]       line_valid;
  logic [1:0][IN_BITS-1:0] line_data [HALF];

  assign second_half = point_position[POINT_BITS-1];
  assign line_busy   = |line_valid;
  assign advance     = point_valid | line_busy;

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
      line_valid[0] <= point_valid & ~second_half;
      for (int i = 1; i < HALF; i++)
        line_valid[i] <= line_valid[i-1];
    end
  end

  always_ff @(posedge line_clk) begin
    line_data[0] <= {point_im, point_re};
    for (int i = 1; i < HALF; i++)
      line_data[i] <= line_data[i-1];
  end

  // Sum and difference of x[n] and x[n + N/2]
  logic                          compute;
  logic signed [LANE_BITS-1:0]   a_re;
  logic signed [LANE_BITS-1:0]   a_im;
  logic signed [LANE_BITS-1:0]   b_re;
  logic signed [LANE_BITS-1:0]   b_im;
  logic [LANE_BITS-1:0]          next_sum_re;
  logic [LANE_BITS-1:0]          next_sum_im;
  logic [LANE_BITS-1:0]          next_difference_re;
  logic [LANE_BITS-1:0]          next_difference_im;

  assign compute = point_valid & second_half;

  assign a_re = LANE_BITS'(signed'(line_data[HALF-1][0]));
  assign a_im = LANE_BITS'(signed'(line_data[HALF-1][1]));
  assign b_re = LANE_BITS'(signed'(point_re));
  assign b_im = LANE_BITS'(signed'(point_im));

  // Halve for an inverse block, round half to even
  function automatic logic [LANE_BITS-1:0] scale(input logic [LANE_BITS-1:0] value, input logic inverse);
    if (inverse)
      return {value[LANE_BITS-1], value[LANE_BITS-1:1]} + LANE_BITS'(value[1] & value[0]);
    return value;
  endfunction

  assign next_sum_re        = scale(a_re + b_re, point_inverse);
  assign next_sum_im        = scale(a_im + b_im, point_inverse);
  assign next_difference_re = scale(a_re - b_re, point_inverse);
  assign next_difference_im = scale(a_im - b_im, point_inverse);

  // Twiddle W_N^n for the difference
  logic [ADDRESS_BITS-1:0] address;
  logic signed [11:0]      table_cosine;
  logic signed [11:0]      table_sine;

  assign address = ADDRESS_BITS'(point_position[POINT_BITS-2:0] * STEP);

  scr_engine_twiddle u_twiddle (
    .address (address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  // Butterfly and multiplier operand registers
  logic                        sum_valid;
  logic                        sum_inverse;
  logic [1:0]                  sum_beam;
  logic [LANE_BITS-1:0]        sum_re;
  logic [LANE_BITS-1:0]        sum_im;
  logic signed [LANE_BITS-1:0] difference_re;
  logic signed [LANE_BITS-1:0] difference_im;
  logic signed [11:0]          cosine;
  logic signed [11:0]          sine;

  scr_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (compute),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_inverse   <= point_inverse;
    sum_beam      <= point_beam;
    sum_re        <= next_sum_re;
    sum_im        <= next_sum_im;
    difference_re <= next_difference_re;
    difference_im <= next_difference_im;
    cosine        <= table_cosine;
    sine          <= table_sine;
  end

  // Product stage, the sum waits beside the multiplier
  logic                 product_valid;
  logic                 product_inverse;
  logic [1:0]           product_beam;
  logic [LANE_BITS-1:0] product_sum_re;
  logic [LANE_BITS-1:0] product_sum_im;

  scr_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_inverse <= sum_inverse;
    product_beam    <= sum_beam;
    product_sum_re  <= sum_re;
    product_sum_im  <= sum_im;
  end

  // Round stage
  scr_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  logic [LANE_BITS-1:0] even_re;
  logic [LANE_BITS-1:0] even_im;
  logic [LANE_BITS-1:0] odd_re;
  logic [LANE_BITS-1:0] odd_im;

  always_ff @(posedge round_clk) begin
    out_inverse <= product_inverse;
    out_beam    <= product_beam;
    even_re     <= product_sum_re;
    even_im     <= product_sum_im;
  end

  scr_engine_cmul u_cmul (
    .product_clk (product_clk),
    .round_clk   (round_clk),
    .in_re       (difference_re),
    .in_im       (difference_im),
    .cosine      (cosine),
    .sine        (sine),
    .out_re      (odd_re),
    .out_im      (odd_im)
  );

  assign out_data = {odd_im, odd_re, even_im, even_re};

  // Valid tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid   <= 1'b0;
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      point_valid   <= in_valid;
      sum_valid     <= compute;
      product_valid <= sum_valid;
      out_valid     <= product_valid;
    end
  end

  assign busy = point_valid | line_busy | sum_valid | product_valid | out_valid;

endmodule
