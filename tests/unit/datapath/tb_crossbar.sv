// Crossbar and spectrum bank testbench

module tb_crossbar;
  import scr_pkg::*;

  localparam int PERIODS = 6;
  localparam int FIRST_OUTPUT = POINTS - 1 + ENGINE_DEPTH;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // Schedule
  logic [CYCLE_BITS-1:0] period_cycle;
  logic [3:0]            frame_phase;
  logic [7:0]            enable_live;
  logic [7:0]            enable_sampled;

  scr_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable_live    (enable_live),
    .period_cycle   (period_cycle),
    .frame_phase    (frame_phase),
    .enable_sampled (enable_sampled)
  );

  // Crossbar, spectrum store and banks
  logic [3:0]           forward_tag;
  logic [MAP_BITS-1:0]  map_active [4][SLOTS];
  logic                 spec_rd_valid;
  logic                 spec_rd_odd;
  logic [7:0]           spec_rd_addr;
  logic [31:0]          spec_rd_data_even;
  logic [31:0]          spec_rd_data_odd;
  logic                 gain_rd_valid;
  logic                 gain_rd_high;
  logic [7:0]           gain_rd_addr;
  logic [GAIN_BITS-1:0] gain_rd_data;
  logic                 src_valid;
  logic [1:0]           src_beam;
  logic [IN_BITS-1:0]   src_re;
  logic [IN_BITS-1:0]   src_im;

  scr_crossbar u_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .period_cycle      (period_cycle),
    .enable_sampled    (enable_sampled[7:4]),
    .forward_tag       (forward_tag),
    .map_active        (map_active),
    .spec_rd_valid     (spec_rd_valid),
    .spec_rd_odd       (spec_rd_odd),
    .spec_rd_addr      (spec_rd_addr),
    .spec_rd_data_even (spec_rd_data_even),
    .spec_rd_data_odd  (spec_rd_data_odd),
    .gain_rd_valid     (gain_rd_valid),
    .gain_rd_high      (gain_rd_high),
    .gain_rd_addr      (gain_rd_addr),
    .gain_rd_data      (gain_rd_data),
    .src_valid         (src_valid),
    .src_beam          (src_beam),
    .src_re            (src_re),
    .src_im            (src_im)
  );

  logic                 wr_valid;
  logic [1:0]           wr_beam;
  logic [HALF_BITS-1:0] wr_index;
  logic [LANE_BITS-1:0] wr_even_re;
  logic [LANE_BITS-1:0] wr_even_im;
  logic [LANE_BITS-1:0] wr_odd_re;
  logic [LANE_BITS-1:0] wr_odd_im;
  logic                 even_en;
  logic                 even_we;
  logic [7:0]           even_addr;
  logic [31:0]          even_wdata;
  logic [31:0]          even_rdata;
  logic                 odd_en;
  logic                 odd_we;
  logic [7:0]           odd_addr;
  logic [31:0]          odd_wdata;
  logic [31:0]          odd_rdata;

  scr_spectrum_store u_spectrum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .wr_valid     (wr_valid),
    .wr_beam      (wr_beam),
    .wr_index     (wr_index),
    .wr_even_re   (wr_even_re),
    .wr_even_im   (wr_even_im),
    .wr_odd_re    (wr_odd_re),
    .wr_odd_im    (wr_odd_im),
    .rd_valid     (spec_rd_valid),
    .rd_odd       (spec_rd_odd),
    .rd_addr      (spec_rd_addr),
    .rd_data_even (spec_rd_data_even),
    .rd_data_odd  (spec_rd_data_odd),
    .even_en      (even_en),
    .even_we      (even_we),
    .even_addr    (even_addr),
    .even_wdata   (even_wdata),
    .even_rdata   (even_rdata),
    .odd_en       (odd_en),
    .odd_we       (odd_we),
    .odd_addr     (odd_addr),
    .odd_wdata    (odd_wdata),
    .odd_rdata    (odd_rdata)
  );

  scr_sram_1p u_spec_even (
    .clk   (clk),
    .en    (even_en),
    .we    (even_we),
    .addr  (even_addr),
    .wdata (even_wdata),
    .wmask ('1),
    .rdata (even_rdata)
  );

  scr_sram_1p u_spec_odd (
    .clk   (clk),
    .en    (odd_en),
    .we    (odd_we),
    .addr  (odd_addr),
    .wdata (odd_wdata),
    .wmask ('1),
    .rdata (odd_rdata)
  );

  // Gain table stand-in: request at the pins, macro output, then capture
  logic [11:0] gains [4][POINTS];
  logic        gain_pin_valid;
  logic        gain_pin_high;
  logic [7:0]  gain_pin_addr;
  logic        gain_out_valid;
  logic [11:0] gain_out;

  always_ff @(posedge clk) begin
    gain_pin_valid <= gain_rd_valid;
    gain_pin_high  <= gain_rd_high;
    gain_pin_addr  <= gain_rd_addr;
    gain_out_valid <= gain_pin_valid;
    if (gain_pin_valid) begin
      gain_out <= gains[2 * int'(gain_pin_addr[7]) + int'(gain_pin_high)][gain_pin_addr[6:0]];
    end
    if (gain_out_valid) begin
      gain_rd_data <= gain_out;
    end
  end

  // Reference state
  logic [31:0] bank [4][POINTS];
  logic [15:0] expected_re [4][POINTS];
  logic [15:0] expected_im [4][POINTS];
  logic        inverse_tag [4];
  logic [7:0]  model_sampled;
  int          floor_rounding;
  int          errors;
  int          routed_bins;
  int          cycle;

  function automatic int reverse(int value);
    int result = 0;
    for (int i = 0; i < HALF_BITS; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic logic [15:0] gained(logic signed [15:0] value, logic [11:0] gain);
    longint product = longint'(value) * longint'(gain);
    longint quotient = product >>> 8;
    longint remainder = product - quotient * 256;
    if (floor_rounding == 0 && (remainder > 128 || (remainder == 128 && quotient % 2 != 0))) begin
      quotient++;
    end
    if (quotient > 32767) begin
      quotient = 32767;
    end
    if (quotient < -32768) begin
      quotient = -32768;
    end
    return 16'(quotient);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (period cycle %0d): %s", cycle, cycle % PERIOD, what);
    end
  endtask

  // Draw a new map, forward tags and gains for the period that starts now
  task automatic new_period();
    for (int t = 0; t < 4; t++) begin
      for (int s = 0; s < SLOTS; s++) begin
        map_active[t][s] = MAP_BITS'($urandom);
      end
      for (int k = 0; k < POINTS; k++) begin
        logic [11:0] gain = 12'($urandom);
        gains[t][k] = ($urandom_range(0, 3) == 0) ? 12'd256 : gain;
      end
    end
    forward_tag = 4'($urandom) | 4'b0011;
  endtask

  // Work out what tx t must receive in its slot
  task automatic plan_inverse(int t);
    int routed_count = 0;
    inverse_tag[t] = model_sampled[4 + t];
    for (int k = 0; k < POINTS; k++) begin
      logic [MAP_BITS-1:0] entry = map_active[t][k / 8];
      int rx = int'(entry[MAP_BITS-2 -: 2]);
      int source = 8 * int'(entry[SLOT_BITS-1:0]) + k % 8;
      expected_re[t][k] = '0;
      expected_im[t][k] = '0;
      if (inverse_tag[t] && entry[MAP_BITS-1] && forward_tag[rx]) begin
        expected_re[t][k] = gained(bank[rx][source][15:0], gains[t][k]);
        expected_im[t][k] = gained(bank[rx][source][31:16], gains[t][k]);
        routed_count++;
      end
    end
    routed_bins += routed_count;
    $display("cycle %0d: tx%0d tag %0b, %0d routed bins", cycle, t, inverse_tag[t], routed_count);
  endtask

  // Compare the engine source register
  task automatic check_cycle();
    int offset = cycle % PERIOD - 5 * POINTS;
    logic expect_valid = 1'b0;
    int t = 0;
    int k = 0;
    if (offset >= 0 && cycle >= PERIOD) begin
      t = offset / POINTS;
      k = offset % POINTS;
      expect_valid = inverse_tag[t];
    end
    if (src_valid !== expect_valid) begin
      fail($sformatf("src_valid %0b, expected %0b", src_valid, expect_valid));
    end else if (expect_valid) begin
      if (src_beam !== 2'(t)) begin
        fail($sformatf("src_beam %0d, expected %0d", src_beam, t));
      end
      if (src_re !== expected_re[t][k] || src_im !== expected_im[t][k]) begin
        fail($sformatf("tx%0d bin %0d is %h/%h, expected %h/%h", t, k, src_im, src_re,
                       expected_im[t][k], expected_re[t][k]));
      end
    end
  endtask

  // Present forward engine outputs
  task automatic drive_cycle();
    int offset = cycle % PERIOD - FIRST_OUTPUT;
    int rx = offset / POINTS;
    int index = offset % POINTS;
    wr_valid = 1'b0;
    if (offset >= 0 && rx < 4 && index < HALF && cycle < (PERIODS - 1) * PERIOD) begin
      int bin = 2 * reverse(index);
      wr_valid   = 1'b1;
      wr_beam    = 2'(rx);
      wr_index   = HALF_BITS'(index);
      wr_even_re = LANE_BITS'($urandom);
      wr_even_im = LANE_BITS'($urandom);
      wr_odd_re  = LANE_BITS'($urandom);
      wr_odd_im  = LANE_BITS'($urandom);
      bank[rx][bin] = {wr_even_im[15:0], wr_even_re[15:0]};
      bank[rx][bin + 1] = {wr_odd_im[15:0], wr_odd_re[15:0]};
    end
  endtask

  initial begin
    errors = 0;
    routed_bins = 0;
    floor_rounding = $test$plusargs("wrong") ? 1 : 0;
    enable_live = 8'b1011_0000;
    model_sampled = '0;
    wr_valid = 1'b0;
    wr_beam = '0;
    wr_index = '0;
    wr_even_re = '0;
    wr_even_im = '0;
    wr_odd_re = '0;
    wr_odd_im = '0;
    for (int t = 0; t < 4; t++) begin
      inverse_tag[t] = 1'b0;
    end
    new_period();
    $display("crossbar test, N = %0d, %0d periods", POINTS, PERIODS);

    // Give the asynchronous reset a falling edge
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    while (cycle < PERIODS * PERIOD) begin
      if (cycle % PERIOD == 0 && cycle > 0) begin
        new_period();
      end
      if (cycle % PERIOD == PERIOD - 7) begin
        model_sampled = enable_live;
      end
      for (int t = 0; t < 4; t++) begin
        if (cycle % PERIOD == (5 + t) * POINTS - XBAR_LATENCY - 1) begin
          plan_inverse(t);
        end
      end
      check_cycle();
      drive_cycle();

      // Put a bank write on an inverse read to trip the store assertion
      if ($test$plusargs("collide") && cycle == 2 * PERIOD + 5 * POINTS) begin
        wr_valid = 1'b1;
      end

      // Turn tx1 on and tx3 off across two sampling edges
      if (cycle == 2 * PERIOD + 100) begin
        enable_live = 8'b0110_0000;
      end
      if (cycle == 4 * PERIOD + 100) begin
        enable_live = 8'b1111_0000;
      end
      @(negedge clk);
      cycle++;
      if (cycle % PERIOD == 0) begin
        $display("period %0d done, %0d routed bins, %0d errors", cycle / PERIOD, routed_bins, errors);
      end
    end

    if (routed_bins < 4 * POINTS) begin
      fail($sformatf("only %0d bins were routed", routed_bins));
    end
    if (errors == 0) begin
      $display("PASS tb_crossbar: %0d routed bins", routed_bins);
    end else begin
      $display("FAIL tb_crossbar: %0d errors", errors);
    end
    $finish;
  end

endmodule
