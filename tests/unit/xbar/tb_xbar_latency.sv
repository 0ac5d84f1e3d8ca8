// Crossbar latency testbench

module tb_xbar_latency;
  import scr_pkg::*;

  localparam int TX = 1;
  localparam int TX_SLOT = 5;
  localparam int RX = 2;
  localparam int RX_SLOT = SLOTS - 5;
  localparam int BINS = 8;
  localparam int LAST_CYCLE = 2 * PERIOD + 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.75 clk = ~clk;

  // Period counter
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

  // Routing map
  logic                map_write;
  logic [5:0]          map_addr;
  logic [MAP_BITS-1:0] map_wdata;
  logic [MAP_BITS-1:0] map_rdata;
  logic                map_commit;
  logic                commit_pending;
  logic [MAP_BITS-1:0] map_active [4][SLOTS];

  scr_map u_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_cycle   (period_cycle),
    .cfg_write      (map_write),
    .cfg_addr       (map_addr),
    .cfg_wdata      (map_wdata),
    .cfg_rdata      (map_rdata),
    .cfg_commit     (map_commit),
    .commit_pending (commit_pending),
    .map_active     (map_active)
  );

  // Crossbar
  logic [3:0]           forward_tag;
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

  // Spectrum store and banks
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

  // Gain table and its macro
  logic                  gain_req;
  logic                  gain_write;
  logic [1:0]            gain_beam;
  logic [POINT_BITS-1:0] gain_bin;
  logic [GAIN_BITS-1:0]  gain_wdata;
  logic                  gain_done;
  logic [GAIN_BITS-1:0]  gain_rdata;
  logic                  gain_en;
  logic                  gain_we;
  logic [7:0]            gain_addr;
  logic [31:0]           gain_sram_wdata;
  logic [31:0]           gain_sram_wmask;
  logic [31:0]           gain_sram_rdata;

  scr_gain_table u_gain_ctl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .period_cycle (period_cycle),
    .rd_valid     (gain_rd_valid),
    .rd_high      (gain_rd_high),
    .rd_addr      (gain_rd_addr),
    .rd_data      (gain_rd_data),
    .cfg_req      (gain_req),
    .cfg_write    (gain_write),
    .cfg_beam     (gain_beam),
    .cfg_bin      (gain_bin),
    .cfg_wdata    (gain_wdata),
    .cfg_done     (gain_done),
    .cfg_rdata    (gain_rdata),
    .sram_en      (gain_en),
    .sram_we      (gain_we),
    .sram_addr    (gain_addr),
    .sram_wdata   (gain_sram_wdata),
    .sram_wmask   (gain_sram_wmask),
    .sram_rdata   (gain_sram_rdata)
  );

  scr_sram_1p u_gain (
    .clk   (clk),
    .en    (gain_en),
    .we    (gain_we),
    .addr  (gain_addr),
    .wdata (gain_sram_wdata),
    .wmask (gain_sram_wmask),
    .rdata (gain_sram_rdata)
  );

  // Known bins and gains
  function automatic logic [15:0] bin_re(int beam, int bin);
    return 16'(1000 * beam + bin + 1);
  endfunction

  function automatic logic [15:0] bin_im(int beam, int bin);
    return 16'(-(1000 * beam + 3 * bin + 7));
  endfunction

  function automatic logic [11:0] slot_gain(int index);
    return 12'(640 + 37 * index);
  endfunction

  function automatic logic [15:0] gained(logic signed [15:0] value, logic [11:0] gain);
    longint product = longint'(value) * longint'(gain);
    longint quotient = product >>> 8;
    longint remainder = product - quotient * 256;
    if (remainder > 128 || (remainder == 128 && quotient % 2 != 0)) begin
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

  function automatic int reverse(int value);
    int result = 0;
    for (int i = 0; i < HALF_BITS; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // Expected reads and engine inputs of the routed slot
  int          tx_bin [BINS];
  int          rx_bin [BINS];
  int          bank_odd [BINS];
  int          bank_word [BINS];
  logic [15:0] expected_re [BINS];
  logic [15:0] expected_im [BINS];
  int          pins_cycle [BINS];
  int          pins_period_cycle [BINS];
  int          engine_cycle [BINS];
  int          engine_period_cycle [BINS];
  int          cycle;
  int          errors;
  logic        measuring;

  task automatic fail(string what);
    errors++;
    $display("ERROR cycle %0d (period cycle %0d): %s", cycle, period_cycle, what);
  endtask

  // Count cycles from the reset release
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  // Note a bank read at the macro pins
  task automatic note_pins(int odd, logic [7:0] addr);
    for (int i = 0; i < BINS; i++) begin
      if (bank_odd[i] == odd && bank_word[i] == int'(addr)) begin
        if (pins_cycle[i] >= 0) begin
          fail($sformatf("second read of bank %s word %0d", (odd != 0) ? "O" : "E", addr));
        end
        pins_cycle[i] = cycle;
        pins_period_cycle[i] = int'(period_cycle);
        return;
      end
    end
    fail($sformatf("read of bank %s word %0d, which no routed bin uses", (odd != 0) ? "O" : "E", addr));
  endtask

  // Note a gained bin at the engine input
  task automatic note_source(logic [15:0] re, logic [15:0] im);
    if (re == '0 && im == '0) begin
      return;
    end
    for (int i = 0; i < BINS; i++) begin
      if (re == expected_re[i] && im == expected_im[i]) begin
        if (engine_cycle[i] >= 0) begin
          fail($sformatf("bin %0d reached the engine input twice", tx_bin[i]));
        end
        engine_cycle[i] = cycle;
        engine_period_cycle[i] = int'(period_cycle);
        return;
      end
    end
    fail($sformatf("unrecognised source value %h/%h", im, re));
  endtask

  // Watch the macro pins and the engine input
  // Both are sampled at the falling edge, so a registered value is counted in
  // the cycle that it is driven, ahead of the edge that takes it.
  always @(negedge clk) begin
    if (measuring) begin
      if (u_spec_even.en && !u_spec_even.we) begin
        note_pins(0, u_spec_even.addr);
      end
      if (u_spec_odd.en && !u_spec_odd.we) begin
        note_pins(1, u_spec_odd.addr);
      end
      if (src_valid && src_beam == 2'(TX)) begin
        note_source(src_re, src_im);
      end
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    measuring = 1'b0;
    enable_live = 8'(1 << (4 + TX));
    forward_tag = 4'(1 << RX);
    map_write = 1'b0;
    map_addr = '0;
    map_wdata = '0;
    map_commit = 1'b0;
    wr_valid = 1'b0;
    wr_beam = '0;
    wr_index = '0;
    wr_even_re = '0;
    wr_even_im = '0;
    wr_odd_re = '0;
    wr_odd_im = '0;
    gain_req = 1'b0;
    gain_write = 1'b0;
    gain_beam = '0;
    gain_bin = '0;
    gain_wdata = '0;

    // Work out the routed bins
    for (int i = 0; i < BINS; i++) begin
      tx_bin[i] = 8 * TX_SLOT + i;
      rx_bin[i] = 8 * RX_SLOT + i;
      bank_odd[i] = i % 2;
      bank_word[i] = RX * HALF + rx_bin[i] / 2;
      expected_re[i] = gained(bin_re(RX, rx_bin[i]), slot_gain(i));
      expected_im[i] = gained(bin_im(RX, rx_bin[i]), slot_gain(i));
      pins_cycle[i] = -1;
      engine_cycle[i] = -1;
    end
    $display("crossbar latency test, N = %0d, tx%0d slot %0d from rx%0d slot %0d", POINTS, TX, TX_SLOT, RX,
             RX_SLOT);

    // Release the reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Write every bin of every receive beam
    $display("cycle %0d: writing the spectrum banks", cycle);
    for (int beam = 0; beam < 4; beam++) begin
      for (int index = 0; index < HALF; index++) begin
        int bin;

        // Assign bin apart from its declaration, because an initializer in this
        // static block would run only once.
        bin        = 2 * reverse(index);
        wr_valid   = 1'b1;
        wr_beam    = 2'(beam);
        wr_index   = HALF_BITS'(index);
        wr_even_re = LANE_BITS'(signed'(bin_re(beam, bin)));
        wr_even_im = LANE_BITS'(signed'(bin_im(beam, bin)));
        wr_odd_re  = LANE_BITS'(signed'(bin_re(beam, bin + 1)));
        wr_odd_im  = LANE_BITS'(signed'(bin_im(beam, bin + 1)));
        @(negedge clk);
      end
    end
    wr_valid = 1'b0;

    // Write the gains of the routed slot through the ring port
    $display("cycle %0d: writing the gains of tx%0d bins %0d to %0d", cycle, TX, tx_bin[0], tx_bin[BINS-1]);
    for (int i = 0; i < BINS; i++) begin
      gain_req   = 1'b1;
      gain_write = 1'b1;
      gain_beam  = 2'(TX);
      gain_bin   = POINT_BITS'(tx_bin[i]);
      gain_wdata = slot_gain(i);
      do begin
        @(negedge clk);
      end while (!gain_done);
      gain_req = 1'b0;
      @(negedge clk);
    end

    // Route the slot and commit it for the next period
    $display("cycle %0d: routing tx%0d slot %0d", cycle, TX, TX_SLOT);
    map_write = 1'b1;
    map_addr  = 6'(16 * TX + TX_SLOT);
    map_wdata = {1'b1, 2'(RX), SLOT_BITS'(RX_SLOT)};
    @(negedge clk);
    map_write  = 1'b0;
    map_commit = 1'b1;
    @(negedge clk);
    map_commit = 1'b0;
    measuring  = 1'b1;

    // Run through the inverse slot of the next period
    while (cycle < LAST_CYCLE) begin
      @(negedge clk);
      if (period_cycle == '0) begin
        $display("cycle %0d: period starts, sampled enables %b, map entry %h", cycle, enable_sampled,
                 map_active[TX][TX_SLOT]);
      end
    end
    measuring = 1'b0;

    // Report each bin
    for (int i = 0; i < BINS; i++) begin
      if (pins_cycle[i] < 0) begin
        fail($sformatf("bin %0d was never read from its bank", tx_bin[i]));
      end else if (engine_cycle[i] < 0) begin
        fail($sformatf("bin %0d never reached the engine input", tx_bin[i]));
      end else begin
        $display("BIN tx%0d bin %0d from rx%0d bin %0d (bank %s word %0d) pins %0d engine %0d latency %0d",
                 TX, tx_bin[i], RX, rx_bin[i], (bank_odd[i] != 0) ? "O" : "E", bank_word[i], pins_period_cycle[i],
                 engine_period_cycle[i], engine_cycle[i] - pins_cycle[i]);
      end
    end

    // Report the largest latency as the figure
    if (errors == 0) begin
      int latency;
      latency = engine_cycle[0] - pins_cycle[0];
      for (int i = 1; i < BINS; i++) begin
        if (engine_cycle[i] - pins_cycle[i] > latency) begin
          latency = engine_cycle[i] - pins_cycle[i];
        end
      end
      $display("FIGURE crossbar_latency_cycles %0d", latency);
      $display("PASS tb_xbar_latency: %0d bins measured", BINS);
    end else begin
      $display("FAIL tb_xbar_latency: %0d errors", errors);
    end
    $finish;
  end

endmodule
