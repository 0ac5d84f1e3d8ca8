// Input buffer testbench

module tb_input_buffer;
  import scr_pkg::*;

  localparam int PERIODS = 14;
  localparam int FIRST_PAIRS = POINTS / 2;
  localparam int NEXT_PAIRS = ADVANCE / 2;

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

  // Both input buffers with their macros
  logic [3:0]         rx_valid;
  logic [15:0]        rx_data [4];
  logic [3:0]         has_block;
  logic [3:0]         forward_tag;
  logic               wr_en [2];
  logic [7:0]         wr_addr [2];
  logic [31:0]        wr_data [2];
  logic               rd_en [2];
  logic [7:0]         rd_addr [2];
  logic [31:0]        rd_data [2];
  logic               src_valid [2];
  logic [1:0]         src_beam [2];
  logic [IN_BITS-1:0] src_re [2];
  logic [IN_BITS-1:0] src_im [2];

  for (genvar g = 0; g < 2; g++) begin : g_buffer
    scr_input_buffer #(.FIRST_BEAM(2 * g)) u_input (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .period_cycle   (period_cycle),
      .frame_phase    (frame_phase),
      .rx_valid       (rx_valid[2*g +: 2]),
      .rx_data0       (rx_data[2*g]),
      .rx_data1       (rx_data[2*g+1]),
      .enable_live    (enable_live[2*g +: 2]),
      .enable_sampled (enable_sampled[2*g +: 2]),
      .wr_en          (wr_en[g]),
      .wr_addr        (wr_addr[g]),
      .wr_data        (wr_data[g]),
      .rd_en          (rd_en[g]),
      .rd_addr        (rd_addr[g]),
      .rd_data        (rd_data[g]),
      .has_block      (has_block[2*g +: 2]),
      .forward_tag    (forward_tag[2*g +: 2]),
      .src_valid      (src_valid[g]),
      .src_beam       (src_beam[g]),
      .src_re         (src_re[g]),
      .src_im         (src_im[g])
    );

    scr_sram_2p u_macro (
      .clk     (clk),
      .a_en    (wr_en[g]),
      .a_addr  (wr_addr[g]),
      .a_wdata (wr_data[g]),
      .b_en    (rd_en[g]),
      .b_addr  (rd_addr[g]),
      .b_rdata (rd_data[g])
    );
  end

  // Reference state per receive beam
  logic [15:0] samples [4][$];
  int          write_cycles [4][$];
  int          next_sample [4];
  int          sample_count [4];
  int          stream_start [4];
  logic [15:0] stream [4][$];
  logic        model_tag [4];
  logic [7:0]  model_sampled;
  logic [7:0]  live_before;
  int          errors;
  int          blocks_sent;
  int          cycle;
  int          pair_step;

  function automatic int written_by(int beam, int at);
    int count = 0;
    foreach (write_cycles[beam][i]) begin
      if (write_cycles[beam][i] <= at) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int write_cycle(int beam, int completed);
    int write_phase = (beam % 2 == 0) ? 0 : 6;
    int at = completed + 1;
    while (at % 12 != write_phase) begin
      at++;
    end
    return at;
  endfunction

  function automatic logic [15:0] sample_value(int beam, int index);
    return 16'({8'(index * 5 + beam * 41 + 7), 8'(index + beam * 64)});
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d (period cycle %0d): %s", cycle, cycle % PERIOD, what);
    end
  endtask

  // Latch the tag and block of one forward slot
  task automatic latch_block(int beam);
    int written;
    int blocks;
    int block_end;
    written = written_by(beam, cycle);
    model_tag[beam] = model_sampled[beam] & enable_live[beam] & (written >= FIRST_PAIRS);
    stream[beam].delete();
    stream_start[beam] = cycle + 3;
    if (model_tag[beam]) begin
      blocks = 1 + (written - FIRST_PAIRS) / pair_step;
      block_end = FIRST_PAIRS + pair_step * (blocks - 1);
      for (int i = 2 * (block_end - FIRST_PAIRS); i < 2 * block_end; i++) begin
        stream[beam].push_back(samples[beam][i]);
      end
      $display("cycle %0d: rx%0d latches a block of samples %0d to %0d", cycle, beam,
               2 * (block_end - FIRST_PAIRS), 2 * block_end - 1);
    end else begin
      $display("cycle %0d: rx%0d latches an invalid tag", cycle, beam);
    end
  endtask

  // Compare one cycle of buffer outputs
  task automatic check_cycle();
    for (int g = 0; g < 2; g++) begin
      logic        expect_valid = 1'b0;
      logic        expect_read = 1'b0;
      int          beam = 0;
      logic [15:0] word = '0;
      for (int b = 2 * g; b < 2 * g + 2; b++) begin
        int offset = cycle - stream_start[b];
        if (model_tag[b] && offset >= 0 && offset < POINTS) begin
          expect_valid = 1'b1;
          beam = b;
          word = stream[b][offset];
        end
        if (model_tag[b] && offset >= -3 && offset < POINTS - 3 && (offset + 3) % 2 == 0) begin
          expect_read = 1'b1;
        end
      end
      if (src_valid[g] !== expect_valid) begin
        fail($sformatf("buffer %0d src_valid %0b, expected %0b", g, src_valid[g], expect_valid));
      end else if (expect_valid) begin
        if (src_beam[g] !== 2'(beam)) begin
          fail($sformatf("buffer %0d src_beam %0d, expected %0d", g, src_beam[g], beam));
        end
        if (src_re[g] !== IN_BITS'($signed(word[7:0])) || src_im[g] !== IN_BITS'($signed(word[15:8]))) begin
          fail($sformatf("rx%0d point %0d is %h/%h, expected sample %h", beam,
                         cycle - stream_start[beam], src_im[g], src_re[g], word));
        end
        if (cycle == stream_start[beam] + POINTS - 1) begin
          blocks_sent++;
        end
      end
      if (rd_en[g] !== expect_read) begin
        fail($sformatf("buffer %0d rd_en %0b, expected %0b", g, rd_en[g], expect_read));
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (forward_tag[b] !== model_tag[b]) begin
        fail($sformatf("forward_tag[%0d] %0b, expected %0b", b, forward_tag[b], model_tag[b]));
      end
      if (enable_live[b] && live_before[b]) begin
        logic expect_block = (written_by(b, cycle) >= FIRST_PAIRS);
        if (has_block[b] !== expect_block) begin
          fail($sformatf("has_block[%0d] %0b, expected %0b", b, has_block[b], expect_block));
        end
      end
    end
    if (period_cycle !== CYCLE_BITS'(cycle % PERIOD) || frame_phase !== 4'(cycle % 12)) begin
      fail("period counter or frame phase");
    end
  endtask

  // Drive samples and enables
  task automatic drive_cycle();
    logic [7:0] live = enable_live;

    // Disable rx1 for a while and hold rx3 off at the start
    if (cycle == 5 * PERIOD + 600) begin
      live[1] = 1'b0;
    end
    if (cycle == 7 * PERIOD + 300) begin
      live[1] = 1'b1;
    end
    if (cycle == 2 * PERIOD + 200) begin
      live[3] = 1'b1;
    end
    live_before = enable_live;
    enable_live = live;

    for (int b = 0; b < 4; b++) begin
      rx_valid[b] = 1'b0;
      if (!enable_live[b] && live_before[b]) begin
        samples[b].delete();
        write_cycles[b].delete();
        sample_count[b] = 0;
      end
      if (cycle >= next_sample[b]) begin
        rx_valid[b] = 1'b1;
        rx_data[b] = sample_value(b, cycle);
        next_sample[b] = cycle + 12 + int'($urandom_range(0, 5));
        if (enable_live[b]) begin
          samples[b].push_back(rx_data[b]);
          sample_count[b]++;
          if (sample_count[b] % 2 == 0) begin
            write_cycles[b].push_back(write_cycle(b, cycle));
          end
        end
      end
    end
  endtask

  initial begin
    errors = 0;
    blocks_sent = 0;
    pair_step = $test$plusargs("wrong") ? NEXT_PAIRS + 1 : NEXT_PAIRS;
    enable_live = 8'b0000_0111;
    live_before = enable_live;
    model_sampled = '0;
    rx_valid = '0;
    for (int b = 0; b < 4; b++) begin
      rx_data[b] = '0;
      next_sample[b] = 5 + 3 * b;
      sample_count[b] = 0;
      stream_start[b] = -1000;
      model_tag[b] = 1'b0;
    end
    $display("input buffer test, N = %0d, %0d periods", POINTS, PERIODS);

    // Give the asynchronous reset a falling edge
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;

    while (cycle < PERIODS * PERIOD) begin
      if (cycle % PERIOD == PERIOD - 7) begin
        model_sampled = enable_live;
      end
      for (int b = 0; b < 4; b++) begin
        if (cycle % PERIOD == (b * POINTS + PERIOD - 3) % PERIOD) begin
          latch_block(b);
        end
      end
      check_cycle();
      drive_cycle();
      @(negedge clk);
      cycle++;
      if (cycle % PERIOD == 0) begin
        $display("period %0d done, %0d blocks compared, %0d errors", cycle / PERIOD, blocks_sent, errors);
      end
    end

    if (blocks_sent < 20) begin
      fail($sformatf("only %0d blocks reached the engine input", blocks_sent));
    end
    if (errors == 0) begin
      $display("PASS tb_input_buffer: %0d blocks", blocks_sent);
    end else begin
      $display("FAIL tb_input_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
