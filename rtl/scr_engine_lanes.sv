// Transform engine lanes E and O

module scr_engine_lanes
  import scr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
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

  localparam int PAIRS = HALF_BITS / 2;
  localparam bit RADIX2_TAIL = (HALF_BITS % 2) != 0;

  // Links between radix-2^2 pairs
  logic                           link_valid   [PAIRS+1];
  logic                           link_inverse [PAIRS+1];
  logic [1:0]                     link_beam    [PAIRS+1];
  logic [1:0][1:0][LANE_BITS-1:0] link_data    [PAIRS+1];
  logic [PAIRS:0]                 pair_busy;

  assign link_valid[0]   = in_valid;
  assign link_inverse[0] = in_inverse;
  assign link_beam[0]    = in_beam;
  assign link_data[0]    = in_data;

  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    localparam int SIZE = HALF >> (2 * k);

    logic                           first_valid;
    logic                           first_inverse;
    logic [1:0]                     first_beam;
    logic [1:0][1:0][LANE_BITS-1:0] first_data;
    logic                           first_busy;
    logic                           second_next;
    logic                           second_valid;
    logic                           second_inverse;
    logic [1:0]                     second_beam;
    logic [1:0][1:0][LANE_BITS-1:0] second_data;
    logic                           second_busy;

    // BF I
    scr_engine_butterfly #(
      .DELAY  (SIZE / 2),
      .ROTATE (1'b0)
    ) u_first (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (link_valid[k]),
      .in_inverse  (link_inverse[k]),
      .in_beam     (link_beam[k]),
      .in_data     (link_data[k]),
      .next_valid  (),
      .busy        (first_busy),
      .out_valid   (first_valid),
      .out_inverse (first_inverse),
      .out_beam    (first_beam),
      .out_data    (first_data)
    );

    // BF II
    scr_engine_butterfly #(
      .DELAY  (SIZE / 4),
      .ROTATE (1'b1)
    ) u_second (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (first_valid),
      .in_inverse  (first_inverse),
      .in_beam     (first_beam),
      .in_data     (first_data),
      .next_valid  (second_next),
      .busy        (second_busy),
      .out_valid   (second_valid),
      .out_inverse (second_inverse),
      .out_beam    (second_beam),
      .out_data    (second_data)
    );

    // Quarter twiddles
    if (SIZE > 4) begin : g_twiddle
      logic rotator_busy;

      scr_engine_rotator #(
        .SIZE (SIZE)
      ) u_rotator (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .load_valid  (second_next),
        .in_valid    (second_valid),
        .in_inverse  (second_inverse),
        .in_beam     (second_beam),
        .in_data     (second_data),
        .busy        (rotator_busy),
        .out_valid   (link_valid[k+1]),
        .out_inverse (link_inverse[k+1]),
        .out_beam    (link_beam[k+1]),
        .out_data    (link_data[k+1])
      );

      assign pair_busy[k] = first_busy | second_busy | rotator_busy;
    end else begin : g_direct
      assign link_valid[k+1]   = second_valid;
      assign link_inverse[k+1] = second_inverse;
      assign link_beam[k+1]    = second_beam;
      assign link_data[k+1]    = second_data;
      assign pair_busy[k]      = first_busy | second_busy;
    end
  end

  // Final radix-2 butterfly when log2(N/2) is odd
  if (RADIX2_TAIL) begin : g_tail
    scr_engine_butterfly #(
      .DELAY  (1),
      .ROTATE (1'b0)
    ) u_tail (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (link_valid[PAIRS]),
      .in_inverse  (link_inverse[PAIRS]),
      .in_beam     (link_beam[PAIRS]),
      .in_data     (link_data[PAIRS]),
      .next_valid  (),
      .busy        (pair_busy[PAIRS]),
      .out_valid   (out_valid),
      .out_inverse (out_inverse),
      .out_beam    (out_beam),
      .out_data    (out_data)
    );
  end else begin : g_no_tail
    assign out_valid       = link_valid[PAIRS];
    assign out_inverse     = link_inverse[PAIRS];
    assign out_beam        = link_beam[PAIRS];
    assign out_data        = link_data[PAIRS];
    assign pair_busy[PAIRS] = 1'b0;
  end

  assign busy = |pair_busy;

endmodule
