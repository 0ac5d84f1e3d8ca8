// Register ring handshake testbench

`timescale 1ns/1ps

module handshake_tb;
  import scr_pkg::*;

  localparam logic [1:0]  READ = 2'b00;
  localparam logic [1:0]  WRITE = 2'b01;
  localparam logic [15:0] ADDR_POINTS = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE = 16'h0001;
  localparam logic [15:0] ADDR_COMMIT = 16'h0002;
  localparam logic [15:0] MAP_MASK = 16'h0070 | 16'((1 << SLOT_BITS) - 1);
  localparam int          RESET_EDGES = 5;
  localparam int          OLD_RESET_EDGES = 3;

  // The request and acknowledge fields cross as held data under a 7.5 ns
  // max-delay bound without a hold check, so 1.0 ns is taken as the hold need.
  localparam real SETTLE_NS = 7.5;
  localparam real HOLD_NS = 1.0;

  // Sweep sizes
  localparam int  ACK_PHASES = 80;
  localparam int  ACK_GROUP = 10;
  localparam real ACK_PHASE_NS = 0.5;
  localparam int  ACK_DELAYS = 25;
  localparam int  GAIN_POINTS = 20;
  localparam int  CUT_MIN_DELAYS = 24;

  // Gain entry under test
  localparam int          GAIN_BEAM = 3;
  localparam int          GAIN_BIN = 49;
  localparam logic [15:0] GAIN_VALUE = 16'h00DD;

  // Run options
  real   core_ns = 7.5;
  real   ring_ns = 40.0;
  string test_name = "ack_sweep";
  bit    old_rule = 1'b0;
  string point = "power-up";
  int    progress = 0;
  real   response_ns;
  real   phase_step_ns;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_int_n;
  logic ring_rst_int_n;
  logic scan_en = 1'b0;
  real  ring_stretch = 0.0;

  task automatic run_core_clock();
    forever begin
      #(core_ns / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // Start the ring clock at an offset that no core edge shares
  task automatic run_ring_clock();
    real stretch;
    #(1.75 * core_ns + 0.37 * ring_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_ns / 2.0);
      ring_clk = 1'b0;
      stretch = ring_stretch;
      ring_stretch = 0.0;
      #(ring_ns / 2.0 + stretch);
    end
  endtask

  // Move the ring clock later by stretching one low phase
  task automatic shift_ring(input real ns);
    ring_stretch = ns;
    @(negedge ring_clk);
    @(posedge ring_clk);
  endtask

  scr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .scan_mode (1'b0),
    .rst_n     (core_rst_int_n)
  );

  scr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .scan_mode (1'b0),
    .rst_n     (ring_rst_int_n)
  );

  // Period counter
  logic [CYCLE_BITS-1:0] period_cycle;

  always_ff @(posedge core_clk or negedge core_rst_int_n) begin
    if (!core_rst_int_n) begin
      period_cycle <= '0;
    end else if (period_cycle == CYCLE_BITS'(PERIOD - 1)) begin
      period_cycle <= '0;
    end else begin
      period_cycle <= period_cycle + 1'b1;
    end
  end

  // Crossbar read model, every bin of every beam in the inverse window
  logic                 gain_rd_valid;
  logic                 gain_rd_high;
  logic [7:0]           gain_rd_addr;
  logic [GAIN_BITS-1:0] gain_rd_data;
  int                   read_beam;
  int                   read_bin;

  always_comb begin
    read_beam     = (int'(period_cycle) + 6) / POINTS - 5;
    read_bin      = (int'(period_cycle) + 6) % POINTS;
    gain_rd_valid = int'(period_cycle) >= GAIN_BUSY_FIRST - 1 && int'(period_cycle) <= GAIN_BUSY_LAST - 1;
    gain_rd_high  = read_beam[0];
    gain_rd_addr  = 8'((read_beam / 2) * 128 + read_bin);
  end

  // Units under test
  logic                  ring_in_valid = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic [7:0]            ring_out_data;
  logic                  ring_req;
  logic                  ring_req_write;
  logic [15:0]           ring_req_addr;
  logic [15:0]           ring_req_wdata;
  logic                  core_ack;
  logic [1:0]            core_ack_code;
  logic [15:0]           core_ack_rdata;
  logic                  core_ready;
  logic [7:0]            enable_live;
  logic                  cfg_map_write;
  logic [5:0]            cfg_map_addr;
  logic [MAP_BITS-1:0]   cfg_map_wdata;
  logic [MAP_BITS-1:0]   cfg_map_rdata;
  logic                  cfg_commit;
  logic                  commit_pending;
  logic [MAP_BITS-1:0]   map_active [4][SLOTS];
  logic                  cfg_gain_req;
  logic                  cfg_gain_write;
  logic [1:0]            cfg_gain_beam;
  logic [POINT_BITS-1:0] cfg_gain_bin;
  logic [GAIN_BITS-1:0]  cfg_gain_wdata;
  logic                  cfg_gain_done;
  logic [GAIN_BITS-1:0]  cfg_gain_rdata;
  logic [3:0]            rx_has_block = 4'h5;
  logic [3:0]            tx_active = 4'hA;
  logic [3:0]            gain_event = 4'h0;
  logic [3:0]            output_event = 4'h0;
  logic                  gain_en;
  logic                  gain_we;
  logic [7:0]            gain_addr;
  logic [31:0]           gain_wdata;
  logic [31:0]           gain_wmask;
  logic [31:0]           gain_rdata;

  scr_ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_int_n),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_ready     (core_ready),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .ack_code       (core_ack_code),
    .ack_rdata      (core_ack_rdata)
  );

  scr_config u_config (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .ack_code       (core_ack_code),
    .ack_rdata      (core_ack_rdata),
    .enable_live    (enable_live),
    .map_write      (cfg_map_write),
    .map_addr       (cfg_map_addr),
    .map_wdata      (cfg_map_wdata),
    .map_rdata      (cfg_map_rdata),
    .commit         (cfg_commit),
    .commit_pending (commit_pending),
    .gain_req       (cfg_gain_req),
    .gain_write     (cfg_gain_write),
    .gain_beam      (cfg_gain_beam),
    .gain_bin       (cfg_gain_bin),
    .gain_wdata     (cfg_gain_wdata),
    .gain_done      (cfg_gain_done),
    .gain_rdata     (cfg_gain_rdata),
    .rx_has_block   (rx_has_block),
    .tx_active      (tx_active),
    .gain_event     (gain_event),
    .output_event   (output_event)
  );

  scr_map u_map (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .period_cycle   (period_cycle),
    .cfg_write      (cfg_map_write),
    .cfg_addr       (cfg_map_addr),
    .cfg_wdata      (cfg_map_wdata),
    .cfg_rdata      (cfg_map_rdata),
    .cfg_commit     (cfg_commit),
    .commit_pending (commit_pending),
    .map_active     (map_active)
  );

  scr_gain_table u_gain_ctl (
    .clk          (core_clk),
    .rst_n        (core_rst_int_n),
    .scan_en      (scan_en),
    .period_cycle (period_cycle),
    .rd_valid     (gain_rd_valid),
    .rd_high      (gain_rd_high),
    .rd_addr      (gain_rd_addr),
    .rd_data      (gain_rd_data),
    .cfg_req      (cfg_gain_req),
    .cfg_write    (cfg_gain_write),
    .cfg_beam     (cfg_gain_beam),
    .cfg_bin      (cfg_gain_bin),
    .cfg_wdata    (cfg_gain_wdata),
    .cfg_done     (cfg_gain_done),
    .cfg_rdata    (cfg_gain_rdata),
    .sram_en      (gain_en),
    .sram_we      (gain_we),
    .sram_addr    (gain_addr),
    .sram_wdata   (gain_wdata),
    .sram_wmask   (gain_wmask),
    .sram_rdata   (gain_rdata)
  );

  scr_sram_1p u_gain (
    .clk    (core_clk),
    .en     (gain_en),
    .we     (gain_we),
    .addr   (gain_addr),
    .wdata  (gain_wdata),
    .wmask  (gain_wmask),
    .rdata  (gain_rdata)
  );

  // Pass-through, idle
  logic         pt_out_valid;
  logic [127:0] pt_out_data;

  scr_passthrough u_pass (
    .clk       (core_clk),
    .rst_n     (core_rst_int_n),
    .scan_en   (scan_en),
    .in_valid  (1'b0),
    .in_data   ('0),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%.3f ns  ERROR: %s, %s: %s", $realtime, test_name, point, message);
  endtask

  task automatic expect_value(input string name, input int got, input int expected);
    if (got != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", name, got, expected));
    end
  endtask

  // M1 acknowledge fields at capture
  real ack_change = -1.0e9;
  real ack_capture = -1.0e9;
  real ack_least = 1.0e9;
  int  ack_captures = 0;
  int  m1_failures = 0;

  always @(core_ack_code or core_ack_rdata) begin
    ack_change = $realtime;
    if (ack_change - ack_capture - HOLD_NS < ack_least) begin
      ack_least = ack_change - ack_capture - HOLD_NS;
    end
    if (ack_change - ack_capture <= HOLD_NS) begin
      m1_failures++;
      fail($sformatf("M1 acknowledge fields changed %.3f ns after the ring capture edge, margin %.3f ns",
                     ack_change - ack_capture, ack_change - ack_capture - HOLD_NS));
    end
  end

  always @(posedge ring_clk) begin
    if (u_ring.ack_seen) begin
      ack_captures++;
      ack_capture = $realtime;
      if (ack_capture - ack_change - SETTLE_NS < ack_least) begin
        ack_least = ack_capture - ack_change - SETTLE_NS;
      end
      if (ack_capture - ack_change < SETTLE_NS) begin
        m1_failures++;
        fail($sformatf("M1 acknowledge fields changed %.3f ns before the ring capture edge, margin %.3f ns",
                       ack_capture - ack_change, ack_capture - ack_change - SETTLE_NS));
      end
    end
  end

  // M2 request fields at execute
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [15:0] data;
  } request_t;

  real      request_change = -1.0e9;
  real      data_change = -1.0e9;
  real      request_use = -1.0e9;
  real      data_use = -1.0e9;
  real      request_least = 1.0e9;
  int       request_uses = 0;
  int       m2_failures = 0;
  request_t executed [$];

  function automatic void note_margin(input real margin);
    if (margin < request_least) begin
      request_least = margin;
    end
  endfunction

  always @(ring_req_write or ring_req_addr) begin
    request_change = $realtime;
    note_margin(request_change - request_use - HOLD_NS);
    if (request_change - request_use <= HOLD_NS) begin
      m2_failures++;
      fail($sformatf("M2 request command or address changed %.3f ns after the execute edge, margin %.3f ns",
                     request_change - request_use, request_change - request_use - HOLD_NS));
    end
  end

  always @(ring_req_wdata) begin
    data_change = $realtime;
    note_margin(data_change - data_use - HOLD_NS);
    if (data_change - data_use <= HOLD_NS) begin
      m2_failures++;
      fail($sformatf("M2 request data changed %.3f ns after the execute edge of a write, margin %.3f ns",
                     data_change - data_use, data_change - data_use - HOLD_NS));
    end
  end

  always @(posedge core_clk) begin
    if (u_config.execute) begin
      request_uses++;
      request_use = $realtime;
      executed.push_back('{ring_req_write, ring_req_addr, ring_req_wdata});
      note_margin(request_use - request_change - SETTLE_NS);
      if (request_use - request_change < SETTLE_NS) begin
        m2_failures++;
        fail($sformatf("M2 request command or address changed %.3f ns before the execute edge, margin %.3f ns",
                       request_use - request_change, request_use - request_change - SETTLE_NS));
      end
      if (ring_req_write) begin
        data_use = $realtime;
        note_margin(data_use - data_change - SETTLE_NS);
        if (data_use - data_change < SETTLE_NS) begin
          m2_failures++;
          fail($sformatf("M2 request data changed %.3f ns before the execute edge of a write, margin %.3f ns",
                         data_use - data_change, data_use - data_change - SETTLE_NS));
        end
      end
    end
  end

  // Gain wait markers
  real  gain_wait_time = 0.0;
  logic reset_in_wait = 1'b0;

  always @(posedge cfg_gain_req) begin
    gain_wait_time = $realtime;
  end

  always @(negedge ring_rst_int_n) begin
    reset_in_wait = cfg_gain_req;
  end

  // Collect frames leaving the node
  // A ring reset drops a response in progress, so a frame cut by it is not an error.
  typedef struct {
    logic [7:0] bytes [5];
  } frame_t;

  frame_t frames [$];
  frame_t partial;
  int     out_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      partial.bytes[out_count] = ring_out_data;
      out_count++;
      if (out_count == 5) begin
        frames.push_back(partial);
        out_count = 0;
      end
    end else if (out_count != 0) begin
      if (ring_rst_int_n) begin
        fail($sformatf("ring output frame cut after %0d bytes", out_count));
      end
      out_count = 0;
    end
  end

  function automatic string frame_text(input frame_t frame);
    return $sformatf("%02h %02h %02h %02h %02h", frame.bytes[0], frame.bytes[1], frame.bytes[2],
                     frame.bytes[3], frame.bytes[4]);
  endfunction

  function automatic string response_text(input logic [15:0] addr, input logic [15:0] data);
    return $sformatf("80 %02h %02h %02h %02h", addr[15:8], addr[7:0], data[15:8], data[7:0]);
  endfunction

  // Check the handshake order
  // Sample the acknowledge as the request rises, because a core much faster
  // than the ring can answer within half a ring cycle.
  always @(posedge ring_req) begin
    if (core_ack) begin
      fail("request raised while the acknowledge is still high");
    end
  end

  // Host side of the ring
  real last_send_time = 0.0;

  task automatic send_bytes(input logic [7:0] bytes [], input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        last_send_time = $realtime;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic send_frame(input logic [7:0] header, input logic [15:0] addr, input logic [15:0] data);
    logic [7:0] bytes [] = new [5];
    bytes[0] = header;
    bytes[1] = addr[15:8];
    bytes[2] = addr[7:0];
    bytes[3] = data[15:8];
    bytes[4] = data[7:0];
    send_bytes(bytes, 5);
  endtask

  task automatic wait_frame(output frame_t frame, output logic found);
    real limit = $realtime + response_ns;
    found = 1'b0;
    while (frames.size() == 0 && $realtime < limit) begin
      @(negedge ring_clk);
    end
    if (frames.size() != 0) begin
      frame = frames.pop_front();
      found = 1'b1;
    end else begin
      fail("no frame came back from the node");
    end
  endtask

  task automatic access_frame(input logic [1:0] command, input logic [15:0] addr, input logic [15:0] data,
                              output frame_t frame, output logic found);
    send_frame({command, 6'd0}, addr, data);
    wait_frame(frame, found);
    if (found) begin
      expect_value("response command", int'(frame.bytes[0][7:6]), 2);
      expect_value("response header zeros", int'(frame.bytes[0][5:2]), 0);
      expect_value("response address", int'({frame.bytes[1], frame.bytes[2]}), int'(addr));
    end
  endtask

  task automatic access(input logic [1:0] command, input logic [15:0] addr, input logic [15:0] data,
                        output logic [1:0] code, output logic [15:0] rdata, output logic found);
    frame_t frame;
    access_frame(command, addr, data, frame, found);
    code  = found ? frame.bytes[0][1:0] : 2'b11;
    rdata = found ? {frame.bytes[3], frame.bytes[4]} : 16'hFFFF;
  endtask

  task automatic check_access(input string name, input logic [1:0] command, input logic [15:0] addr,
                              input logic [15:0] data, input logic [1:0] expected_code,
                              input logic [15:0] expected_data);
    logic [1:0]  code;
    logic [15:0] rdata;
    logic        found;
    access(command, addr, data, code, rdata, found);
    if (found) begin
      expect_value({name, " code"}, int'(code), int'(expected_code));
      expect_value({name, " data"}, int'(rdata), int'(expected_data));
    end
  endtask

  task automatic write_reg(input string name, input logic [15:0] addr, input logic [15:0] data);
    check_access(name, WRITE, addr, data, 2'b00, data);
  endtask

  task automatic read_reg(input string name, input logic [15:0] addr, input logic [15:0] expected);
    check_access(name, READ, addr, 16'h5A5A, 2'b00, expected);
  endtask

  // Check that no frame is left on the ring
  task automatic expect_no_frames(input string name);
    while (frames.size() != 0) begin
      fail($sformatf("unexpected frame %s %s", frame_text(frames.pop_front()), name));
    end
  endtask

  // Address helpers
  function automatic logic [15:0] map_address(input int beam, input int slot);
    return 16'(256 + 16 * beam + slot);
  endfunction

  function automatic logic [15:0] gain_address(input int beam, input int bin);
    return 16'(512 + 128 * beam + bin);
  endfunction

  // Minimum-length reset
  // Count the edges of both clocks while the pin is low, and release the pin
  // on a falling edge of its own clock so its synchronizer sees a clean edge.
  task automatic hold_reset(input string pin);
    int core_edges = RESET_EDGES;
    int ring_edges = RESET_EDGES;
    if (pin != "core" && pin != "ring") begin
      $fatal(1, "no reset pin %s", pin);
    end
    if (old_rule) begin
      core_edges = pin == "core" ? OLD_RESET_EDGES : 0;
      ring_edges = pin == "ring" ? OLD_RESET_EDGES : 0;
    end
    if (pin == "core") begin
      core_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
    end
    fork
      repeat (core_edges) @(posedge core_clk);
      repeat (ring_edges) @(posedge ring_clk);
    join
    if (pin == "core") begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  endtask

  // Poll POINTS until the core executes it
  task automatic wait_core_ready();
    logic [1:0]  code;
    logic [15:0] rdata;
    logic        found;
    int          polls = 0;
    do begin
      access(READ, ADDR_POINTS, 16'h5A5A, code, rdata, found);
      polls++;
    end while (found && code == 2'b01 && polls < 100);
    if (found && code != 2'b00) begin
      fail($sformatf("POINTS read answered with code %02b after %0d reads", code, polls));
    end else if (found) begin
      expect_value("POINTS", int'(rdata), POINTS);
    end
  endtask

  // Stop a sweep point that hangs
  task automatic run_watchdog();
    real limit = 4.0 * PERIOD * core_ns + 4000.0 * ring_ns;
    int  seen = -1;
    forever begin
      #(limit);
      if (progress == seen) begin
        fail("watchdog expired");
        $display("HANDSHAKE FAIL: %0d errors", errors);
        $fatal(1, "watchdog");
      end
      seen = progress;
    end
  endtask

  // Core reset during an acknowledge
  task automatic ack_sweep();
    int full = 0;
    int clear = 0;
    int group_full = 0;
    int group_clear = 0;
    int group_errors = 0;

    for (int phase = 0; phase < ACK_PHASES; phase++) begin
      if (phase != 0) begin
        shift_ring(ACK_PHASE_NS);
      end
      for (int m = 0; m < ACK_DELAYS; m++) begin
        logic [1:0]  code;
        logic [15:0] rdata;
        logic        found;
        point = $sformatf("phase %0d (+%.1f ns) m %0d", phase, phase * ACK_PHASE_NS, m);
        progress++;

        // Reset the core m cycles after it acknowledges the read
        write_reg("ENABLE write", ADDR_ENABLE, 16'h00FF);
        fork
          access(READ, ADDR_ENABLE, 16'h5A5A, code, rdata, found);
          begin
            @(posedge core_ack);
            repeat (m) @(posedge core_clk);
            @(negedge core_clk);
            hold_reset("core");
          end
        join

        // Check the answer and the cleared register
        if (found) begin
          if (code != 2'b00 || (rdata != 16'h00FF && rdata != 16'h0000)) begin
            fail($sformatf("ENABLE read cut by the core reset answered code %02b data 0x%04h", code, rdata));
          end else if (rdata == 16'h00FF) begin
            full++;
            group_full++;
          end else begin
            clear++;
            group_clear++;
          end
        end
        wait_core_ready();
        read_reg("ENABLE after the core reset", ADDR_ENABLE, 16'h0000);
      end

      // Report the phase group
      if (phase % ACK_GROUP == ACK_GROUP - 1) begin
        $display("ack_sweep: phases %0d to %0d (+%.1f to +%.1f ns): %0d answered 0x00FF, %0d answered 0x0000, %0d errors",
                 phase - ACK_GROUP + 1, phase, (phase - ACK_GROUP + 1) * ACK_PHASE_NS, phase * ACK_PHASE_NS,
                 group_full, group_clear, errors - group_errors);
        group_full = 0;
        group_clear = 0;
        group_errors = errors;
      end
    end

    point = "summary";
    $display("ack_sweep: %0d resets, %0d answered 0x00FF, %0d answered 0x0000, %0d M1 failures",
             ACK_PHASES * ACK_DELAYS, full, clear, m1_failures);
    if (full == 0 || clear == 0) begin
      fail("the sweep did not reach both answers");
    end
  endtask

  // Send a GAIN read that reaches the core just after the busy window starts
  task automatic send_gain_read(input real latency);
    int ahead = int'($ceil((latency + ring_ns) / core_ns));
    int slack = int'($ceil(ring_ns / core_ns)) + 2;
    int arrival;
    do begin
      @(negedge ring_clk);
      arrival = (int'(period_cycle) + ahead) % PERIOD;
    end while (arrival < GAIN_BUSY_FIRST || arrival >= GAIN_BUSY_FIRST + slack);
    send_frame({READ, 6'd0}, gain_address(GAIN_BEAM, GAIN_BIN), 16'h0000);
  endtask

  // Ring reset in a gain wait
  task automatic gain_cut();
    real latency;
    int  cut = 0;

    point = "setup";
    write_reg("GAIN write", gain_address(GAIN_BEAM, GAIN_BIN), GAIN_VALUE);
    latency = gain_wait_time - last_send_time;
    read_reg("GAIN read", gain_address(GAIN_BEAM, GAIN_BIN), GAIN_VALUE);
    $display("gain_cut: %.3f ns from the first byte to the gain wait", latency);

    for (int i = 0; i < GAIN_POINTS; i++) begin
      frame_t frame;
      logic   found;
      int     entry;
      int     offset;
      real    limit;
      string  state;
      point = $sformatf("point %0d", i);
      progress++;
      shift_ring(phase_step_ns);

      // Start the read and wait for the core to take it
      send_gain_read(latency);
      limit = $realtime + response_ns;
      while (!cfg_gain_req && $realtime < limit) begin
        @(negedge core_clk);
      end
      if (!cfg_gain_req) begin
        fail("GAIN read never reached the gain wait");
        continue;
      end
      entry = int'(period_cycle);
      if (entry < GAIN_BUSY_FIRST - 1 || entry > GAIN_BUSY_LAST - 16) begin
        fail($sformatf("GAIN read entered the gain wait in period cycle %0d, outside the busy window", entry));
      end
      offset = i * (GAIN_BUSY_LAST - entry) / GAIN_POINTS;
      point = $sformatf("point %0d offset %0d of %0d cycles", i, offset, GAIN_BUSY_LAST - entry);

      // Reset the ring after the offset
      repeat (offset) @(posedge core_clk);
      @(negedge ring_clk);
      hold_reset("ring");
      @(posedge ring_rst_int_n);
      if (reset_in_wait) begin
        cut++;
      end

      // Take a complete answer sent before the reset
      while (frames.size() != 0) begin
        frame = frames.pop_front();
        if (frame_text(frame) != response_text(gain_address(GAIN_BEAM, GAIN_BIN), GAIN_VALUE)) begin
          fail($sformatf("frame %s before the end of the ring reset", frame_text(frame)));
        end
      end

      // Read COMMIT in the first ring cycle after the reset
      access_frame(READ, ADDR_COMMIT, 16'h5A5A, frame, found);
      if (found && frame_text(frame) != response_text(ADDR_COMMIT, 16'h0000)) begin
        fail($sformatf("COMMIT read answered %s, expected %s", frame_text(frame),
                       response_text(ADDR_COMMIT, 16'h0000)));
      end
      read_reg("GAIN after the ring reset", gain_address(GAIN_BEAM, GAIN_BIN), GAIN_VALUE);
      state = "done";
      if (reset_in_wait) begin
        state = "waiting";
      end
      $display("gain_cut: point %0d, wait entered in cycle %0d, reset after %0d cycles, access %s at the reset",
               i, entry, offset, state);
    end

    point = "summary";
    $display("gain_cut: %0d points, %0d with the access waiting when the ring reset began", GAIN_POINTS, cut);
  endtask

  // Ring reset after a request
  task automatic ring_cut();
    int          last_delay;
    int          report_every;
    logic [15:0] slot_a = map_address(0, 1);
    logic [15:0] slot_b = map_address(1, 2);
    logic [15:0] previous = 16'h0077;
    int          kept = 0;
    int          lost = 0;

    last_delay = int'($ceil(5.0 * core_ns / ring_ns));
    if (last_delay < CUT_MIN_DELAYS) begin
      last_delay = CUT_MIN_DELAYS;
    end
    report_every = (last_delay + 9) / 10;
    point = "setup";
    write_reg("MAP write before the sweep", slot_a, previous);
    write_reg("MAP write before the sweep", slot_b, 16'h0000);
    $display("ring_cut: delays 0 to %0d ring cycles", last_delay);

    for (int d = 0; d <= last_delay; d++) begin
      logic [15:0] a;
      logic [15:0] b;
      logic [15:0] value;
      logic [1:0]  code;
      logic [15:0] rdata;
      logic        found;
      logic        answered = 1'b0;
      frame_t      frame;
      request_t    request_a;
      request_t    request_b;
      real         limit;
      int          field_a = (2 * d + 1) % 64;
      int          field_b = (2 * d + 34) % 64;

      // Give A and B distinct map fields and distinct high bytes
      a = {8'hA5, 1'b0, 1'(field_a >> 5), 2'(field_a >> 3), 1'b0, 3'(field_a)};
      b = {8'h5A, 1'b0, 1'(field_b >> 5), 2'(field_b >> 3), 1'b0, 3'(field_b)};
      request_a = '{1'b1, slot_a, a};
      request_b = '{1'b1, slot_b, b};
      point = $sformatf("d %0d", d);
      progress++;
      shift_ring(phase_step_ns);
      expect_no_frames("before the step");
      executed.delete();

      // Send A and reset the ring d cycles after its request rises
      send_frame({WRITE, 6'd0}, slot_a, a);
      limit = $realtime + response_ns;
      while (!ring_req && $realtime < limit) begin
        @(negedge ring_clk);
      end
      if (!ring_req) begin
        fail("request of write A never rose");
      end
      repeat (d) @(negedge ring_clk);
      hold_reset("ring");
      @(posedge ring_rst_int_n);

      // Take a complete answer to A sent before the reset
      while (frames.size() != 0) begin
        frame = frames.pop_front();
        if (frame_text(frame) != response_text(slot_a, a)) begin
          fail($sformatf("frame %s before the end of the ring reset", frame_text(frame)));
        end
        answered = 1'b1;
      end

      // Send B in the first ring cycle after the reset
      access(WRITE, slot_b, b, code, rdata, found);
      if (found && (code != 2'b00 || rdata != b)) begin
        fail($sformatf("write B answered code %02b data 0x%04h, expected code 00 data 0x%04h", code, rdata, b));
      end

      // Check that the core executed only whole requests
      foreach (executed[i]) begin
        if (executed[i] != request_a && executed[i] != request_b) begin
          fail($sformatf("core executed write %0d to 0x%04h with 0x%04h, neither A nor B",
                         executed[i].write, executed[i].addr, executed[i].data));
        end
      end

      // Read both slots back
      read_reg("MAP slot of B", slot_b, b & MAP_MASK);
      access(READ, slot_a, 16'h5A5A, code, rdata, found);
      if (found) begin
        value = rdata;
        if (code != 2'b00) begin
          fail($sformatf("MAP slot of A read with code %02b", code));
        end else if (answered && value != (a & MAP_MASK)) begin
          fail($sformatf("MAP slot of A reads 0x%04h after A was answered, expected 0x%04h", value, a & MAP_MASK));
        end else if (value != (a & MAP_MASK) && value != previous) begin
          fail($sformatf("MAP slot of A reads 0x%04h, expected 0x%04h or 0x%04h", value, previous, a & MAP_MASK));
        end
        if (value == (a & MAP_MASK)) begin
          kept++;
        end else begin
          lost++;
        end
        previous = value;
      end

      // Report progress
      if (d % report_every == 0 || d == last_delay) begin
        $display("ring_cut: d %0d of %0d, write A kept %0d times and lost %0d times, %0d errors",
                 d, last_delay, kept, lost, errors);
      end
    end

    point = "summary";
    $display("ring_cut: %0d delays, write A kept %0d times and lost %0d times, %0d M2 failures",
             last_delay + 1, kept, lost, m2_failures);
  endtask

  // Test sequence
  initial begin
    string rule = "resets of 5 edges of each clock";

    // Read the run options
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("test=%s", test_name));
    old_rule = $test$plusargs("old_rule");
    if (old_rule) begin
      rule = "resets of 3 edges of the own clock";
    end
    $display("handshake: %s, core %.3f ns, ring %.3f ns, %s", test_name, core_ns, ring_ns, rule);
    response_ns = 400.0 * ring_ns + 2.0 * PERIOD * core_ns;

    // Move the ring by 5/16 of the faster period at each gain_cut and ring_cut
    // point, because the phase between the clocks never drifts at 100 to 1.
    phase_step_ns = 0.3125 * (core_ns < ring_ns ? core_ns : ring_ns);

    // Start the clocks and the watchdog
    fork
      run_core_clock();
      run_ring_clock();
      run_watchdog();
    join_none

    // Hold both pins low together at power-up
    fork
      hold_reset("core");
      hold_reset("ring");
    join
    wait (core_rst_int_n && ring_rst_int_n);
    wait_core_ready();

    case (test_name)
      "ack_sweep": ack_sweep();
      "gain_cut": gain_cut();
      "ring_cut": ring_cut();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Summary
    repeat (20) @(negedge ring_clk);
    expect_no_frames("at the end");
    $display("handshake: %0d ring captures and %0d core executes checked, %0d M1 and %0d M2 failures",
             ack_captures, request_uses, m1_failures, m2_failures);
    $display("handshake: least margin %.3f ns at the ring captures, %.3f ns at the core executes",
             ack_least, request_least);
    if (ack_captures == 0 || request_uses == 0) begin
      fail("a stability monitor saw no traffic");
    end
    $display("handshake: %s done in %.3f us simulated", test_name, $realtime / 1000.0);
    if (errors == 0) begin
      $display("HANDSHAKE PASS");
      $finish;
    end else begin
      $display("HANDSHAKE FAIL: %0d errors", errors);
      $fatal(1, "handshake test failed");
    end
  end

endmodule
