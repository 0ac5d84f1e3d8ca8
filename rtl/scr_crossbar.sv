// Crossbar and gain

module scr_crossbar
  import scr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CYCLE_BITS-1:0] period_cycle,
  input  logic [3:0]            enable_sampled,
  input  logic [3:0]            forward_tag,
  input  logic [MAP_BITS-1:0]   map_active [4][SLOTS],
  output logic                  spec_rd_valid,
  output logic                  spec_rd_odd,
  output logic [7:0]            spec_rd_addr,
  input  logic [31:0]           spec_rd_data_even,
  input  logic [31:0]           spec_rd_data_odd,
  output logic                  gain_rd_valid,
  output logic                  gain_rd_high,
  output logic [7:0]            gain_rd_addr,
  input  logic [GAIN_BITS-1:0]  gain_rd_data,
  output logic                  src_valid,
  output logic [1:0]            src_beam,
  output logic [IN_BITS-1:0]    src_re,
  output logic [IN_BITS-1:0]    src_im,
  output logic [3:0]            gain_event
);

  localparam int PRODUCT_BITS = IN_BITS + GAIN_BITS;
  localparam int STAGES = XBAR_LATENCY;

  // The step counter starts one cycle ahead of the first look-up
  localparam int COUNT_START = 5 * POINTS - XBAR_LATENCY - 2;

  // Step through the inverse window
  logic                  count_start;
  logic                  window_active;
  logic [POINT_BITS+1:0] window_step;
  logic                  window_clk;

  assign count_start = (period_cycle == CYCLE_BITS'(COUNT_START));

  scr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (count_start | window_active),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_step   <= '0;
    end else if (window_active) begin
      window_active <= (window_step != '1);
      window_step   <= window_step + 1'b1;
    end else begin
      window_active <= 1'b1;
      window_step   <= '0;
    end
  end

  // Look up the map entry
  logic [1:0]            beam;
  logic [POINT_BITS-1:0] bin;
  logic                  first_bin;
  logic                  held_tag;
  logic                  transform_tag;
  logic [MAP_BITS-1:0]   entry;
  logic                  route;
  logic [1:0]            rx_beam;
  logic [SLOT_BITS-1:0]  rx_slot;
  logic                  point;
  logic                  routed;

  assign beam          = window_step[POINT_BITS+1:POINT_BITS];
  assign bin           = window_step[POINT_BITS-1:0];
  assign first_bin     = window_active & (bin == '0);
  assign transform_tag = first_bin ? enable_sampled[beam] : held_tag;
  assign entry         = map_active[beam][bin[POINT_BITS-1:3]];
  assign route         = entry[MAP_BITS-1];
  assign rx_beam       = entry[MAP_BITS-2:MAP_BITS-3];
  assign rx_slot       = entry[SLOT_BITS-1:0];
  assign point         = window_active & transform_tag;
  assign routed        = point & route & forward_tag[rx_beam];

  // Request the bin and its gain
  assign spec_rd_valid = routed;
  assign spec_rd_odd   = bin[0];
  assign spec_rd_addr  = 8'({rx_beam, rx_slot, bin[2:1]});
  assign gain_rd_valid = routed;
  assign gain_rd_high  = beam[0];
  assign gain_rd_addr  = {beam[1], 7'(bin)};

  // Hold the transform tag
  logic tag_clk;

  scr_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (first_bin),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag <= 1'b0;
    end else begin
      held_tag <= enable_sampled[beam];
    end
  end

  // Carry tags down the pipeline
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_routed;
  logic [2:0]        stage_odd;
  logic [1:0]        stage_beam [STAGES];
  logic              pipe_clk;

  scr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (window_active | (|stage_valid) | src_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_routed <= '0;
      stage_odd    <= '0;
      src_valid    <= 1'b0;
      for (int i = 0; i < STAGES; i++) begin
        stage_beam[i] <= '0;
      end
    end else begin
      stage_valid   <= {stage_valid[STAGES-2:0], point};
      stage_routed  <= {stage_routed[STAGES-2:0], routed};
      stage_odd     <= {stage_odd[1:0], bin[0]};
      stage_beam[0] <= beam;
      for (int i = 1; i < STAGES; i++) begin
        stage_beam[i] <= stage_beam[i-1];
      end
      src_valid     <= stage_valid[STAGES-1];
    end
  end

  // Load the multiplier operands
  logic [31:0]          spectrum_word;
  logic [IN_BITS-1:0]   operand_re;
  logic [IN_BITS-1:0]   operand_im;
  logic [GAIN_BITS-1:0] operand_gain;
  logic                 operand_clk;

  assign spectrum_word = stage_odd[2] ? spec_rd_data_odd : spec_rd_data_even;

  scr_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (stage_routed[2]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_re   <= spectrum_word[15:0];
    operand_im   <= spectrum_word[31:16];
    operand_gain <= gain_rd_data;
  end

  // Multiply by the gain
  // Register two partial products, one for each half of the gain, and add
  // them in the rounding cycle, so that the multiply cycle holds no carry
  // chain across the full product.
  localparam int SPLIT = GAIN_BITS / 2;
  localparam int PARTIAL_BITS = IN_BITS + SPLIT + 1;

  logic signed [PARTIAL_BITS-1:0] partial_re_high;
  logic signed [PARTIAL_BITS-1:0] partial_re_low;
  logic signed [PARTIAL_BITS-1:0] partial_im_high;
  logic signed [PARTIAL_BITS-1:0] partial_im_low;
  logic signed [PRODUCT_BITS-1:0] product_re;
  logic signed [PRODUCT_BITS-1:0] product_im;
  logic                           product_clk;

  scr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_routed[3]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    partial_re_high <= $signed(operand_re) * $signed({1'b0, operand_gain[GAIN_BITS-1:SPLIT]});
    partial_re_low  <= $signed(operand_re) * $signed({1'b0, operand_gain[SPLIT-1:0]});
    partial_im_high <= $signed(operand_im) * $signed({1'b0, operand_gain[GAIN_BITS-1:SPLIT]});
    partial_im_low  <= $signed(operand_im) * $signed({1'b0, operand_gain[SPLIT-1:0]});
  end

  // Complete the products
  assign product_re = (PRODUCT_BITS'(partial_re_high) <<< SPLIT) + PRODUCT_BITS'(partial_re_low);
  assign product_im = (PRODUCT_BITS'(partial_im_high) <<< SPLIT) + PRODUCT_BITS'(partial_im_low);

  // Round half to even by 8 bits and saturate to 16
  function automatic logic [IN_BITS-1:0] round_saturate(input logic signed [PRODUCT_BITS-1:0] value);
    logic signed [PRODUCT_BITS-9:0] quotient;
    logic                           round_up;
    logic signed [PRODUCT_BITS-9:0] rounded;

    quotient = value[PRODUCT_BITS-1:8];
    round_up = value[7] & ((|value[6:0]) | value[8]);
    rounded  = quotient + {{(PRODUCT_BITS - 9){1'b0}}, round_up};
    if (rounded > (PRODUCT_BITS - 8)'(32767)) begin
      return 16'sh7fff;
    end else if (rounded < -(PRODUCT_BITS - 8)'(32768)) begin
      return 16'sh8000;
    end
    return rounded[IN_BITS-1:0];
  endfunction

  // Load the engine source register
  logic source_clk;

  scr_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1]),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_beam <= '0;
    end else begin
      src_beam <= stage_beam[STAGES-1];
    end
  end

  always_ff @(posedge source_clk) begin
    if (stage_routed[STAGES-1]) begin
      src_re <= round_saturate(product_re);
      src_im <= round_saturate(product_im);
    end else begin
      src_re <= '0;
      src_im <= '0;
    end
  end

  // Gain saturation events
  // src_valid is high in the cycle after the source register loaded, so
  // each bin gives one event pulse, and a held value gives none. An
  // unrouted bin is loaded as zero and never gives an event.
  function automatic logic full_scale_gained(input logic [IN_BITS-1:0] value);
    return value == 16'h7fff || value == 16'h8000;
  endfunction

  for (genvar t = 0; t < 4; t++) begin : g_gain_event
    assign gain_event[t] = src_valid && src_beam == 2'(t) &&
                           (full_scale_gained(src_re) || full_scale_gained(src_im));
  end

endmodule
