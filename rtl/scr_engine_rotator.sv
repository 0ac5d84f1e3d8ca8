// Transform engine lane twiddle stage

module scr_engine_rotator
  import scr_pkg::*;
  import scr_twiddle_pkg::TWIDDLE_POINTS;
#(
  parameter int SIZE = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           load_valid,
  input  logic                           in_valid,
  input  logic                           in_inverse,
  input  logic [1:0]                     in_beam,
  input  logic [1:0][1:0][LANE_BITS-1:0] in_data,
  output logic                           busy,
  output logic                           out_valid,
  output logic                           out_inverse,
  output logic [1:0]                     out_beam,
  output logic [1:0][1:0][LANE_BITS-1:0] out_data
);

  localparam int INDEX_BITS = $clog2(SIZE);
  localparam int PART_BITS = INDEX_BITS - 2;
  localparam int ADDRESS_BITS = $clog2(TWIDDLE_POINTS);
  localparam int STEP = TWIDDLE_POINTS / SIZE;

  logic load_clk;
  logic product_clk;
  logic round_clk;

  logic [INDEX_BITS-1:0]   index;
  logic [1:0]              quarter;
  logic [PART_BITS-1:0]    offset;
  logic [INDEX_BITS-1:0]   exponent;
  logic [ADDRESS_BITS-1:0] address;
  logic signed [11:0]      table_cosine;
  logic signed [11:0]      table_sine;
  logic signed [11:0]      cosine;
  logic signed [11:0]      sine;

  logic       product_valid;
  logic       product_inverse;
  logic [1:0] product_beam;

  // Exponent n * R(Q) with R = (0, 2, 1, 3)
  assign quarter = index[INDEX_BITS-1 -: 2];
  assign offset  = index[PART_BITS-1:0];

  always_comb begin
    case (quarter)
      2'd0:    exponent = '0;
      2'd1:    exponent = INDEX_BITS'({offset, 1'b0});
      2'd2:    exponent = INDEX_BITS'(offset);
      default: exponent = INDEX_BITS'({offset, 1'b0}) + INDEX_BITS'(offset);
    endcase
  end

  assign address = ADDRESS_BITS'(exponent * STEP);

  scr_engine_twiddle u_twiddle (
    .address (address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  // Twiddle register, loaded with the operand
  scr_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n)
      index <= '0;
    else
      index <= index + 1'b1;
  end

  always_ff @(posedge load_clk) begin
    cosine <= table_cosine;
    sine   <= table_sine;
  end

  // Product stage
  scr_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_inverse <= in_inverse;
    product_beam    <= in_beam;
  end

  // Round stage
  scr_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    out_inverse <= product_inverse;
    out_beam    <= product_beam;
  end

  // Lane multipliers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    scr_engine_cmul u_cmul (
      .product_clk (product_clk),
      .round_clk   (round_clk),
      .in_re       (in_data[lane][0]),
      .in_im       (in_data[lane][1]),
      .cosine      (cosine),
      .sine        (sine),
      .out_re      (out_data[lane][0]),
      .out_im      (out_data[lane][1])
    );
  end

  // Valid tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid     <= product_valid;
    end
  end

  assign busy = product_valid | out_valid;

endmodule
