// Receive input buffer

module scr_input_buffer
  import scr_pkg::*;
#(
  parameter int FIRST_BEAM = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CYCLE_BITS-1:0] period_cycle,
  input  logic [3:0]            frame_phase,
  input  logic [1:0]            rx_valid,
  input  logic [15:0]           rx_data0,
  input  logic [15:0]           rx_data1,
  input  logic [1:0]            enable_live,
  input  logic [1:0]            enable_sampled,
  output logic                  wr_en,
  output logic [7:0]            wr_addr,
  output logic [31:0]           wr_data,
  output logic                  rd_en,
  output logic [7:0]            rd_addr,
  input  logic [31:0]           rd_data,
  output logic [1:0]            has_block,
  output logic [1:0]            forward_tag,
  output logic                  src_valid,
  output logic [1:0]            src_beam,
  output logic [IN_BITS-1:0]    src_re,
  output logic [IN_BITS-1:0]    src_im
);

  localparam int FIRST_PAIRS = HALF;
  localparam int NEXT_PAIRS = ADVANCE / 2;
  localparam int COUNT_BITS = HALF_BITS + 1;

  // The read counter starts one cycle ahead of the first read issue
  localparam int COUNT_START = (FIRST_BEAM * POINTS + PERIOD - 5) % PERIOD;

  logic [15:0]           rx_data [2];
  logic [1:0]            write;
  logic [31:0]           pair [2];
  logic [POINT_BITS-1:0] pair_pointer [2];
  logic [POINT_BITS-1:0] block_end [2];

  assign rx_data[0] = rx_data0;
  assign rx_data[1] = rx_data1;

  for (genvar b = 0; b < 2; b++) begin : g_beam

    // Pin registers are loaded one cycle ahead of the write phase (0 or 6)
    localparam logic [3:0] LOAD_PHASE = (b == 0) ? 4'd11 : 4'd5;

    logic                  accept;
    logic                  have_even;
    logic                  pending;
    logic [15:0]           even_sample;
    logic [COUNT_BITS-1:0] pairs_left;
    logic                  restart;
    logic                  block_done;
    logic [31:0]           pair_word;
    logic [POINT_BITS-1:0] pointer;
    logic [POINT_BITS-1:0] end_pointer;
    logic                  block_ready;

    assign pair[b] = pair_word;
    assign pair_pointer[b] = pointer;
    assign block_end[b] = end_pointer;
    assign has_block[b] = block_ready;

    assign accept = rx_valid[b] & enable_live[b];
    assign write[b] = pending & enable_live[b] & (frame_phase == LOAD_PHASE);
    assign restart = ~enable_live[b] & (block_ready | (pairs_left != COUNT_BITS'(FIRST_PAIRS)));
    assign block_done = write[b] & (pairs_left == COUNT_BITS'(1));

    // Track pair state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        have_even <= 1'b0;
        pending   <= 1'b0;
      end else if (!enable_live[b]) begin
        have_even <= 1'b0;
        pending   <= 1'b0;
      end else begin
        have_even <= have_even ^ accept;
        pending   <= (accept & have_even) | (pending & ~write[b]);
      end
    end

    // Hold the even sample
    logic even_clk;

    scr_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (accept & ~have_even),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_sample <= rx_data[b];
    end

    // Complete the pair
    logic pair_clk;

    scr_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (accept & have_even),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_word <= {rx_data[b], even_sample};
    end

    // Keep the pointer running when the enable is cleared, so that a block
    // still being read is never overwritten after a quick re-enable
    logic pointer_clk;

    scr_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (write[b]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end

    // Count pairs to the next block
    logic count_clk;

    scr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (write[b] | restart),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        pairs_left  <= COUNT_BITS'(FIRST_PAIRS);
        block_ready <= 1'b0;
      end else if (restart) begin
        pairs_left  <= COUNT_BITS'(FIRST_PAIRS);
        block_ready <= 1'b0;
      end else if (block_done) begin
        pairs_left  <= COUNT_BITS'(NEXT_PAIRS);
        block_ready <= 1'b1;
      end else begin
        pairs_left  <= pairs_left - 1'b1;
      end
    end

    // Mark the end of the latest block
    logic end_clk;

    scr_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (block_done),
      .test_enable (scan_en),
      .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
      if (!rst_n) begin
        end_pointer <= '0;
      end else begin
        end_pointer <= pointer + 1'b1;
      end
    end

  end

  // Drive the write port
  logic wr_clk;

  scr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|write),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= |write;
    end
  end

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else if (write[1]) begin
      wr_addr <= {1'b1, 7'(pair_pointer[1])};
    end else begin
      wr_addr <= {1'b0, 7'(pair_pointer[0])};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write[1]) begin
      wr_data <= pair[1];
    end else begin
      wr_data <= pair[0];
    end
  end

  // Step through both forward slots
  logic                  count_start;
  logic                  read_active;
  logic [POINT_BITS:0]   read_step;
  logic                  read_clk;

  assign count_start = (period_cycle == CYCLE_BITS'(COUNT_START));

  scr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (count_start | read_active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step   <= '0;
    end else if (read_active) begin
      read_active <= (read_step != '1);
      read_step   <= read_step + 1'b1;
    end else begin
      read_active <= 1'b1;
      read_step   <= '0;
    end
  end

  // Issue points and word reads. The first read of a slot takes the tag and
  // the block end directly, because its address must be at the pins in cycle
  // sN-3. No block completes on that edge at N = 64 or 128.
  logic                  read_beam;
  logic                  read_first;
  logic                  block_tag;
  logic                  point;
  logic                  fetch;
  logic [POINT_BITS-1:0] fetch_word;

  assign read_beam  = read_step[POINT_BITS];
  assign read_first = read_active & (read_step[POINT_BITS-1:0] == '0);
  assign block_tag  = enable_sampled[read_beam] & has_block[read_beam];
  assign point      = read_active & (read_first ? block_tag : forward_tag[read_beam]);
  assign fetch      = point & ~read_step[0];

  always_comb begin
    if (read_first) begin
      fetch_word = block_end[read_beam] - POINT_BITS'(HALF);
    end else begin
      fetch_word = rd_addr[POINT_BITS-1:0] + 1'b1;
    end
  end

  // Latch the forward tags
  for (genvar b = 0; b < 2; b++) begin : g_tag
    logic tag_clk;
    logic tag;

    assign forward_tag[b] = tag;

    scr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (read_first & (read_beam == 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= 1'b0;
      end else begin
        tag <= block_tag;
      end
    end
  end

  // Register the read address
  logic address_clk;

  scr_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else begin
      rd_addr <= {read_beam, 7'(fetch_word)};
    end
  end

  // Carry point tags to the engine
  logic [2:0] stage_valid;
  logic [2:0] stage_odd;
  logic [2:0] stage_beam;
  logic       pipe_clk;

  scr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (read_active | (|stage_valid) | src_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en       <= 1'b0;
      stage_valid <= '0;
      stage_odd   <= '0;
      stage_beam  <= '0;
      src_valid   <= 1'b0;
    end else begin
      rd_en       <= fetch;
      stage_valid <= {stage_valid[1:0], point};
      stage_odd   <= {stage_odd[1:0], read_step[0]};
      stage_beam  <= {stage_beam[1:0], read_beam};
      src_valid   <= stage_valid[2];
    end
  end

  // Capture read data beside the macro
  logic [31:0] read_word;
  logic        capture_clk;

  scr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage_valid[1] & ~stage_odd[1]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= rd_data;
  end

  // Load the engine source register
  logic [15:0] sample;
  logic        source_clk;

  assign sample = stage_odd[2] ? read_word[31:16] : read_word[15:0];

  scr_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk or negedge rst_n) begin
    if (!rst_n) begin
      src_beam <= '0;
    end else begin
      src_beam <= 2'(FIRST_BEAM) + {1'b0, stage_beam[2]};
    end
  end

  always_ff @(posedge source_clk) begin
    src_re <= {{(IN_BITS - 8){sample[7]}}, sample[7:0]};
    src_im <= {{(IN_BITS - 8){sample[15]}}, sample[15:8]};
  end

endmodule
