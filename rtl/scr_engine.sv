// Transform engine

module scr_engine
  import scr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 any_enable,
  input  logic                 in_valid,
  input  logic                 in_inverse,
  input  logic [1:0]           in_beam,
  input  logic [IN_BITS-1:0]   in_re,
  input  logic [IN_BITS-1:0]   in_im,
  output logic                 out_valid,
  output logic                 out_inverse,
  output logic [1:0]           out_beam,
  output logic [HALF_BITS-1:0] out_index,
  output logic [LANE_BITS-1:0] out_even_re,
  output logic [LANE_BITS-1:0] out_even_im,
  output logic [LANE_BITS-1:0] out_odd_re,
  output logic [LANE_BITS-1:0] out_odd_im
);

  // Count the lane twiddle stages
  function automatic int lane_rotators();
    int total;
    total = 0;
    for (int k = 0; k < HALF_BITS / 2; k++)
      if ((HALF >> (2 * k)) > 4)
        total++;
    return total;
  endfunction

  // Pad the depth with plain output stages. The core has four stage 1 registers, one per
  // lane butterfly and two per lane multiplier. A depth that leaves no output stage fails
  // elaboration on the zero-size arrays below.
  localparam int CORE_STAGES = 4 + HALF_BITS + 2 * lane_rotators();
  localparam int OUTPUT_STAGES = ENGINE_DEPTH - CORE_STAGES;

  logic engine_clk;
  logic engine_busy;

  // Engine-wide clock gate
  logic stage1_busy;
  logic lanes_busy;
  logic output_busy;

  assign engine_busy = any_enable | in_valid | stage1_busy | lanes_busy | output_busy;

  scr_clock_gate u_gate_engine (
    .clk         (clk),
    .enable      (engine_busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Stage 1
  logic                           stage1_valid;
  logic                           stage1_inverse;
  logic [1:0]                     stage1_beam;
  logic [1:0][1:0][LANE_BITS-1:0] stage1_data;

  scr_engine_stage1 u_stage1 (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_inverse  (in_inverse),
    .in_beam     (in_beam),
    .in_re       (in_re),
    .in_im       (in_im),
    .busy        (stage1_busy),
    .out_valid   (stage1_valid),
    .out_inverse (stage1_inverse),
    .out_beam    (stage1_beam),
    .out_data    (stage1_data)
  );

  // Lanes E and O
  logic                           lanes_valid;
  logic                           lanes_inverse;
  logic [1:0]                     lanes_beam;
  logic [1:0][1:0][LANE_BITS-1:0] lanes_data;

  scr_engine_lanes u_lanes (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (stage1_valid),
    .in_inverse  (stage1_inverse),
    .in_beam     (stage1_beam),
    .in_data     (stage1_data),
    .busy        (lanes_busy),
    .out_valid   (lanes_valid),
    .out_inverse (lanes_inverse),
    .out_beam    (lanes_beam),
    .out_data    (lanes_data)
  );

  // Output delay stages
  logic                           delay_valid   [OUTPUT_STAGES];
  logic                           delay_inverse [OUTPUT_STAGES];
  logic [1:0]                     delay_beam    [OUTPUT_STAGES];
  logic [1:0][1:0][LANE_BITS-1:0] delay_data    [OUTPUT_STAGES];
  logic [OUTPUT_STAGES-1:0]       delay_busy;

  assign delay_valid[0]   = lanes_valid;
  assign delay_inverse[0] = lanes_inverse;
  assign delay_beam[0]    = lanes_beam;
  assign delay_data[0]    = lanes_data;
  assign delay_busy[0]    = 1'b0;

  for (genvar s = 1; s < OUTPUT_STAGES; s++) begin : g_delay
    logic stage_clk;

    scr_clock_gate u_gate_stage (
      .clk         (engine_clk),
      .enable      (delay_valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      delay_inverse[s] <= delay_inverse[s-1];
      delay_beam[s]    <= delay_beam[s-1];
      delay_data[s]    <= delay_data[s-1];
    end

    always_ff @(posedge engine_clk or negedge rst_n) begin
      if (!rst_n)
        delay_valid[s] <= 1'b0;
      else
        delay_valid[s] <= delay_valid[s-1];
    end

    assign delay_busy[s] = delay_valid[s];
  end

  // Output register, I and Q swapped back for an inverse block
  logic                           last_valid;
  logic                           last_inverse;
  logic [1:0]                     last_beam;
  logic [1:0][1:0][LANE_BITS-1:0] last_data;
  logic [HALF_BITS-1:0]           count;
  logic                           port_clk;

  assign last_valid   = delay_valid[OUTPUT_STAGES-1];
  assign last_inverse = delay_inverse[OUTPUT_STAGES-1];
  assign last_beam    = delay_beam[OUTPUT_STAGES-1];
  assign last_data    = delay_data[OUTPUT_STAGES-1];

  scr_clock_gate u_gate_port (
    .clk         (engine_clk),
    .enable      (last_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 1'b1;
  end

  always_ff @(posedge port_clk) begin
    out_inverse <= last_inverse;
    out_beam    <= last_beam;
    out_index   <= count;
    out_even_re <= last_inverse ? last_data[0][1] : last_data[0][0];
    out_even_im <= last_inverse ? last_data[0][0] : last_data[0][1];
    out_odd_re  <= last_inverse ? last_data[1][1] : last_data[1][0];
    out_odd_im  <= last_inverse ? last_data[1][0] : last_data[1][1];
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= last_valid;
  end

  assign output_busy = (|delay_busy) | out_valid;

endmodule
