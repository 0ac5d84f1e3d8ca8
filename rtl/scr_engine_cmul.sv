// Transform engine complex multiplier

module scr_engine_cmul
  import scr_pkg::*;
(
  input  logic                        product_clk,
  input  logic                        round_clk,
  input  logic signed [LANE_BITS-1:0] in_re,
  input  logic signed [LANE_BITS-1:0] in_im,
  input  logic signed [11:0]          cosine,
  input  logic signed [11:0]          sine,
  output logic signed [LANE_BITS-1:0] out_re,
  output logic signed [LANE_BITS-1:0] out_im
);

  localparam int TWIDDLE_BITS = 12;
  localparam int DIGITS = TWIDDLE_BITS / 2;
  localparam int SUM_BITS = LANE_BITS + TWIDDLE_BITS + 1;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int SHIFT = 10;

  typedef logic [SUM_BITS-1:0] row_t;

  // Radix-4 Booth digit k of a twiddle: negate, one and two times the multiplicand
  function automatic logic [2:0] booth_digit(input logic [TWIDDLE_BITS-1:0] twiddle, input int k);
    logic [TWIDDLE_BITS:0] padded;
    logic                  low;
    logic                  middle;
    logic                  high;
    padded = {twiddle, 1'b0};
    low    = padded[2*k];
    middle = padded[2*k+1];
    high   = padded[2*k+2];
    return {high, middle ^ low, (high & ~middle & ~low) | (~high & middle & low)};
  endfunction

  // Partial product of one digit, without the +1 of a negated row
  function automatic row_t partial(input logic [LANE_BITS-1:0] value, input logic [1:0] select,
                                   input logic negate, input int k);
    row_t magnitude;
    magnitude = '0;
    if (select[1])
      magnitude = SUM_BITS'(signed'(value));
    else if (select[0])
      magnitude = SUM_BITS'(signed'(value)) << 1;
    if (negate)
      magnitude = ~magnitude;
    return magnitude << (2 * k);
  endfunction

  // Rows of a * x + b * y, or a * (-x) + b * y with x_negate, from Booth digits of x and y.
  // The +1 of a negated row k goes to bit 2k of row k + 1, which is free there, and the
  // last digit pair shares one extra row.
  function automatic void product_rows(output row_t rows [ROWS],
                                       input logic [LANE_BITS-1:0] a,
                                       input logic [TWIDDLE_BITS-1:0] x,
                                       input logic x_negate,
                                       input logic [LANE_BITS-1:0] b,
                                       input logic [TWIDDLE_BITS-1:0] y);
    logic [DIGITS-1:0] x_sign;
    logic [DIGITS-1:0] y_sign;
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0] x_digit;
      logic [2:0] y_digit;
      x_digit   = booth_digit(x, k);
      y_digit   = booth_digit(y, k);
      x_sign[k] = x_digit[2] ^ x_negate;
      y_sign[k] = y_digit[2];
      rows[k]          = partial(a, x_digit[1:0], x_sign[k], k);
      rows[DIGITS + k] = partial(b, y_digit[1:0], y_sign[k], k);
      if (k > 0) begin
        rows[k][2*k-2]          = x_sign[k-1];
        rows[DIGITS + k][2*k-2] = y_sign[k-1];
      end
    end
    rows[ROWS-1] = (row_t'(x_sign[DIGITS-1]) + row_t'(y_sign[DIGITS-1])) << (2 * DIGITS - 2);
  endfunction

  // Reduce rows with 3:2 compressors until two remain
  function automatic void compress(input row_t rows [ROWS], output row_t sum, output row_t carry);
    row_t work [ROWS];
    int   count;
    work  = rows;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        int groups;
        int next;
        groups = count / 3;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (g < groups) begin
            row_t x;
            row_t y;
            row_t z;
            x = work[3*g];
            y = work[3*g+1];
            z = work[3*g+2];
            work[2*g]   = x ^ y ^ z;
            work[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
          end
        end
        next = 2 * groups;
        for (int r = 0; r < 2; r++)
          if (r < count - 3 * groups)
            work[next + r] = work[3 * groups + r];
        count = next + count - 3 * groups;
      end
    end
    sum   = work[0];
    carry = work[1];
  endfunction

  // Round half to even, dropping SHIFT bits
  function automatic logic [LANE_BITS-1:0] round_even(input row_t value);
    logic [LANE_BITS-1:0] quotient;
    logic                 increment;
    quotient  = value[SHIFT+LANE_BITS-1:SHIFT];
    increment = value[SHIFT-1] & ((|value[SHIFT-2:0]) | value[SHIFT]);
    return quotient + LANE_BITS'(increment);
  endfunction

  // Carry-save products, W = C - jS
  row_t re_rows [ROWS];
  row_t im_rows [ROWS];
  row_t next_re_sum;
  row_t next_re_carry;
  row_t next_im_sum;
  row_t next_im_carry;
  row_t re_sum;
  row_t re_carry;
  row_t im_sum;
  row_t im_carry;

  always_comb begin
    product_rows(re_rows, in_re, cosine, 1'b0, in_im, sine);
    product_rows(im_rows, in_re, sine, 1'b1, in_im, cosine);
    compress(re_rows, next_re_sum, next_re_carry);
    compress(im_rows, next_im_sum, next_im_carry);
  end

  always_ff @(posedge product_clk) begin
    re_sum   <= next_re_sum;
    re_carry <= next_re_carry;
    im_sum   <= next_im_sum;
    im_carry <= next_im_carry;
  end

  // Add and round
  always_ff @(posedge round_clk) begin
    out_re <= round_even(re_sum + re_carry);
    out_im <= round_even(im_sum + im_carry);
  end

endmodule
