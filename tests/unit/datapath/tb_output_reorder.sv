// Output reorder testbench

module tb_output_reorder;
  import scr_pkg::*;

  localparam int PERIODS = 12;
  localparam int FIRST_OUTPUT = POINTS - 1 + ENGINE_DEPTH;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #5 clk = ~clk;

  // Schedule
  logic [CYCLE_BITS-1:0] period_cycle;
  logic [3:0]            frame_phase;
  logic [7:0]            enable_sampled;

  scr_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable_live    (8'd0),
    .period_cycle   (period_cycle),
    .frame_phase    (frame_phase),
    .enable_sampled (enable_sampled)
  );

  // Reorder unit and both output buffers
  logic                 in_valid;
  logic [1:0]           in_beam;
  logic [HALF_BITS-1:0] in_index;
  logic [LANE_BITS-1:0] in_even_re;
  logic [LANE_BITS-1:0] in_even_im;
  logic [LANE_BITS-1:0] in_odd_re;
  logic [LANE_BITS-1:0] in_odd_im;
  logic                 wr_en;
  logic [7:0]           wr_addr;
  logic [31:0]          wr_data_even;
  logic [31:0]          wr_data_odd;
  logic                 rd_en_even;
  logic                 rd_en_odd;
  logic [7:0]           rd_addr_even;
  logic [7:0]           rd_addr_odd;
  logic [31:0]          rd_data_even;
  logic [31:0]          rd_data_odd;
  logic [3:0]           tx_valid;
  logic [23:0]          tx_data [4];
  logic [3:0]           tx_active;

  scr_output_reorder u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .period_cycle (period_cycle),
    .frame_phase  (frame_phase),
    .in_valid     (in_valid),
    .in_beam      (in_beam),
    .in_index     (in_index),
    .in_even_re   (in_even_re),
    .in_even_im   (in_even_im),
    .in_odd_re    (in_odd_re),
    .in_odd_im    (in_odd_im),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data_even (wr_data_even),
    .wr_data_odd  (wr_data_odd),
    .rd_en_even   (rd_en_even),
    .rd_addr_even (rd_addr_even),
    .rd_data_even (rd_data_even),
    .rd_en_odd    (rd_en_odd),
    .rd_addr_odd  (rd_addr_odd),
    .rd_data_odd  (rd_data_odd),
    .tx_valid     (tx_valid),
    .tx_data0     (tx_data[0]),
    .tx_data1     (tx_data[1]),
    .tx_data2     (tx_data[2]),
    .tx_data3     (tx_data[3]),
    .tx_active    (tx_active)
  );

  scr_sram_2p u_obuf_even (
    .clk     (clk),
    .a_en    (wr_en),
    .a_addr  (wr_addr),
    .a_wdata (wr_data_even),
    .b_en    (rd_en_even),
    .b_addr  (rd_addr_even),
    .b_rdata (rd_data_even)
  );

  scr_sram_2p u_obuf_odd (
    .clk     (clk),
    .a_en    (wr_en),
    .a_addr  (wr_addr),
    .a_wdata (wr_data_odd),
    .b_en    (rd_en_odd),
    .b_addr  (rd_addr_odd),
    .b_rdata (rd_data_odd)
  );

  // Reference state per transmit beam
  logic [23:0] ring [4][POINTS];
  logic [23:0] expected [4][$];
  logic [23:0] last_data [4];
  logic        block_valid [PERIODS + 1][4];
  logic        ready [4];
  logic        sending [4];
  int          base [4];
  int          block_start [4];
  int          first_valid [4];
  int          sent [4];
  int          drop_below;
  int          errors;
  int          cycle;

  function automatic int reverse(int value);
    int result = 0;
    for (int i = 0; i < HALF_BITS; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic logic [11:0] saturate(logic signed [LANE_BITS-1:0] value);
    if (value > 2047) begin
      return 12'h7ff;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  function automatic logic [LANE_BITS-1:0] lane_value();
    if ($urandom_range(0, 9) == 0) begin
      return LANE_BITS'($urandom);
    end
    return LANE_BITS'(int'($urandom_range(0, 4095)) - 2048);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (period cycle %0d): %s", cycle, cycle % PERIOD, what);
    end
  endtask

  // Start a block on every beam whose start cycle has come
  task automatic start_blocks();
    for (int t = 0; t < 4; t++) begin
      if (cycle % PERIOD == block_start[t]) begin
        sending[t] = ready[t];
        if (ready[t]) begin
          for (int j = 0; j < ADVANCE; j++) begin
            expected[t].push_back(ring[t][(base[t] + j) % POINTS]);
          end
          first_valid[t] = cycle + 3;
          $display("cycle %0d: tx%0d starts a block at ring position %0d", cycle, t, base[t]);
          base[t] = (base[t] + ADVANCE) % POINTS;
        end else begin
          $display("cycle %0d: tx%0d has no block", cycle, t);
        end
        ready[t] = 1'b0;
      end
    end
  endtask

  // Compare the transmit ports
  task automatic check_cycle();
    for (int t = 0; t < 4; t++) begin
      int  offset = cycle - first_valid[t];
      logic due = (expected[t].size() > 0) && (offset >= 0) && (offset % 12 == 0);
      if (tx_valid[t] !== due) begin
        fail($sformatf("tx%0d tvalid %0b, expected %0b", t, tx_valid[t], due));
      end
      if (due) begin
        last_data[t] = expected[t].pop_front();
        sent[t]++;
      end
      if (tx_data[t] !== last_data[t]) begin
        fail($sformatf("tx%0d tdata %h, expected %h", t, tx_data[t], last_data[t]));
      end
      if (tx_active[t] !== sending[t]) begin
        fail($sformatf("tx_active[%0d] %0b, expected %0b", t, tx_active[t], sending[t]));
      end
      if (tx_valid[t] && frame_phase !== 4'((3 * t + 3) % 12)) begin
        fail($sformatf("tx%0d tvalid at frame phase %0d", t, frame_phase));
      end
    end
  endtask

  // Present the engine output of this cycle
  task automatic drive_cycle();
    int position = cycle - FIRST_OUTPUT - 5 * POINTS;
    int period = (position + PERIOD) / PERIOD - 1;
    int offset = position - period * PERIOD;
    int beam = offset / POINTS;
    int index = offset % POINTS;

    in_valid = 1'b0;
    if (period >= 0 && period < PERIODS && beam < 4 && index < HALF && block_valid[period][beam]) begin
      int time_index = 2 * reverse(index);
      in_valid   = 1'b1;
      in_beam    = 2'(beam);
      in_index   = HALF_BITS'(index);
      in_even_re = lane_value();
      in_even_im = lane_value();
      in_odd_re  = lane_value();
      in_odd_im  = lane_value();
      if (time_index >= drop_below) begin
        int ring_position = (base[beam] + time_index - OVERLAP) % POINTS;
        ring[beam][ring_position] = {saturate(in_even_im), saturate(in_even_re)};
        ring[beam][ring_position + 1] = {saturate(in_odd_im), saturate(in_odd_re)};
        ready[beam] = 1'b1;
      end
    end
  endtask

  initial begin
    errors = 0;
    drop_below = $test$plusargs("wrong") ? OVERLAP + 2 : OVERLAP;
    in_valid = 1'b0;
    in_beam = '0;
    in_index = '0;
    in_even_re = '0;
    in_even_im = '0;
    in_odd_re = '0;
    in_odd_im = '0;
    for (int t = 0; t < 4; t++) begin
      block_start[t] = ((6 + t) * POINTS + HALF + 64) % PERIOD;
      while (block_start[t] % 12 != 3 * t) begin
        block_start[t]++;
      end
      block_start[t] = block_start[t] % PERIOD;
      ready[t] = 1'b0;
      sending[t] = 1'b0;
      base[t] = 0;
      first_valid[t] = 0;
      sent[t] = 0;
      last_data[t] = '0;
      for (int p = 0; p <= PERIODS; p++) begin
        block_valid[p][t] = ($urandom_range(0, 3) != 0);
      end
      block_valid[4][t] = 1'b0;
    end
    $display("output reorder test, N = %0d, block starts %0d %0d %0d %0d", POINTS,
             block_start[0], block_start[1], block_start[2], block_start[3]);

    // Give the asynchronous reset a falling edge
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    while (cycle < (PERIODS + 2) * PERIOD) begin
      start_blocks();
      check_cycle();
      drive_cycle();

      // Issue two pacer reads in one cycle to trip the reorder assertion
      if ($test$plusargs("collide") && cycle == PERIOD + 1) begin
        force u_output.issue = 4'b0011;
      end
      if ($test$plusargs("collide") && cycle == PERIOD + 2) begin
        release u_output.issue;
      end
      @(negedge clk);
      cycle++;
      if (cycle % PERIOD == 0) begin
        $display("period %0d done, samples sent %0d %0d %0d %0d, %0d errors", cycle / PERIOD,
                 sent[0], sent[1], sent[2], sent[3], errors);
      end
    end

    for (int t = 0; t < 4; t++) begin
      if (sent[t] < 4 * ADVANCE) begin
        fail($sformatf("tx%0d sent only %0d samples", t, sent[t]));
      end
    end
    if (errors == 0) begin
      $display("PASS tb_output_reorder: %0d %0d %0d %0d samples", sent[0], sent[1], sent[2], sent[3]);
    end else begin
      $display("FAIL tb_output_reorder: %0d errors", errors);
    end
    $finish;
  end

endmodule
