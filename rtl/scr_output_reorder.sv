// Output reorder and pacing

module scr_output_reorder
  import scr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CYCLE_BITS-1:0] period_cycle,
  input  logic [3:0]            frame_phase,
  input  logic                  in_valid,
  input  logic [1:0]            in_beam,
  input  logic [HALF_BITS-1:0]  in_index,
  input  logic [LANE_BITS-1:0]  in_even_re,
  input  logic [LANE_BITS-1:0]  in_even_im,
  input  logic [LANE_BITS-1:0]  in_odd_re,
  input  logic [LANE_BITS-1:0]  in_odd_im,
  output logic                  wr_en,
  output logic [7:0]            wr_addr,
  output logic [31:0]           wr_data_even,
  output logic [31:0]           wr_data_odd,
  output logic                  rd_en_even,
  output logic [7:0]            rd_addr_even,
  output logic                  rd_en_odd,
  output logic [7:0]            rd_addr_odd,
  // Bits [31:24] of every output buffer word are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           rd_data_even,
  input  logic [31:0]           rd_data_odd,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            tx_valid,
  output logic [23:0]           tx_data0,
  output logic [23:0]           tx_data1,
  output logic [23:0]           tx_data2,
  output logic [23:0]           tx_data3,
  output logic [3:0]            tx_active,
  output logic [3:0]            output_event
);

  localparam int REMAIN_BITS = $clog2(ADVANCE + 1);

  // First cycle at or after the earliest start whose frame phase is 3t
  function automatic int block_start(input int beam);
    int earliest;
    earliest = ((6 + beam) * POINTS + HALF + 64) % PERIOD;
    return (earliest + (3 * beam - earliest % 12 + 12) % 12) % PERIOD;
  endfunction

  function automatic logic [TX_BITS-1:0] saturate(input logic signed [LANE_BITS-1:0] value);
    if (value > LANE_BITS'(2047)) begin
      return 12'h7ff;
    end else if (value < -LANE_BITS'(2048)) begin
      return 12'h800;
    end
    return value[TX_BITS-1:0];
  endfunction

  // Reverse the stream position
  logic [HALF_BITS-1:0] time_half;

  always_comb begin
    for (int i = 0; i < HALF_BITS; i++) begin
      time_half[i] = in_index[HALF_BITS-1-i];
    end
  end

  // Drop the overlap and place the rest on the ring
  logic [HALF_BITS-1:0] base_half [4];
  logic                 keep;
  logic                 write;
  logic [HALF_BITS-1:0] ring_half;

  assign keep = (time_half[HALF_BITS-1:HALF_BITS-2] != 2'b00);
  assign write = in_valid & keep;
  assign ring_half = base_half[in_beam] + time_half - HALF_BITS'(OVERLAP / 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write;
    end
  end

  logic write_clk;

  scr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
    end else begin
      wr_addr <= 8'({in_beam, ring_half});
    end
  end

  always_ff @(posedge write_clk) begin
    wr_data_even <= {8'd0, saturate(in_even_im), saturate(in_even_re)};
    wr_data_odd  <= {8'd0, saturate(in_odd_im), saturate(in_odd_re)};
  end

  // Output saturation events
  // wr_en is high in the cycle after the write registers loaded, so each
  // written sample pair gives one event pulse. The dropped overlap samples
  // are never loaded and never give an event. The beam is the top field of
  // the write address.
  function automatic logic full_scale_sample(input logic [TX_BITS-1:0] value);
    return value == 12'h7ff || value == 12'h800;
  endfunction

  logic [3:0] output_full;

  for (genvar t = 0; t < 4; t++) begin : g_output_event
    assign output_full[t] = wr_en && wr_addr[HALF_BITS +: 2] == 2'(t) &&
                            (full_scale_sample(wr_data_even[11:0]) || full_scale_sample(wr_data_even[23:12]) ||
                             full_scale_sample(wr_data_odd[11:0]) || full_scale_sample(wr_data_odd[23:12]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_event <= '0;
    end else begin
      output_event <= output_full;
    end
  end

  // Pace each transmit beam
  logic [3:0]            issue;
  logic [POINT_BITS-1:0] issue_position [4];

  for (genvar t = 0; t < 4; t++) begin : g_pacer
    localparam int START_LOAD = (block_start(t) + PERIOD - 1) % PERIOD;
    localparam logic [3:0] ISSUE_PHASE = 4'((3 * t + 11) % 12);

    logic                   start;
    logic                   set_ready;
    logic                   block_ready;
    logic                   sending;
    logic [HALF_BITS-1:0]   base;
    logic [POINT_BITS-1:0]  read_position;
    logic [REMAIN_BITS-1:0] remaining;

    assign start = (period_cycle == CYCLE_BITS'(START_LOAD));
    assign set_ready = write & (in_beam == 2'(t));
    assign base_half[t] = base;
    assign tx_active[t] = sending;

    // Registers load one cycle ahead of the block start, so the first read
    // is at the macro pins in the block start cycle itself
    always_comb begin
      if (start) begin
        issue[t] = block_ready;
        issue_position[t] = {base, 1'b0};
      end else begin
        issue[t] = (frame_phase == ISSUE_PHASE) & (remaining != '0);
        issue_position[t] = read_position;
      end
    end

    // Flag a written block
    logic ready_clk;

    scr_clock_gate u_ready_gate (
      .clk         (clk),
      .enable      (start | set_ready),
      .test_enable (scan_en),
      .gated_clk   (ready_clk)
    );

    always_ff @(posedge ready_clk or negedge rst_n) begin
      if (!rst_n) begin
        block_ready <= 1'b0;
      end else begin
        block_ready <= set_ready;
      end
    end

    // Latch the flag at the block start
    logic sending_clk;

    scr_clock_gate u_sending_gate (
      .clk         (clk),
      .enable      (start),
      .test_enable (scan_en),
      .gated_clk   (sending_clk)
    );

    always_ff @(posedge sending_clk or negedge rst_n) begin
      if (!rst_n) begin
        sending <= 1'b0;
      end else begin
        sending <= block_ready;
      end
    end

    // Advance the ring base
    logic base_clk;

    scr_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (start & block_ready),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
      if (!rst_n) begin
        base <= '0;
      end else begin
        base <= base + HALF_BITS'(ADVANCE / 2);
      end
    end

    // Step through the block
    logic read_clk;

    scr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (issue[t]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_position <= '0;
        remaining     <= '0;
      end else begin
        read_position <= issue_position[t] + 1'b1;
        if (start) begin
          remaining <= REMAIN_BITS'(ADVANCE - 1);
        end else begin
          remaining <= remaining - 1'b1;
        end
      end
    end
  end

  // Only one pacer reads in any cycle
  always_ff @(posedge clk) begin
    assert ((issue & (issue - 1'b1)) == '0);
  end

  // Select the reading beam
  logic [1:0]            read_beam;
  logic [POINT_BITS-1:0] selected_position;
  logic                  read_odd;

  always_comb begin
    read_beam = '0;
    selected_position = '0;
    for (int t = 0; t < 4; t++) begin
      if (issue[t]) begin
        read_beam = 2'(t);
        selected_position = issue_position[t];
      end
    end
  end

  assign read_odd = selected_position[0];

  // Register the read address
  logic even_address_clk;

  scr_clock_gate u_even_address_gate (
    .clk         (clk),
    .enable      ((|issue) & ~read_odd),
    .test_enable (scan_en),
    .gated_clk   (even_address_clk)
  );

  always_ff @(posedge even_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr_even <= '0;
    end else begin
      rd_addr_even <= 8'({read_beam, selected_position[POINT_BITS-1:1]});
    end
  end

  logic odd_address_clk;

  scr_clock_gate u_odd_address_gate (
    .clk         (clk),
    .enable      ((|issue) & read_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_address_clk)
  );

  always_ff @(posedge odd_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr_odd <= '0;
    end else begin
      rd_addr_odd <= 8'({read_beam, selected_position[POINT_BITS-1:1]});
    end
  end

  // Carry read tags to the port registers
  logic       even_done;
  logic       odd_done;
  logic       port_load;
  logic       port_odd;
  logic [1:0] pin_beam;
  logic [1:0] done_beam;
  logic [1:0] port_beam;
  logic       pipe_clk;

  scr_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      ((|issue) | rd_en_even | rd_en_odd | even_done | odd_done | port_load | (|tx_valid)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_even <= 1'b0;
      rd_en_odd  <= 1'b0;
      even_done  <= 1'b0;
      odd_done   <= 1'b0;
      port_load  <= 1'b0;
      port_odd   <= 1'b0;
      pin_beam   <= '0;
      done_beam  <= '0;
      port_beam  <= '0;
      tx_valid   <= '0;
    end else begin
      rd_en_even <= (|issue) & ~read_odd;
      rd_en_odd  <= (|issue) & read_odd;
      even_done  <= rd_en_even;
      odd_done   <= rd_en_odd;
      port_load  <= even_done | odd_done;
      port_odd   <= odd_done;
      pin_beam   <= read_beam;
      done_beam  <= pin_beam;
      port_beam  <= done_beam;
      for (int t = 0; t < 4; t++) begin
        tx_valid[t] <= port_load & (port_beam == 2'(t));
      end
    end
  end

  // Capture read data beside the macros
  logic [23:0] even_sample;
  logic [23:0] odd_sample;
  logic        even_capture_clk;
  logic        odd_capture_clk;

  scr_clock_gate u_even_capture_gate (
    .clk         (clk),
    .enable      (even_done),
    .test_enable (scan_en),
    .gated_clk   (even_capture_clk)
  );

  always_ff @(posedge even_capture_clk) begin
    even_sample <= rd_data_even[23:0];
  end

  scr_clock_gate u_odd_capture_gate (
    .clk         (clk),
    .enable      (odd_done),
    .test_enable (scan_en),
    .gated_clk   (odd_capture_clk)
  );

  always_ff @(posedge odd_capture_clk) begin
    odd_sample <= rd_data_odd[23:0];
  end

  // Load the transmit port registers
  logic [23:0] port_sample;
  logic [23:0] tx_data [4];

  assign port_sample = port_odd ? odd_sample : even_sample;
  assign tx_data0 = tx_data[0];
  assign tx_data1 = tx_data[1];
  assign tx_data2 = tx_data[2];
  assign tx_data3 = tx_data[3];

  for (genvar t = 0; t < 4; t++) begin : g_port
    logic        port_clk;
    logic [23:0] data;

    assign tx_data[t] = data;

    scr_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_load & (port_beam == 2'(t))),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= port_sample;
      end
    end
  end

endmodule
