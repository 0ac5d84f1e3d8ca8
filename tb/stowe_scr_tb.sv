// Stowe-SCR top-level testbench

`timescale 1ns / 1ps

module stowe_scr_tb;
  import scr_pkg::*;

  localparam int FRAME_CYCLES = 12;
  localparam int MAX_RX = 4096;
  localparam int MAX_TX = 4096;
  localparam int MAX_OPS = 2048;
  localparam int MAX_SEGMENTS = 8;
  localparam int MAX_ERRORS = 12;
  localparam int SENTINEL = 24'hffffff;

  // Ring frame fields
  localparam logic [7:0] HEADER_READ = 8'h00;
  localparam logic [7:0] HEADER_WRITE = 8'h40;
  localparam logic [15:0] ADDR_POINTS = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_SATURATION = 16'h0004;
  localparam logic [15:0] ADDR_MAP = 16'h0100;
  localparam logic [15:0] MAP_MASK = 16'h0070 | 16'((1 << SLOT_BITS) - 1);
  localparam logic [15:0] ADDR_GAIN = 16'h0200;
  localparam int KIND_ACCESS = 0;
  localparam int KIND_RING_RESET = 1;
  localparam int KIND_CUT = 2;
  localparam int KIND_CALIBRATE = 3;
  localparam int KIND_EXACT = 4;
  localparam int KIND_CLEAR_SHOWN = 5;
  localparam int KIND_END = 15;

  // Design ports
  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [3:0]   rx_tvalid;
  logic [15:0]  rx_tdata [4];
  logic [3:0]   tx_tvalid;
  logic [23:0]  tx_tdata [4];
  logic         pt_in_valid;
  logic [127:0] pt_in_data;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  stowe_scr dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rx0_tvalid     (rx_tvalid[0]),
    .rx0_tdata      (rx_tdata[0]),
    .rx1_tvalid     (rx_tvalid[1]),
    .rx1_tdata      (rx_tdata[1]),
    .rx2_tvalid     (rx_tvalid[2]),
    .rx2_tdata      (rx_tdata[2]),
    .rx3_tvalid     (rx_tvalid[3]),
    .rx3_tdata      (rx_tdata[3]),
    .tx0_tvalid     (tx_tvalid[0]),
    .tx0_tdata      (tx_tdata[0]),
    .tx1_tvalid     (tx_tvalid[1]),
    .tx1_tdata      (tx_tdata[1]),
    .tx2_tvalid     (tx_tvalid[2]),
    .tx2_tdata      (tx_tdata[2]),
    .tx3_tvalid     (tx_tvalid[3]),
    .tx3_tdata      (tx_tdata[3]),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string test_name;
  int    errors = 0;
  int    checks_tx = 0;
  int    checks_pt = 0;
  int    checks_ring = 0;
  int    error_limit = MAX_ERRORS;


  // Clocks
  real core_half_ns;
  real ring_half_ns;
  real ring_offset_ns;

  initial begin
    real period_ns;
    core_clk = 1'b0;
    core_half_ns = 3.75;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    forever begin
      #(core_half_ns) core_clk = ~core_clk;
    end
  end

  // A hold stretches one low phase of ring_clk until core cycle ring_hold_cycle
  // starts, so that the next frame starts a known number of core cycles later.
  bit   ring_hold = 1'b0;
  int   ring_hold_cycle;
  logic ring_hold_due;

  initial begin
    int offset_ps;
    ring_clk = 1'b0;
    ring_half_ns = 20.0;
    offset_ps = 1310;
    void'($value$plusargs("ring_offset_ps=%d", offset_ps));
    ring_offset_ns = offset_ps / 1000.0;
    #(ring_offset_ns);
    forever begin
      #(ring_half_ns) ring_clk = ~ring_clk;
      if (ring_hold && !ring_clk) begin
        wait (ring_hold_due);
        #(ring_offset_ns);
        ring_hold = 1'b0;
      end
    end
  end

  // Core cycle count: cycle 0 starts at the second edge that samples the
  // reset pin high, and counting goes on through the next reset assertion.
  longint tick;
  longint base;
  int     high_edges;
  int     cycle;
  bit     core_known;
  logic   core_sync1 = 1'b0;
  logic   core_sync2 = 1'b0;

  initial begin
    tick = 0;
    base = 0;
    high_edges = 0;
    core_known = 1'b0;
  end

  always @(posedge core_clk) begin
    tick <= tick + 1;
    if (core_rst_n !== 1'b1) begin
      high_edges <= 0;
    end else if (high_edges < 2) begin
      high_edges <= high_edges + 1;
      if (high_edges == 1) begin
        base <= tick + 1;
      end
    end
    core_sync1 <= core_rst_n;
    core_sync2 <= core_sync1;
  end

  assign cycle = int'(tick - base);
  assign ring_hold_due = cycle >= ring_hold_cycle;

  // Ring cycle count, the same rule on ring_clk
  longint ring_tick;
  longint ring_base;
  int     ring_high_edges;
  int     ring_cycle;
  logic   ring_sync1 = 1'b0;
  logic   ring_sync2 = 1'b0;

  initial begin
    ring_tick = 0;
    ring_base = 0;
    ring_high_edges = 0;
  end

  always @(posedge ring_clk) begin
    ring_tick <= ring_tick + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges <= 0;
    end else if (ring_high_edges < 2) begin
      ring_high_edges <= ring_high_edges + 1;
      if (ring_high_edges == 1) begin
        ring_base <= ring_tick + 1;
      end
    end
    ring_sync1 <= ring_rst_n;
    ring_sync2 <= ring_sync1;
  end

  assign ring_cycle = int'(ring_tick - ring_base);

  task automatic fail(input string message);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Resets
  task automatic core_reset(input int edges);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_known = 1'b1;
  endtask

  task automatic wait_core_cycle(input int target);
    do @(negedge core_clk); while (cycle < target);
  endtask

  task automatic wait_release();
    do @(negedge core_clk); while (high_edges != 2);
  endtask

  // Receive drivers
  logic [39:0] rx_events [4][MAX_RX];
  int          rx_next [4];
  bit          rx_playing;
  bit          rx_random_valid;
  bit          rx_repeat;

  initial begin
    rx_playing = 1'b0;
    rx_random_valid = 1'b0;
    rx_repeat = 1'b0;
    for (int r = 0; r < 4; r++) begin
      rx_next[r] = 0;
      rx_events[r][0] = {24'hffffff, 16'h0};
    end
  end

  always @(negedge core_clk) begin
    for (int r = 0; r < 4; r++) begin
      logic [39:0] event_word;
      event_word = rx_events[r][rx_next[r]];
      rx_tvalid[r] <= 1'b0;
      rx_tdata[r] <= 16'($urandom);
      if (rx_random_valid) begin
        rx_tvalid[r] <= 1'($urandom);
      end else if (rx_playing && event_word[39:16] != SENTINEL) begin
        if (int'(event_word[39:16]) < cycle) begin
          fail($sformatf("rx%0d sample for cycle %0d was not driven", r, event_word[39:16]));
          rx_next[r] = rx_next[r] + 1;
        end else if (int'(event_word[39:16]) == cycle) begin
          rx_tvalid[r] <= 1'b1;
          rx_tdata[r] <= event_word[15:0];
          rx_next[r] = rx_next[r] + 1;
        end
      end else if (rx_repeat && rx_events[r][0][39:16] != SENTINEL &&
                   cycle % FRAME_CYCLES == int'(rx_events[r][0][39:16]) % FRAME_CYCLES) begin
        rx_tvalid[r] <= 1'b1;
      end
    end
  end

  // Transmit monitors
  logic [47:0] tx_expected [4][MAX_TX];
  int          tx_next [4];
  bit          tx_checking;
  logic [23:0] tx_last [4];
  bit          tx_last_known [4];
  longint      tx_first_tick [4];
  longint      tx_last_tick [4];
  int          tx_count [4];

  initial begin
    tx_checking = 1'b0;
    for (int t = 0; t < 4; t++) begin
      tx_next[t] = 0;
      tx_last_known[t] = 1'b0;
      tx_count[t] = 0;
      tx_expected[t][0] = {24'hffffff, 24'h0};
    end
  end

  always @(negedge core_clk) begin
    for (int t = 0; t < 4; t++) begin
      logic [47:0] expected;
      expected = tx_expected[t][tx_next[t]];

      // Check the reset state and the hold rule
      if (core_known && core_sync2 !== 1'b1) begin
        if (tx_tvalid[t] !== 1'b0 || tx_tdata[t] !== 24'h0) begin
          fail($sformatf("tx%0d in reset: tvalid %b tdata %06x, expected 0", t, tx_tvalid[t], tx_tdata[t]));
        end
        tx_last[t] = 24'h0;
        tx_last_known[t] = 1'b1;
      end else if (core_known && tx_last_known[t]) begin
        if (tx_tvalid[t] === 1'b0 && tx_tdata[t] !== tx_last[t]) begin
          fail($sformatf("tx%0d tdata changed to %06x without tvalid", t, tx_tdata[t]));
        end
        if (tx_tvalid[t] === 1'b1 && (cycle % FRAME_CYCLES) != (3 * t + 3) % FRAME_CYCLES) begin
          fail($sformatf("tx%0d tvalid at frame phase %0d", t, cycle % FRAME_CYCLES));
        end
        if (tx_tvalid[t] !== 1'b0 && tx_tvalid[t] !== 1'b1) begin
          fail($sformatf("tx%0d tvalid is %b", t, tx_tvalid[t]));
        end
      end
      if (tx_tvalid[t] === 1'b1) begin
        tx_last[t] = tx_tdata[t];
      end

      // Compare with the model
      if (tx_checking) begin
        if (expected[47:24] != SENTINEL && int'(expected[47:24]) < cycle) begin
          fail($sformatf("tx%0d missing sample: expected %06x at cycle %0d", t, expected[23:0], expected[47:24]));
          tx_next[t] = tx_next[t] + 1;
        end else if (tx_tvalid[t] === 1'b1) begin
          checks_tx++;
          if (expected[47:24] == SENTINEL || int'(expected[47:24]) != cycle) begin
            fail($sformatf("tx%0d unexpected sample %06x (next expected at cycle %0d)",
                           t, tx_tdata[t], expected[47:24] == SENTINEL ? -1 : int'(expected[47:24])));
          end else begin
            if (tx_tdata[t] !== expected[23:0]) begin
              fail($sformatf("tx%0d sample %0d: expected %06x, got %06x", t, tx_next[t], expected[23:0], tx_tdata[t]));
            end
            tx_next[t] = tx_next[t] + 1;
          end
        end
      end

      // Measure the output rate
      if (tx_tvalid[t] === 1'b1 && tx_checking) begin
        if (tx_count[t] == 0) begin
          tx_first_tick[t] = tick;
        end
        tx_last_tick[t] = tick;
        tx_count[t]++;
      end
    end
  end

  // Pass-through driver and checker
  bit           pt_playing;
  logic         pt_model_valid1;
  logic         pt_model_valid2;
  logic [127:0] pt_model_data1;
  logic [127:0] pt_model_data2;

  initial begin
    pt_playing = 1'b0;
  end

  always @(negedge core_clk) begin
    pt_in_valid <= pt_playing ? 1'($urandom) : 1'b0;
    pt_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // Model the two stages behind the reset synchronizer: registers take an
  // edge only while the internal reset was already high before it.
  always @(posedge core_clk) begin
    if (core_sync1 !== 1'b1) begin
      pt_model_valid1 <= 1'b0;
      pt_model_valid2 <= 1'b0;
      pt_model_data1 <= '0;
      pt_model_data2 <= '0;
    end else if (core_sync2 === 1'b1) begin
      pt_model_valid1 <= pt_in_valid;
      pt_model_valid2 <= pt_model_valid1;
      if (pt_in_valid) begin
        pt_model_data1 <= pt_in_data;
      end
      if (pt_model_valid1) begin
        pt_model_data2 <= pt_model_data1;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_known) begin
      checks_pt++;
      if (pt_out_valid !== pt_model_valid2 || pt_out_data !== pt_model_data2) begin
        fail($sformatf("pass-through: valid %b data %032x, expected valid %b data %032x",
                       pt_out_valid, pt_out_data, pt_model_valid2, pt_model_data2));
      end
    end
  end

  // Ring output monitor: every frame from the node lands in a queue
  typedef struct {
    logic [7:0] bytes [5];
    int         count;
    int         ring_cycle;
  } frame_t;

  frame_t ring_frames [$];
  frame_t ring_partial;
  bit     ring_flush;
  bit     ring_monitor_on = 1'b1;

  initial begin
    ring_partial.count = 0;
    ring_flush = 1'b0;
  end

  always @(negedge ring_clk) begin
    if (ring_flush || !ring_monitor_on || ring_sync2 !== 1'b1) begin
      ring_partial.count = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_partial.count == 0) begin
        ring_partial.ring_cycle = ring_cycle;
      end
      ring_partial.bytes[ring_partial.count] = ring_out_data;
      ring_partial.count++;
      if (ring_partial.count == 5) begin
        ring_frames.push_back(ring_partial);
        ring_partial.count = 0;
      end
    end else if (ring_partial.count != 0) begin
      fail($sformatf("ring frame from the node ended after %0d bytes", ring_partial.count));
      ring_partial.count = 0;
    end
  end

  // Ring host
  bit     ring_log = 1'b0;
  longint last_byte_tick;

  initial begin
    ring_log = $test$plusargs("ring_log");
    ring_in_valid = 1'b0;
    ring_in_data = 8'h0;
  end

  task automatic ring_drive(input logic [7:0] header, input logic [15:0] address,
                            input logic [15:0] data, input int count);
    logic [7:0] bytes [5];
    bytes[0] = header;
    bytes[1] = address[15:8];
    bytes[2] = address[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[7:0];
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      last_byte_tick = tick;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_wait(input int limit, output frame_t frame, output bit got);
    got = 1'b0;
    for (int i = 0; i < limit; i++) begin
      if (ring_frames.size() != 0) begin
        frame = ring_frames.pop_front();
        got = 1'b1;
        return;
      end
      @(negedge ring_clk);
    end
    if (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      got = 1'b1;
    end
  endtask

  task automatic ring_quiet(input int span, input string label);
    repeat (span) @(negedge ring_clk);
    while (ring_frames.size() != 0) begin
      frame_t frame;
      frame = ring_frames.pop_front();
      fail($sformatf("%s: unexpected ring frame %02x %02x%02x %02x%02x", label,
                     frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3], frame.bytes[4]));
    end
  endtask

  // Send one request and check its response; codes is a mask of allowed codes
  task automatic ring_access(input logic [7:0] header, input logic [15:0] address,
                             input logic [15:0] data, input logic [3:0] codes,
                             input logic [15:0] expect_data, input logic [15:0] mask,
                             output int code, output logic [15:0] response_data);
    frame_t frame;
    bit got;
    int sent_cycle;
    if (ring_frames.size() != 0) begin
      ring_quiet(0, "before access");
    end
    sent_cycle = cycle;
    ring_drive(header, address, data, 5);
    ring_wait(250, frame, got);
    code = -1;
    response_data = 16'h0;
    checks_ring++;
    if (!got) begin
      fail($sformatf("ring access %02x %04x %04x: no response", header, address, data));
      return;
    end
    code = int'(frame.bytes[0][1:0]);
    response_data = {frame.bytes[3], frame.bytes[4]};
    if (ring_log) begin
      $display("ring %02x %04x %04x sent by core cycle %0d, response %02b %04x at core cycle %0d",
               header, address, data, sent_cycle, code[1:0], response_data, cycle);
    end
    if (frame.bytes[0][7:2] != 6'b100000 || {frame.bytes[1], frame.bytes[2]} != address) begin
      fail($sformatf("ring access %02x %04x %04x: response %02x %02x%02x %02x%02x", header, address, data,
                     frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3], frame.bytes[4]));
    end else if (!codes[code]) begin
      fail($sformatf("ring access %02x %04x %04x: code %02b, allowed %04b", header, address, data,
                     frame.bytes[0][1:0], codes));
    end else if (code != 1 && ((response_data ^ expect_data) & mask) != 16'h0) begin
      fail($sformatf("ring access %02x %04x %04x: data %04x, expected %04x", header, address, data,
                     response_data, expect_data));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [15:0] data);
    int code;
    logic [15:0] value;
    ring_access(HEADER_WRITE, address, data, 4'b0001, data, 16'hffff, code, value);
  endtask

  task automatic reg_read(input logic [15:0] address, input logic [15:0] expect_data);
    int code;
    logic [15:0] value;
    ring_access(HEADER_READ, address, 16'h0, 4'b0001, expect_data, 16'hffff, code, value);
  endtask

  task automatic ring_reset(input int edges);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_flush = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_flush = 1'b0;
    ring_frames.delete();
  endtask

  // Exact execute cycles
  // Each delay runs from the core cycle in which a held ring_clk restarts to the
  // cycle in which the core executes the frame sent on it.
  localparam int DELAY_SHORTEST = 8;
  localparam int DELAY_LONGEST = 72;

  int exact_read_delay = -1;
  int exact_write_delay = -1;

  task automatic ring_align(input int start);
    if (cycle > start - 12) begin
      fail($sformatf("ring clock hold for core cycle %0d asked at cycle %0d", start, cycle));
    end
    while (cycle < start - 12) @(negedge core_clk);
    ring_hold_cycle = start;
    ring_hold = 1'b1;
    wait (!ring_hold);
    if (cycle != start) begin
      fail($sformatf("ring clock restarted in core cycle %0d, expected %0d", cycle, start));
    end
  endtask

  // Find the next cycle with a period offset
  function automatic int next_at(input int from, input int offset);
    int start;
    start = from - from % PERIOD + offset;
    return start >= from ? start : start + PERIOD;
  endfunction

  // Try a COMMIT write against the copy edge
  task automatic commit_write_trial(input int offset, output bit pending);
    int code;
    logic [15:0] value;
    int start;
    start = next_at(cycle + 20, offset);
    ring_align(start);
    ring_access(HEADER_WRITE, ADDR_COMMIT, 16'h0001, 4'b0001, 16'h0001, 16'hffff, code, value);
    while (cycle < start - start % PERIOD + PERIOD + 60) @(negedge ring_clk);
    ring_access(HEADER_READ, ADDR_COMMIT, 16'h0, 4'b0001, 16'h0, 16'h0, code, value);
    pending = value[0];
  endtask

  // Try a COMMIT read against the copy edge
  task automatic commit_read_trial(input int offset, output bit pending);
    int code;
    logic [15:0] value;
    int start;
    start = next_at(cycle + 200, offset);
    while (cycle < start - start % PERIOD + 60) @(negedge ring_clk);
    ring_access(HEADER_WRITE, ADDR_COMMIT, 16'h0001, 4'b0001, 16'h0001, 16'hffff, code, value);
    ring_align(start);
    ring_access(HEADER_READ, ADDR_COMMIT, 16'h0, 4'b0001, 16'h0, 16'h0, code, value);
    pending = value[0];
  endtask

  // Find the delays on the map copy edge at the end of cycle P - 1, which a
  // COMMIT write executed there misses and a COMMIT read executed there sees.
  task automatic calibrate_exact();
    int early;
    int late;
    int middle;
    bit pending;
    early = PERIOD - 1 - DELAY_LONGEST;
    late = PERIOD - 1 - DELAY_SHORTEST;
    commit_write_trial(early, pending);
    if (pending) fail($sformatf("calibration: COMMIT write started at offset %0d missed the copy edge", early));
    commit_write_trial(late, pending);
    if (!pending) fail($sformatf("calibration: COMMIT write started at offset %0d was copied", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      commit_write_trial(middle, pending);
      if (pending) late = middle;
      else early = middle;
    end
    exact_write_delay = PERIOD - 1 - late;

    early = PERIOD - 1 - DELAY_LONGEST;
    late = PERIOD - 1 - DELAY_SHORTEST;
    commit_read_trial(early, pending);
    if (!pending) fail($sformatf("calibration: COMMIT read started at offset %0d missed the request", early));
    commit_read_trial(late, pending);
    if (pending) fail($sformatf("calibration: COMMIT read started at offset %0d saw the request", late));
    while (late - early > 1) begin
      middle = (early + late) / 2;
      commit_read_trial(middle, pending);
      if (pending) early = middle;
      else late = middle;
    end
    exact_read_delay = PERIOD - 1 - early;
    $display("calibration: a frame on a ring clock restarted in core cycle c executes in cycle c + %0d (read), c + %0d (write)",
             exact_read_delay, exact_write_delay);
  endtask

  // Send a frame that the core executes in the given cycle
  task automatic exact_access(input int execute, input logic [7:0] header, input logic [15:0] address,
                              input logic [15:0] data, input logic [3:0] codes, input logic [15:0] expect_data,
                              input logic [15:0] mask, output int code, output logic [15:0] value);
    int delay;
    delay = header == HEADER_READ ? exact_read_delay : exact_write_delay;
    if (delay < 0) begin
      fail("exact access before calibration");
      return;
    end
    ring_align(execute - delay);
    ring_access(header, address, data, codes, expect_data, mask, code, value);
  endtask

  // Case files
  logic [63:0]  case_segments [MAX_SEGMENTS + 1];
  logic [127:0] ring_ops [MAX_OPS];
  bit           ring_ops_done;
  bit           stop_run = 1'b0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Load through a flat buffer, since $readmemh takes no array slice
  logic [39:0] rx_buffer [MAX_RX];
  logic [47:0] tx_buffer [MAX_TX];

  task automatic load_rx(input string path, input int beam);
    $readmemh(path, rx_buffer);
    for (int i = 0; i < MAX_RX; i++) begin
      rx_events[beam][i] = rx_buffer[i];
      if (rx_buffer[i][39:16] == SENTINEL) break;
    end
  endtask

  task automatic load_tx(input string path, input int beam);
    $readmemh(path, tx_buffer);
    for (int i = 0; i < MAX_TX; i++) begin
      tx_expected[beam][i] = tx_buffer[i];
      if (tx_buffer[i][47:24] == SENTINEL) break;
    end
  endtask

  task automatic load_hex(input string path, input int kind, input int index);
    if (!file_exists(path)) begin
      $display("BENCH FAIL: missing case file %s", path);
      $finish;
      stop_run = 1'b1;
      return;
    end
    case (kind)
      0: $readmemh(path, case_segments);
      1: $readmemh(path, ring_ops);
      2: load_rx(path, index);
      default: load_tx(path, index);
    endcase
  endtask

  // Load the names of labelled checks
  string check_labels [$];
  int    checks_passed = 0;
  int    checks_failed = 0;

  task automatic load_labels(input string path);
    int handle;
    string line;
    check_labels.delete();
    handle = $fopen(path, "r");
    if (handle == 0) return;
    while ($fgets(line, handle) != 0) begin
      if (line.len() != 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      check_labels.push_back(line);
    end
    $fclose(handle);
  endtask

  // Play the ring frames of one segment at their cycles
  logic [15:0] last_saturation = 16'h0;

  task automatic play_ring();
    int code;
    logic [15:0] value;
    ring_ops_done = 1'b0;
    for (int i = 0; i < MAX_OPS; i++) begin
      logic [127:0] op;
      int not_before, slack, kind, param;
      logic [3:0] codes;
      logic [7:0] header;
      logic [15:0] address, data, expect_data, mask;
      op = ring_ops[i];
      not_before = int'(op[127:104]);
      slack = int'(op[103:88]);
      kind = int'(op[87:84]);
      codes = op[83:80];
      header = op[79:72];
      address = op[71:56];
      data = op[55:40];
      expect_data = op[39:24];
      param = int'(op[23:16]);
      mask = op[15:0];
      if (kind == KIND_END) begin
        break;
      end

      // Wait for the frame's cycle, and refuse a frame that leaves late
      if (kind != KIND_EXACT) begin
        while (cycle < not_before) @(negedge ring_clk);
        if (slack != 0 && cycle > not_before + slack) begin
          fail($sformatf("ring frame %0d for cycle %0d left %0d cycles late", i, not_before, cycle - not_before));
        end
      end

      case (kind)
        KIND_ACCESS, KIND_EXACT, KIND_CLEAR_SHOWN: begin
          int errors_before;
          errors_before = errors;
          if (kind == KIND_EXACT) begin
            exact_access(not_before, header, address, data, codes, expect_data, mask, code, value);
          end else if (kind == KIND_CLEAR_SHOWN) begin
            ring_access(header, address, last_saturation, codes, last_saturation, mask, code, value);
          end else begin
            ring_access(header, address, data, codes, expect_data, mask, code, value);
          end
          if (header == HEADER_READ && address == ADDR_SATURATION && code == 0) begin
            last_saturation = value;
          end
          if (param != 0 && param <= check_labels.size()) begin
            if (errors == errors_before) begin
              checks_passed++;
              $display("check %0d, %s: pass (%04x at core cycle %0d)", param, check_labels[param - 1], value, cycle);
            end else begin
              checks_failed++;
              $display("check %0d, %s: FAIL (%04x, expected %04x)", param, check_labels[param - 1], value,
                       expect_data);
            end
          end
        end
        KIND_CALIBRATE: begin
          calibrate_exact();
        end
        KIND_RING_RESET: begin
          int bytes;
          bytes = param >> 4;
          if (bytes == 0) begin
            ring_reset(param & 15);
          end else begin
            fork
              ring_drive(header, address, data, 5);
              begin
                repeat (bytes) @(negedge ring_clk);
                ring_reset(param & 15);
              end
            join
          end
          $display("ring reset at core cycle %0d, ring cycle %0d", cycle, ring_cycle);
        end
        KIND_CUT: begin
          ring_drive(header, address, data, param);
          ring_quiet(30, "cut frame");
        end
        default: begin
          fail($sformatf("ring frame %0d has unknown kind %0d", i, kind));
        end
      endcase
    end
    ring_ops_done = 1'b1;
  endtask

  // Play a generated case from the reset that has just been released
  // A build can point the bench at its own copy of the cases with +cases=DIR
  task automatic play_case(input string name);
    string root;
    string folder;
    if (!$value$plusargs("cases=%s", root)) begin
      root = "tests/cases";
    end
    folder = {root, "/", name};
    load_hex({folder, "/case.hex"}, 0, 0);
    load_labels({folder, "/checks.txt"});
    for (int segment = 0; segment < MAX_SEGMENTS && !stop_run; segment++) begin
      int last_cycle;
      int reset_kind;
      int reset_edges;
      if (case_segments[segment][63:40] == SENTINEL) begin
        break;
      end
      last_cycle = int'(case_segments[segment][63:40]);
      reset_kind = int'(case_segments[segment][39:32]);
      reset_edges = int'(case_segments[segment][31:24]);
      load_hex($sformatf("%s/s%0d_ring.hex", folder, segment), 1, 0);
      for (int beam = 0; beam < 4; beam++) begin
        load_hex($sformatf("%s/s%0d_rx%0d.hex", folder, segment, beam), 2, beam);
        load_hex($sformatf("%s/s%0d_tx%0d.hex", folder, segment, beam), 3, beam);
        if (stop_run) return;
        rx_next[beam] = 0;
        tx_next[beam] = 0;
      end
      $display("%s segment %0d: cycles 0 to %0d from core cycle %0d", name, segment, last_cycle, cycle);
      rx_playing = 1'b1;
      tx_checking = 1'b1;

      fork
        play_ring();
      join_none

      // Report progress once a period
      while (cycle < last_cycle) begin
        @(negedge core_clk);
        if (cycle % (20 * PERIOD) == 0 && cycle > 0) begin
          $display("%s segment %0d: cycle %0d, %0d samples checked, %0d errors", name, segment, cycle,
                   checks_tx, errors);
        end
      end
      if (!ring_ops_done) begin
        fail($sformatf("ring frames of segment %0d not finished by cycle %0d", segment, last_cycle));
        disable fork;
      end

      // End the segment, with a core reset when the case asks for one
      if (reset_kind == 1) begin
        rx_playing = 1'b0;
        core_rst_n = 1'b0;
        @(negedge core_clk);
        @(negedge core_clk);
        tx_checking = 1'b0;
        repeat (reset_edges - 2) @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("%s segment %0d: core reset for %0d edges", name, segment, reset_edges);
      end else begin
        @(negedge core_clk);
        rx_playing = 1'b0;
        tx_checking = 1'b0;
      end
      for (int beam = 0; beam < 4; beam++) begin
        if (tx_expected[beam][tx_next[beam]][47:24] != SENTINEL) begin
          fail($sformatf("tx%0d: %0d expected samples not sent in segment %0d", beam,
                         count_expected(beam) - tx_next[beam], segment));
        end
      end
      if (reset_kind == 1) begin
        wait_release();
      end
    end
  endtask

  function automatic int count_expected(input int beam);
    int count;
    count = 0;
    while (count < MAX_TX && tx_expected[beam][count][47:24] != SENTINEL) count++;
    return count;
  endfunction

  // Start from both resets at a normal length
  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    ring_reset(3);
    core_reset(3);
    wait_release();
  endtask

  // Output rate of the sustained load
  task automatic report_rate();
    real rate [4];
    longint start;
    start = 0;
    for (int t = 0; t < 4; t++) begin
      if (tx_count[t] < 2) begin
        fail($sformatf("tx%0d sent %0d samples", t, tx_count[t]));
        return;
      end
      rate[t] = real'(tx_last_tick[t] - tx_first_tick[t]) / real'(tx_count[t] - 1);
      $display("tx%0d: %0d samples, %0.3f cycles per sample", t, tx_count[t], rate[t]);
      if (rate[t] != rate[0]) begin
        fail($sformatf("tx%0d rate %0.3f differs from tx0 rate %0.3f", t, rate[t], rate[0]));
      end
      if (tx_first_tick[t] > start) begin
        start = tx_first_tick[t];
      end
    end
    if (rate[0] != 12.0) begin
      fail($sformatf("transmit rate %0.3f cycles per sample, expected 12", rate[0]));
    end
    $display("FIGURE tx_cycles_per_sample %0.3f", rate[0]);
  endtask

  // Power window
  localparam int WINDOW_SETTLE_PERIODS = 2;
  localparam int WINDOW_PERIODS = 8;

  bit window_closed = 1'b0;

  // Open the window on a period boundary at least two periods after the first
  // receive sample, once the beams in use have filled the engine, and keep it
  // open for whole periods so that every period phase counts equally.
  task automatic power_window();
    int first;
    int last;
    int start;
    int stop;
    wait (rx_playing);
    first = SENTINEL;
    last = 0;
    for (int r = 0; r < 4; r++) begin
      for (int i = 0; i < MAX_RX && rx_events[r][i][39:16] != SENTINEL; i++) begin
        first = int'(rx_events[r][i][39:16]) < first ? int'(rx_events[r][i][39:16]) : first;
        last = int'(rx_events[r][i][39:16]) > last ? int'(rx_events[r][i][39:16]) : last;
      end
    end
    if (first == SENTINEL) begin
      fail("power window: the case has no receive samples");
      return;
    end
    start = (first + WINDOW_SETTLE_PERIODS * PERIOD + PERIOD - 1) / PERIOD * PERIOD;
    stop = start + WINDOW_PERIODS * PERIOD;
    $display("power window: core cycles %0d to %0d, receive samples from %0d to %0d", start, stop, first, last);

    wait_core_cycle(start);
    $display("FIGURE window_start_ns %0.3f", $realtime);
    wait_core_cycle(stop);
    $display("FIGURE window_end_ns %0.3f", $realtime);

    // Refuse a window that outlasts the traffic
    if (stop > last && !rx_repeat) begin
      fail($sformatf("power window ends at core cycle %0d, after the last receive sample at %0d", stop, last));
    end
    window_closed = 1'b1;
  endtask

  // Hold the idle state past the case until the window closes: the receive
  // streams go on at their phases, and any transmit sample fails.
  task automatic hold_idle();
    rx_repeat = 1'b1;
    tx_checking = 1'b1;
    wait (window_closed);
    @(negedge core_clk);
    rx_repeat = 1'b0;
    tx_checking = 1'b0;
  endtask

  task automatic check_window();
    if (!window_closed) begin
      fail("power window still open at the end of the run");
    end
  endtask


  // Ring protocol
  function automatic logic [15:0] map_address(input int t, input int j);
    return ADDR_MAP + 16'(16 * t + j);
  endfunction

  function automatic logic [15:0] gain_address(input int t, input int k);
    return ADDR_GAIN + 16'(128 * t + k);
  endfunction

  task automatic expect_forward(input logic [7:0] header, input logic [15:0] address,
                                input logic [15:0] data, input logic [7:0] out_header,
                                input string label);
    frame_t frame;
    bit got;
    int sent_ring_cycle;
    sent_ring_cycle = ring_cycle + 1;
    ring_drive(header, address, data, 5);
    ring_wait(20, frame, got);
    checks_ring++;
    if (!got) begin
      fail($sformatf("%s: frame %02x %04x %04x not passed on", label, header, address, data));
    end else if (frame.bytes[0] != out_header || {frame.bytes[1], frame.bytes[2]} != address ||
                 {frame.bytes[3], frame.bytes[4]} != data) begin
      fail($sformatf("%s: frame %02x %04x %04x passed on as %02x %02x%02x %02x%02x, expected header %02x",
                     label, header, address, data, frame.bytes[0], frame.bytes[1], frame.bytes[2],
                     frame.bytes[3], frame.bytes[4], out_header));
    end else if (frame.ring_cycle != sent_ring_cycle + 1) begin
      fail($sformatf("%s: first byte left %0d ring cycles after it arrived", label,
                     frame.ring_cycle - sent_ring_cycle));
    end
    ring_quiet(12, label);
  endtask

  task automatic expect_code(input logic [7:0] header, input logic [15:0] address,
                             input logic [15:0] data, input int code_wanted, input logic [15:0] expect_data);
    int code;
    logic [15:0] value;
    ring_access(header, address, data, 4'(1 << code_wanted), expect_data, 16'hffff, code, value);
  endtask

  task automatic wait_period_cycle(input int target);
    do @(negedge ring_clk); while (cycle % PERIOD < target || cycle % PERIOD > target + 20);
  endtask

  task automatic test_ring();
    int code;
    logic [15:0] value;

    // Reset values and read-only registers
    $display("ring: reset values");
    reg_read(ADDR_POINTS, 16'(POINTS));
    reg_read(ADDR_ENABLE, 16'h0);
    reg_read(ADDR_COMMIT, 16'h0);
    reg_read(ADDR_STATUS, 16'h0);
    reg_read(ADDR_SATURATION, 16'h0);
    expect_code(HEADER_WRITE, ADDR_POINTS, 16'h1234, 2, 16'h1234);
    expect_code(HEADER_WRITE, ADDR_STATUS, 16'h00ff, 2, 16'h00ff);
    reg_read(ADDR_POINTS, 16'(POINTS));

    // Accept SATURATION, upper byte zero
    $display("ring: SATURATION");
    expect_code(HEADER_WRITE, ADDR_SATURATION, 16'hffff, 0, 16'hffff);
    expect_code(HEADER_READ, ADDR_SATURATION, 16'h5a5a, 0, 16'h0000);
    expect_code(HEADER_WRITE, ADDR_SATURATION, 16'h0000, 0, 16'h0000);
    expect_code(HEADER_READ, ADDR_SATURATION, 16'ha5a5, 0, 16'h0000);

    // Enable register
    $display("ring: ENABLE, MAP, GAIN and COMMIT");
    reg_write(ADDR_ENABLE, 16'h00a5);
    reg_read(ADDR_ENABLE, 16'h00a5);
    ring_access(HEADER_WRITE, ADDR_ENABLE, 16'hff5a, 4'b0001, 16'hff5a, 16'hffff, code, value);
    reg_read(ADDR_ENABLE, 16'h005a);
    reg_write(ADDR_ENABLE, 16'h0000);
    reg_read(ADDR_ENABLE, 16'h0000);

    // Every map entry
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < SLOTS; j++) begin
        reg_write(map_address(t, j), 16'((j * 7 + t * 3) % 128) & MAP_MASK);
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < SLOTS; j++) begin
        reg_read(map_address(t, j), 16'((j * 7 + t * 3) % 128) & MAP_MASK);
      end
    end
    ring_access(HEADER_WRITE, map_address(3, SLOTS - 1), 16'hffff, 4'b0001, 16'hffff, 16'hffff, code, value);
    reg_read(map_address(3, SLOTS - 1), MAP_MASK);

    // Gains, the two beams of a shared word kept apart
    foreach (gain_bins[i]) begin
      for (int t = 0; t < 4; t++) begin
        reg_write(gain_address(t, gain_bins[i]), 16'((gain_bins[i] * 29 + t * 1111) % 4096));
      end
    end
    foreach (gain_bins[i]) begin
      for (int t = 0; t < 4; t++) begin
        reg_read(gain_address(t, gain_bins[i]), 16'((gain_bins[i] * 29 + t * 1111) % 4096));
      end
    end
    ring_access(HEADER_WRITE, gain_address(1, POINTS / 2), 16'hffff, 4'b0001, 16'hffff, 16'hffff, code, value);
    reg_read(gain_address(1, POINTS / 2), 16'h0fff);
    reg_read(gain_address(0, POINTS / 2), 16'(((POINTS / 2) * 29) % 4096));

    // Commit pending until the period boundary
    wait_period_cycle(100);
    reg_write(ADDR_COMMIT, 16'h0001);
    reg_read(ADDR_COMMIT, 16'h0001);
    ring_access(HEADER_READ, ADDR_STATUS, 16'h0, 4'b0001, 16'h0100, 16'hffff, code, value);
    wait_period_cycle(100);
    reg_read(ADDR_COMMIT, 16'h0000);
    reg_read(ADDR_STATUS, 16'h0000);
    reg_read(map_address(2, SLOTS - 7), 16'(((SLOTS - 7) * 7 + 2 * 3) % 128) & MAP_MASK);

    // Rejected addresses and the reserved command
    $display("ring: rejected accesses");
    foreach (bad_addresses[i]) begin
      expect_code(HEADER_READ, bad_addresses[i], 16'h5a5a, 2, 16'h5a5a);
      expect_code(HEADER_WRITE, bad_addresses[i], 16'ha5a5, 2, 16'ha5a5);
    end
    expect_code(8'hc0, ADDR_ENABLE, 16'h00ff, 2, 16'h00ff);
    reg_read(ADDR_ENABLE, 16'h0000);

    // Forwarding
    $display("ring: forwarding");
    expect_forward(8'h01, ADDR_POINTS, 16'h0000, 8'h00, "read for the next node");
    expect_forward(8'h7f, ADDR_ENABLE, 16'h00ff, 8'h7e, "write 63 nodes on");
    expect_forward(8'h80, ADDR_ENABLE, 16'h1234, 8'h80, "response");
    expect_forward(8'hab, 16'hbeef, 16'hcafe, 8'hab, "response with a hop count");
    reg_read(ADDR_ENABLE, 16'h0000);

    // Cut frames are discarded
    $display("ring: cut frames");
    for (int count = 1; count < 5; count++) begin
      ring_drive(HEADER_WRITE, ADDR_ENABLE, 16'h00ff, count);
      ring_quiet(20, "cut frame");
    end
    ring_drive(HEADER_WRITE, ADDR_ENABLE, 16'h00ff, 2);
    reg_read(ADDR_ENABLE, 16'h0000);

    // Overrun: a frame that arrives while a gain access waits is dropped
    $display("ring: overrun");
    wait_period_cycle(5 * POINTS + 40);
    fork
      begin
        ring_access(HEADER_WRITE, gain_address(2, 3), 16'h0123, 4'b1000, 16'h0123, 16'hffff, code, value);
      end
      begin
        repeat (14) @(negedge ring_clk);
        ring_drive(HEADER_WRITE, ADDR_ENABLE, 16'h00ff, 5);
        repeat (4) @(negedge ring_clk);
        ring_drive(8'h02, ADDR_POINTS, 16'h0, 5);
      end
    join
    ring_quiet(10, "overrun");
    reg_read(ADDR_ENABLE, 16'h0000);
    reg_read(gain_address(2, 3), 16'h0123);
    reg_read(ADDR_POINTS, 16'(POINTS));

    // Access during a core reset
    $display("ring: access during a core reset");
    reg_write(ADDR_ENABLE, 16'h0003);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (12) @(negedge ring_clk);
    expect_code(HEADER_READ, ADDR_POINTS, 16'h4321, 1, 16'h4321);
    expect_code(HEADER_WRITE, ADDR_ENABLE, 16'h00f0, 1, 16'h00f0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_release();
    repeat (10) @(negedge ring_clk);
    reg_read(ADDR_ENABLE, 16'h0000);
    reg_read(gain_address(2, 3), 16'h0123);
  endtask

  // Reset sweeps over a ring-to-core transfer
  int reset_cycle_start;
  int reset_cycle_end;

  task automatic pulse_core_reset(input int delay, input int edges);
    repeat (delay) @(negedge core_clk);
    reset_cycle_start = int'(tick);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_cycle_end = int'(tick);
  endtask

  // Read until the ring side sees the core out of reset
  task automatic wait_core_ready();
    int code;
    logic [15:0] value;
    for (int i = 0; i < 20; i++) begin
      ring_access(HEADER_READ, ADDR_POINTS, 16'h0, 4'b0011, 16'(POINTS), 16'hffff, code, value);
      if (code == 0) return;
    end
    fail("core never ready after reset");
  endtask

  task automatic sweep_core_reset(input bit gain_access);
    int code;
    logic [15:0] value;
    frame_t frame;
    bit got;
    int seen [4];
    seen = '{0, 0, 0, 0};
    for (int delay = 0; delay < 90; delay += 1) begin
      logic [15:0] address;
      bit early;
      bit with_core;
      logic [15:0] data;
      longint request_tick;
      address = gain_access ? gain_address(0, 5) : map_address(0, 0);
      data = gain_access ? 16'(12'h100 + delay) : 16'(delay % 128) & MAP_MASK;
      if (gain_access) begin
        wait_period_cycle(40);
      end
      fork
        begin
          ring_drive(HEADER_WRITE, address, data, 5);
          request_tick = last_byte_tick;
          ring_wait(300, frame, got);
        end
        pulse_core_reset(delay, 3);
      join
      wait_release();
      checks_ring++;
      if (!got) begin
        fail($sformatf("core reset %0d cycles into a write: no response", delay));
        continue;
      end
      code = int'(frame.bytes[0][1:0]);
      seen[code]++;
      if (frame.bytes[0][7:2] != 6'b100000 || {frame.bytes[1], frame.bytes[2]} != address ||
          {frame.bytes[3], frame.bytes[4]} != data || code == 2 || code == 3) begin
        fail($sformatf("core reset %0d cycles into a write: response %02x %02x%02x %02x%02x", delay,
                       frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3], frame.bytes[4]));
      end
      wait_core_ready();

      // Sort the reset against the request: before its last byte, or after the node has passed it on
      early = reset_cycle_start < request_tick + 3;
      with_core = reset_cycle_start > request_tick + 14;
      if ((early && code == 3) || (with_core && code == 1)) begin
        fail($sformatf("core reset %0d cycles from the last byte: code %02b", reset_cycle_start - request_tick,
                       code[1:0]));
      end
      if (gain_access) begin
        // The gain table survives, so a done write shows and a refused one leaves the old value
        reg_read(gain_address(1, 5), 16'h0777);
        reg_read(gain_address(0, 4), 16'h0444);
        reg_read(gain_address(0, 6), 16'h0666);
        ring_access(HEADER_READ, address, 16'h0, 4'b0001, code == 1 ? previous_gain : data, 16'hffff,
                    code, value);
        previous_gain = value;
      end else begin
        logic [15:0] wanted;
        wanted = code == 1 ? 16'h0 : data;
        if (ring_log) $display("sweep delay %0d: reset %0d cycles from the last byte, code %0d", delay, reset_cycle_start - request_tick, code);
        ring_access(HEADER_READ, address, 16'h0, 4'b0001, wanted, (early || code == 1) ? 16'hffff : 16'h0,
                    code, value);
        if (value != 16'h0 && value != data) begin
          fail($sformatf("core reset %0d cycles from the last byte: entry %04x", reset_cycle_start - request_tick,
                         value));
        end
      end
    end
    $display("%0s sweep: codes 00 %0d, 01 %0d, 10 %0d, 11 %0d", gain_access ? "gain write" : "map write",
             seen[0], seen[1], seen[2], seen[3]);
  endtask

  logic [15:0] previous_gain;

  task automatic sweep_ring_reset(input bit with_core);
    int code;
    logic [15:0] value;
    frame_t frame;
    bit got;
    int answered;
    answered = 0;
    reg_write(map_address(1, 1), 16'h0);
    for (int delay = 0; delay < 28; delay++) begin
      logic [15:0] data;
      data = (16'h40 + 16'(delay)) & MAP_MASK;
      got = 1'b0;
      fork
        ring_drive(HEADER_WRITE, map_address(1, 1), data, 5);
        begin
          repeat (delay) @(negedge ring_clk);
          if (ring_frames.size() != 0) begin
            frame = ring_frames.pop_front();
            got = 1'b1;
          end
          fork
            ring_reset(3);
            if (with_core) pulse_core_reset(0, 3);
          join
        end
      join
      if (got) begin
        answered++;
        if (frame.bytes[0] != 8'h80 || {frame.bytes[3], frame.bytes[4]} != data) begin
          fail($sformatf("ring reset %0d cycles into a write: response %02x %02x%02x %02x%02x", delay,
                         frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3], frame.bytes[4]));
        end
      end
      ring_quiet(30, "after a ring reset");
      if (with_core) begin
        wait_core_ready();
        reg_write(map_address(1, 1), 16'h0);
      end else begin
        ring_access(HEADER_READ, map_address(1, 1), 16'h0, 4'b0001, data, 16'h0, code, value);
        if (value != data && value != previous_entry) begin
          fail($sformatf("ring reset %0d cycles into a write: entry %04x, expected %04x or %04x", delay,
                         value, previous_entry, data));
        end else if (value != data && got) begin
          fail($sformatf("ring reset %0d cycles into a write: answered but not written", delay));
        end
        previous_entry = value;
      end
    end
    $display("ring reset sweep%0s: %0d of 28 answered before the reset", with_core ? " with core reset" : "",
             answered);
  endtask

  logic [15:0] previous_entry;

  task automatic test_reset_min();
    int code;
    logic [15:0] value;

    // Random inputs and reset pins from the start
    $display("reset_min: random start");
    ring_monitor_on = 1'b0;
    rx_random_valid = 1'b1;
    pt_playing = 1'b1;
    for (int i = 0; i < 40; i++) begin
      @(negedge core_clk);
      core_rst_n = 1'($urandom);
      ring_rst_n = 1'($urandom);
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end

    // Both resets together at the minimum length
    fork
      core_reset(3);
      begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_reset(3);
      end
    join
    rx_random_valid = 1'b0;
    ring_monitor_on = 1'b1;
    wait_release();
    $display("reset_min: both resets for 3 edges, traffic from core cycle %0d", cycle);
    play_case("after_reset");

    // Core reset alone clears the configuration and keeps the gains
    $display("reset_min: core reset alone");
    reg_write(ADDR_ENABLE, 16'h000f);
    reg_write(map_address(2, 2), 16'h0055);
    reg_write(gain_address(1, 5), 16'h0777);
    reg_write(gain_address(0, 4), 16'h0444);
    reg_write(gain_address(0, 5), 16'h0555);
    reg_write(gain_address(0, 6), 16'h0666);
    previous_gain = 16'h0555;
    pulse_core_reset(1, 3);
    wait_release();
    wait_core_ready();
    reg_read(ADDR_ENABLE, 16'h0);
    reg_read(map_address(2, 2), 16'h0);
    reg_read(gain_address(1, 5), 16'h0777);
    reg_read(gain_address(0, 5), 16'h0555);

    // Ring reset alone, then a frame in its first cycle
    $display("reset_min: ring reset alone");
    reg_write(ADDR_ENABLE, 16'h0003);
    ring_reset(3);
    reg_read(ADDR_ENABLE, 16'h0003);
    reg_write(ADDR_ENABLE, 16'h0000);

    // Sweeps over the handshake
    $display("reset_min: core reset sweep over a map write");
    sweep_core_reset(1'b0);
    $display("reset_min: core reset sweep over a gain write");
    sweep_core_reset(1'b1);
    $display("reset_min: ring reset sweep");
    previous_entry = 16'h0;
    sweep_ring_reset(1'b0);
    $display("reset_min: both resets together");
    sweep_ring_reset(1'b1);
    reg_read(ADDR_POINTS, 16'(POINTS));
  endtask

    int gain_bins [7] = '{0, 1, 2, POINTS / 2 - 1, POINTS / 2, POINTS - 2, POINTS - 1};
  logic [15:0] bad_addresses [8] = '{16'h0005, 16'h00ff, 16'h0140, 16'h01ff, 16'h0400, 16'h1000, 16'h8001, 16'hffff};

  // Watchdog
  initial begin
    int limit_us;
    limit_us = 2500;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

  // Tests
  initial begin
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int r = 0; r < 4; r++) begin
      rx_tvalid[r] = 1'b0;
      rx_tdata[r] = 16'h0;
    end
    void'($value$plusargs("max_errors=%d", error_limit));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, core clock %0.3f ns, ring clock %0.3f ns", test_name, 2.0 * core_half_ns,
             2.0 * ring_half_ns);

    case (test_name)
      "workload": begin
        start_up();
        pt_playing = 1'b1;
        fork
          power_window();
        join_none
        play_case("workload");
        report_rate();
        check_window();
      end
      "idle": begin
        start_up();
        pt_playing = 1'b1;
        fork
          power_window();
        join_none
        play_case("idle");
        hold_idle();
        check_window();
      end
      "one_beam": begin
        start_up();
        pt_playing = 1'b1;
        fork
          power_window();
        join_none
        play_case("one_beam");
        check_window();
      end
      "ring": begin
        start_up();
        pt_playing = 1'b1;
        test_ring();
      end
      "reset_min": begin
        test_reset_min();
      end
      "enable", "disable", "map", "reset_core", "reset_ring", "saturation", "saturation_reset": begin
        start_up();
        pt_playing = 1'b1;
        play_case(test_name);
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    $display("%s: %0d transmit samples, %0d pass-through cycles, %0d ring accesses checked",
             test_name, checks_tx, checks_pt, checks_ring);
    if (checks_passed + checks_failed != 0) begin
      $display("%s: %0d labelled checks passed, %0d failed", test_name, checks_passed, checks_failed);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
