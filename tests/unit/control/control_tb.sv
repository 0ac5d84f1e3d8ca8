// Control units testbench

`timescale 1ns/1ps

module control_tb;
  import scr_pkg::*;

  localparam real CORE_HALF = 3.75;
  // Keep the ring clock slightly off 40 ns so that its phase drifts
  // against the period, because 216 ring cycles fit one period exactly.
  localparam real RING_HALF = 20.03;
  localparam int  RESPONSE_TIMEOUT = 400;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_int_n;
  logic ring_rst_int_n;
  logic scan_en = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #13.1;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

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

  // Second map driven straight from the testbench for the copy edge cases
  logic                edge_write = 1'b0;
  logic [5:0]          edge_addr = '0;
  logic [MAP_BITS-1:0] edge_wdata = '0;
  logic [MAP_BITS-1:0] edge_rdata;
  logic                edge_commit = 1'b0;
  logic                edge_pending;
  logic [MAP_BITS-1:0] edge_active [4][SLOTS];

  scr_map u_map_edge (
    .clk            (core_clk),
    .rst_n          (core_rst_int_n),
    .scan_en        (scan_en),
    .period_cycle   (period_cycle),
    .cfg_write      (edge_write),
    .cfg_addr       (edge_addr),
    .cfg_wdata      (edge_wdata),
    .cfg_rdata      (edge_rdata),
    .cfg_commit     (edge_commit),
    .commit_pending (edge_pending),
    .map_active     (edge_active)
  );

  // Pass-through
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;

  scr_passthrough u_pass (
    .clk       (core_clk),
    .rst_n     (core_rst_int_n),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ns  ERROR: %s", $time, message);
  endtask

  task automatic expect_value(input string name, input int got, input int expected);
    if (got != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", name, got, expected));
    end
  endtask

  // Ring cycle count
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Collect frames leaving the node
  typedef struct {
    logic [7:0] bytes [5];
    int         start_cycle;
  } frame_t;

  frame_t frames [$];
  frame_t partial;
  int     out_count = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (out_count == 0) begin
        partial.start_cycle = ring_cycle;
      end
      partial.bytes[out_count] = ring_out_data;
      out_count++;
      if (out_count == 5) begin
        frames.push_back(partial);
        out_count = 0;
      end
    end else if (out_count != 0) begin
      fail($sformatf("ring output frame cut after %0d bytes", out_count));
      out_count = 0;
    end
  end

  // Check the handshake order
  logic req_seen = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_req && !req_seen && core_ack) begin
      fail("request raised while the acknowledge is still high");
    end
    req_seen <= ring_req;
  end

  // Host side of the ring
  int last_send_cycle;

  task automatic send_bytes(input logic [7:0] bytes [], input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      if (i == 0) begin
        last_send_cycle = ring_cycle;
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
    int waited = 0;
    found = 1'b0;
    while (frames.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (frames.size() != 0) begin
      frame = frames.pop_front();
      found = 1'b1;
    end else begin
      fail("no frame came back from the node");
    end
  endtask

  task automatic access(input logic [1:0] command, input logic [15:0] addr, input logic [15:0] data,
                        output logic [1:0] code, output logic [15:0] rdata);
    frame_t frame;
    logic   found;
    send_frame({command, 6'd0}, addr, data);
    wait_frame(frame, found);
    code  = 2'bxx;
    rdata = 'x;
    if (found) begin
      expect_value("response command", int'(frame.bytes[0][7:6]), 2);
      expect_value("response header zeros", int'(frame.bytes[0][5:2]), 0);
      expect_value("response address", int'({frame.bytes[1], frame.bytes[2]}), int'(addr));
      code  = frame.bytes[0][1:0];
      rdata = {frame.bytes[3], frame.bytes[4]};
    end
  endtask

  task automatic check_access(input string name, input logic [1:0] command, input logic [15:0] addr,
                              input logic [15:0] data, input logic [1:0] expected_code,
                              input logic [15:0] expected_data);
    logic [1:0]  code;
    logic [15:0] rdata;
    access(command, addr, data, code, rdata);
    expect_value({name, " code"}, int'(code), int'(expected_code));
    expect_value({name, " data"}, int'(rdata), int'(expected_data));
  endtask

  task automatic write_reg(input string name, input logic [15:0] addr, input logic [15:0] data);
    check_access(name, 2'b01, addr, data, 2'b00, data);
  endtask

  task automatic read_reg(input string name, input logic [15:0] addr, input logic [15:0] expected);
    check_access(name, 2'b00, addr, 16'h5A5A, 2'b00, expected);
  endtask

  task automatic expect_silence(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    if (frames.size() != 0) begin
      fail($sformatf("%0d unexpected frames on the ring", frames.size()));
      frames.delete();
    end
  endtask

  task automatic wait_period_cycle(input int cycle);
    @(negedge core_clk);
    while (int'(period_cycle) != cycle) begin
      @(negedge core_clk);
    end
  endtask

  // Gain table model, updated from the writes at the macro pins
  logic [31:0] gain_model [256];
  logic [31:0] gain_known [256];
  int          ring_pin_cycle = -1;
  int          ring_pin_count = 0;

  typedef struct {
    logic       valid;
    logic       known;
    int         beam;
    int         bin;
    logic [11:0] expected;
  } pending_read_t;

  pending_read_t read_issued;
  pending_read_t read_at_pins;
  pending_read_t read_captured;
  int            crossbar_checks = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      gain_model[i] = '0;
      gain_known[i] = '0;
    end
    read_issued.valid = 1'b0;
    read_at_pins.valid = 1'b0;
    read_captured.valid = 1'b0;
  end

  always @(negedge core_clk) begin
    // Check the read issued three cycles ago
    if (read_captured.valid && read_captured.known && core_rst_int_n) begin
      crossbar_checks++;
      if (gain_rd_data != read_captured.expected) begin
        fail($sformatf("crossbar gain of tx%0d bin %0d is 0x%03h, expected 0x%03h",
                       read_captured.beam, read_captured.bin, gain_rd_data, read_captured.expected));
      end
    end

    // Sort the access now at the pins
    if (gain_en && core_rst_int_n) begin
      if (read_issued.valid) begin
        if (gain_we) begin
          fail("crossbar read left a write at the pins");
        end
      end else begin
        ring_pin_cycle = int'(period_cycle);
        ring_pin_count++;
        if (ring_pin_cycle >= GAIN_BUSY_FIRST && ring_pin_cycle <= GAIN_BUSY_LAST) begin
          fail($sformatf("ring gain access at the pins in window cycle %0d", ring_pin_cycle));
        end
        if (gain_we) begin
          gain_model[gain_addr] = (gain_model[gain_addr] & ~gain_wmask) | (gain_wdata & gain_wmask);
          gain_known[gain_addr] = gain_known[gain_addr] | gain_wmask;
        end
      end
    end

    // Advance the read pipeline
    read_captured = read_at_pins;
    read_at_pins  = read_issued;
    if (read_at_pins.valid) begin
      logic [7:0] word;
      word = 8'((read_at_pins.beam / 2) * 128 + read_at_pins.bin);
      if (read_at_pins.beam % 2 == 1) begin
        read_at_pins.known    = &gain_known[word][27:16];
        read_at_pins.expected = gain_model[word][27:16];
      end else begin
        read_at_pins.known    = &gain_known[word][11:0];
        read_at_pins.expected = gain_model[word][11:0];
      end
    end
    read_issued.valid = gain_rd_valid && core_rst_int_n;
    read_issued.beam  = read_beam;
    read_issued.bin   = read_bin;
    read_issued.known = 1'b0;
  end

  // Check that the active map changes only at the period boundary
  logic [MAP_BITS-1:0] last_active [4][SLOTS];
  int                  last_cycle = 0;
  int                  map_copies = 0;

  always @(negedge core_clk) begin
    if (core_rst_int_n && map_active != last_active) begin
      map_copies++;
      if (last_cycle != PERIOD - 1) begin
        fail($sformatf("active map changed after cycle %0d", last_cycle));
      end
    end
    last_active = map_active;
    last_cycle  = int'(period_cycle);
  end

  // Pass-through check
  logic [127:0] pt_history_data [3];
  logic         pt_history_valid [3];
  logic [127:0] pt_expected_data = '0;
  int           pt_checks = 0;

  always @(negedge core_clk) begin
    if (!core_rst_int_n) begin
      pt_expected_data = '0;
      for (int i = 0; i < 3; i++) begin
        pt_history_valid[i] = 1'b0;
      end
    end else begin
      pt_history_valid[2] = pt_history_valid[1];
      pt_history_data[2]  = pt_history_data[1];
      pt_history_valid[1] = pt_history_valid[0];
      pt_history_data[1]  = pt_history_data[0];
      pt_history_valid[0] = pt_in_valid;
      pt_history_data[0]  = pt_in_data;
      if (pt_history_valid[2]) begin
        pt_expected_data = pt_history_data[2];
      end
      pt_checks++;
      if (pt_out_valid != pt_history_valid[2] || pt_out_data != pt_expected_data) begin
        fail($sformatf("pass-through output %0b/%032h, expected %0b/%032h",
                       pt_out_valid, pt_out_data, pt_history_valid[2], pt_expected_data));
      end
    end
  end

  task automatic drive_passthrough(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      pt_in_valid = ($urandom % 3) != 0;
      pt_in_data  = {$urandom, $urandom, $urandom, $urandom};
    end
    @(negedge core_clk);
    pt_in_valid = 1'b0;
  endtask

  // Address helpers
  function automatic logic [15:0] map_address(input int beam, input int slot);
    return 16'(256 + 16 * beam + slot);
  endfunction

  function automatic logic [15:0] gain_address(input int beam, input int bin);
    return 16'(512 + 128 * beam + bin);
  endfunction

  // Frames sent while the node waits for the gain table
  task automatic send_while_busy();
    repeat (10) @(negedge ring_clk);
    send_frame(8'h40, 16'h0001, 16'h0000);
    send_frame(8'h82, 16'h0001, 16'h0000);
  endtask

  // Core reset while a gain access waits for its window
  task automatic pulse_core_reset();
    int cycles = 0;
    while (!cfg_gain_req) begin
      @(negedge core_clk);
    end
    repeat (5) @(negedge core_clk);
    // Check the pass-through while the pin is low
    fork
      hold_reset("core");
      check_passthrough_in_reset();
    join
    @(posedge core_rst_int_n);
    while (!core_ack && cycles < 50) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("control: acknowledge %0d core cycles after the core reset", cycles);
    if (cycles > 12) begin
      fail("pending request not executed right after the core reset");
    end
  endtask

  // Watchdog
  initial begin
    #5ms;
    $display("CONTROL FAIL: watchdog expired");
    $fatal(1, "watchdog");
  end

  // Test sequence
  initial begin
    logic [1:0]  code;
    logic [15:0] rdata;
    int          copies_before;

    $display("control: reset");
    fork
      hold_reset("core");
      hold_reset("ring");
    join

    // Access in the first cycle after a ring reset
    $display("control: access in the first ring cycle after reset");
    @(posedge ring_rst_int_n);
    read_reg("POINTS first after ring reset", 16'h0000, 16'(POINTS));

    // Pass-through runs alongside the register tests
    fork
      drive_passthrough(400);
    join_none

    $display("control: plain registers");
    check_access("POINTS write", 2'b01, 16'h0000, 16'h1234, 2'b10, 16'h1234);
    read_reg("ENABLE after reset", 16'h0001, 16'h0000);
    write_reg("ENABLE write", 16'h0001, 16'hFFA5);
    read_reg("ENABLE read", 16'h0001, 16'h00A5);
    expect_value("enable_live", int'(enable_live), 'hA5);
    read_reg("STATUS read", 16'h0003, 16'h00A5);
    check_access("STATUS write", 2'b01, 16'h0003, 16'h0001, 2'b10, 16'h0001);
    read_reg("COMMIT idle", 16'h0002, 16'h0000);
    write_reg("COMMIT write 0", 16'h0002, 16'hFFFE);
    read_reg("COMMIT still idle", 16'h0002, 16'h0000);
    read_reg("SATURATION after reset", 16'h0004, 16'h0000);
    @(posedge core_clk);
    gain_event <= 4'b0100;
    output_event <= 4'b0001;
    @(posedge core_clk);
    gain_event <= 4'h0;
    output_event <= 4'h0;
    read_reg("SATURATION after two events", 16'h0004, 16'h0014);
    write_reg("SATURATION clear of gain flag 2", 16'h0004, 16'h0004);
    read_reg("SATURATION after the clear", 16'h0004, 16'h0010);
    write_reg("SATURATION clear of output flag 0", 16'h0004, 16'hFFFF);
    read_reg("SATURATION after clearing all", 16'h0004, 16'h0000);

    $display("control: rejected addresses and reserved command");
    check_access("unmapped read 0x0005", 2'b00, 16'h0005, 16'h1111, 2'b10, 16'h1111);
    check_access("unmapped write 0x00FF", 2'b01, 16'h00FF, 16'h2222, 2'b10, 16'h2222);
    check_access("unmapped read 0x0140", 2'b00, 16'h0140, 16'h3333, 2'b10, 16'h3333);
    check_access("unmapped write 0x0400", 2'b01, 16'h0400, 16'h4444, 2'b10, 16'h4444);
    check_access("unmapped read 0xFFFF", 2'b00, 16'hFFFF, 16'h5555, 2'b10, 16'h5555);
    check_access("reserved command", 2'b11, 16'h0001, 16'h00FF, 2'b10, 16'h00FF);
    read_reg("ENABLE after rejections", 16'h0001, 16'h00A5);

    $display("control: map shadow");
    for (int t = 0; t < 4; t++) begin
      write_reg("MAP write", map_address(t, SLOTS - 1 - t), 16'(64 + 16 * t + t));
    end
    write_reg("MAP write with unused bits", map_address(2, 0), 16'hFFFF);
    for (int t = 0; t < 4; t++) begin
      read_reg("MAP read", map_address(t, SLOTS - 1 - t), 16'(64 + 16 * t + t));
    end
    read_reg("MAP read masked", map_address(2, 0), 16'(64 + 48 + SLOTS - 1));
    read_reg("MAP read unwritten", map_address(1, 3), 16'h0000);
    expect_value("active map before commit", int'(map_active[2][0]), 0);

    $display("control: map commit at the period boundary");
    copies_before = map_copies;
    wait_period_cycle(0);
    write_reg("COMMIT write 1", 16'h0002, 16'h0001);
    read_reg("COMMIT pending", 16'h0002, 16'h0001);
    read_reg("STATUS pending", 16'h0003, 16'h01A5);
    wait_period_cycle(0);
    repeat (2) @(negedge core_clk);
    expect_value("map copies at the boundary", map_copies - copies_before, 1);
    expect_value("active entry tx2 slot 0", int'(map_active[2][0]), (1 << (MAP_BITS - 1)) | (3 << SLOT_BITS) | (SLOTS - 1));
    expect_value("active entry tx3", int'(map_active[3][SLOTS - 4]), (1 << (MAP_BITS - 1)) | (3 << SLOT_BITS) | 3);
    read_reg("COMMIT cleared", 16'h0002, 16'h0000);

    $display("control: gain access outside the window");
    wait_period_cycle(10);
    write_reg("GAIN write tx1 bin 5", gain_address(1, 5), 16'hF123);
    read_reg("GAIN read tx1 bin 5", gain_address(1, 5), 16'h0123);
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < POINTS; k += 37) begin
        write_reg("GAIN write", gain_address(t, k), 16'(256 + 16 * t + k));
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < POINTS; k += 37) begin
        read_reg("GAIN read", gain_address(t, k), 16'(256 + 16 * t + k));
      end
    end
    write_reg("GAIN write tx0 bin 5", gain_address(0, 5), 16'h0ABC);
    read_reg("GAIN read tx1 bin 5 after tx0", gain_address(1, 5), 16'h0123);
    read_reg("GAIN read tx0 bin 5", gain_address(0, 5), 16'h0ABC);

    $display("control: gain access that waits for the window");
    wait_period_cycle(6 * POINTS);
    write_reg("GAIN write in window", gain_address(3, POINTS - 1), 16'h0777);
    expect_value("pin cycle of the waiting access", ring_pin_cycle, GAIN_BUSY_LAST + 1);
    wait_period_cycle(5 * POINTS + 10);
    read_reg("GAIN read in window", gain_address(3, POINTS - 1), 16'h0777);
    expect_value("pin cycle of the waiting read", ring_pin_cycle, GAIN_BUSY_LAST + 1);

    $display("control: gain accesses around the window start");
    begin
      int early = 0;
      int waited = 0;
      for (int offset = 50; offset >= 35; offset--) begin
        wait_period_cycle(GAIN_BUSY_FIRST - offset);
        write_reg("GAIN write near the window", gain_address(offset % 4, offset), 16'(offset));
        if (ring_pin_cycle < GAIN_BUSY_FIRST) begin
          early++;
        end else if (ring_pin_cycle == GAIN_BUSY_LAST + 1) begin
          waited++;
        end else begin
          fail($sformatf("gain access near the window at the pins in cycle %0d", ring_pin_cycle));
        end
      end
      $display("control: %0d accesses before the window, %0d after it", early, waited);
      if (early == 0 || waited == 0) begin
        fail("accesses near the window did not straddle its start");
      end
    end

    $display("control: forwarding");
    begin
      frame_t frame;
      logic   found;
      send_frame(8'h03, 16'h0001, 16'hBEEF);
      wait_frame(frame, found);
      if (found) begin
        expect_value("forwarded read header", int'(frame.bytes[0]), 'h02);
        expect_value("forwarded read address", int'({frame.bytes[1], frame.bytes[2]}), 'h0001);
        expect_value("forwarded read data", int'({frame.bytes[3], frame.bytes[4]}), 'hBEEF);
        expect_value("forward latency", frame.start_cycle - last_send_cycle, 1);
      end
      send_frame(8'h7F, 16'h0200, 16'h0FFF);
      wait_frame(frame, found);
      if (found) begin
        expect_value("forwarded write header", int'(frame.bytes[0]), 'h7E);
      end
      send_frame(8'hC1, 16'h0001, 16'h0000);
      wait_frame(frame, found);
      if (found) begin
        expect_value("forwarded reserved header", int'(frame.bytes[0]), 'hC0);
      end
      send_frame(8'h81, 16'h1234, 16'h5678);
      wait_frame(frame, found);
      if (found) begin
        expect_value("passed response header", int'(frame.bytes[0]), 'h81);
        expect_value("passed response address", int'({frame.bytes[1], frame.bytes[2]}), 'h1234);
        expect_value("passed response data", int'({frame.bytes[3], frame.bytes[4]}), 'h5678);
        expect_value("response latency", frame.start_cycle - last_send_cycle, 1);
      end
      send_frame(8'h80, 16'h0001, 16'h0000);
      wait_frame(frame, found);
      if (found) begin
        expect_value("passed response with hop field 0", int'(frame.bytes[0]), 'h80);
      end
    end
    read_reg("ENABLE after forwarding", 16'h0001, 16'h00A5);

    $display("control: truncated frame");
    begin
      logic [7:0] bytes [];
      bytes = new [5];
      bytes[0] = 8'h40;
      bytes[1] = 8'h00;
      bytes[2] = 8'h01;
      bytes[3] = 8'h00;
      bytes[4] = 8'h00;
      send_bytes(bytes, 4);
      expect_silence(20);
      read_reg("ENABLE after truncated write", 16'h0001, 16'h00A5);
    end

    $display("control: overrun");
    begin
      logic [7:0] bytes [];
      bytes = new [10];
      bytes[0] = 8'h00;
      bytes[1] = 8'h00;
      bytes[2] = 8'h01;
      bytes[3] = 8'h00;
      bytes[4] = 8'h00;
      bytes[5] = 8'h40;
      bytes[6] = 8'h00;
      bytes[7] = 8'h01;
      bytes[8] = 8'h00;
      bytes[9] = 8'h00;
      send_bytes(bytes, 10);
      begin
        frame_t frame;
        logic   found;
        wait_frame(frame, found);
        if (found) begin
          expect_value("back-to-back response header", int'(frame.bytes[0]), 'h83);
          expect_value("back-to-back response data", int'({frame.bytes[3], frame.bytes[4]}), 'h00A5);
        end
      end
      expect_silence(20);
    end
    wait_period_cycle(6 * POINTS);
    fork
      send_while_busy();
    join_none
    access(2'b00, gain_address(3, POINTS - 1), 16'h0000, code, rdata);
    expect_value("overrun code", int'(code), 3);
    expect_value("overrun read data", int'(rdata), 'h0777);
    expect_silence(20);
    read_reg("ENABLE after overrun", 16'h0001, 16'h00A5);

    $display("control: map copy edge cases");
    wait_period_cycle(PERIOD - 1);
    edge_commit = 1'b1;
    edge_write  = 1'b1;
    edge_addr   = 6'h00;
    edge_wdata  = MAP_BITS'(6'h25);
    @(negedge core_clk);
    edge_commit = 1'b0;
    edge_write  = 1'b0;
    expect_value("commit at the copy edge stays pending", int'(edge_pending), 1);
    expect_value("commit at the copy edge copies nothing", int'(edge_active[0][0]), 0);
    wait_period_cycle(PERIOD - 2);
    edge_write = 1'b1;
    edge_addr  = 6'h01;
    edge_wdata = MAP_BITS'(7'h11);
    @(negedge core_clk);
    edge_write  = 1'b1;
    edge_addr   = 6'h02;
    edge_wdata  = MAP_BITS'(7'h22);
    edge_commit = 1'b1;
    @(negedge core_clk);
    edge_write  = 1'b0;
    edge_commit = 1'b0;
    expect_value("pending commit copied", int'(edge_active[0][0]), 'h25);
    expect_value("write before the copy edge copied", int'(edge_active[0][1]), 'h11);
    expect_value("write at the copy edge not copied", int'(edge_active[0][2]), 0);
    expect_value("commit at a copying edge stays pending", int'(edge_pending), 1);
    expect_value("shadow read", int'(edge_rdata), 'h22);
    wait_period_cycle(PERIOD - 1);
    @(negedge core_clk);
    expect_value("second copy", int'(edge_active[0][2]), 'h22);
    expect_value("second copy clears pending", int'(edge_pending), 0);

    $display("control: core reset during a pending request");
    wait_period_cycle(6 * POINTS);
    fork
      pulse_core_reset();
    join_none
    access(2'b01, gain_address(2, 17), 16'h0345, code, rdata);
    expect_value("code after core reset", int'(code), 0);
    expect_value("data after core reset", int'(rdata), 'h0345);
    if (ring_pin_cycle > 8) begin
      fail($sformatf("gain access after the core reset reached the pins in cycle %0d", ring_pin_cycle));
    end
    read_reg("GAIN written across the core reset", gain_address(2, 17), 16'h0345);
    read_reg("ENABLE cleared by core reset", 16'h0001, 16'h0000);
    expect_value("active map cleared by core reset", int'(map_active[2][0]), 0);
    read_reg("MAP shadow cleared by core reset", map_address(2, 0), 16'h0000);

    $display("control: request while the core is in reset");
    core_rst_n = 1'b0;
    repeat (8) @(negedge ring_clk);
    check_access("read in core reset", 2'b00, 16'h0000, 16'hCAFE, 2'b01, 16'hCAFE);
    check_access("write in core reset", 2'b01, 16'h0001, 16'h00FF, 2'b01, 16'h00FF);
    core_rst_n = 1'b1;
    @(posedge core_rst_int_n);
    repeat (8) @(negedge ring_clk);
    read_reg("ENABLE untouched by refused write", 16'h0001, 16'h0000);
    write_reg("ENABLE write after core reset", 16'h0001, 16'h003C);

    $display("control: ring reset during an access");
    wait_period_cycle(6 * POINTS);
    send_frame(8'h40, gain_address(1, POINTS - 29), 16'h0456);
    while (!ring_req) begin
      @(negedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
    hold_reset("ring");
    @(posedge ring_rst_int_n);
    read_reg("ENABLE first after ring reset", 16'h0001, 16'h003C);
    expect_silence(150);
    read_reg("GAIN completed across the ring reset", gain_address(1, POINTS - 29), 16'h0456);

    $display("control: ring reset while idle");
    hold_reset("ring");
    @(posedge ring_rst_int_n);
    write_reg("MAP write first after ring reset", map_address(0, 1), 16'h0045);
    read_reg("MAP read after ring reset", map_address(0, 1), 16'h0045);

    // Summary
    repeat (20) @(negedge ring_clk);
    expect_silence(1);
    $display("control: %0d crossbar reads, %0d ring gain accesses, %0d pass-through cycles checked",
             crossbar_checks, ring_pin_count, pt_checks);
    if (crossbar_checks == 0 || pt_checks == 0) begin
      fail("a checker saw no traffic");
    end
    if (errors == 0) begin
      $display("CONTROL UNIT PASS");
      $finish;
    end else begin
      $display("CONTROL UNIT FAIL: %0d errors", errors);
      $fatal(1, "control unit test failed");
    end
  end

  // Pass-through outputs in a core reset
  task automatic check_passthrough_in_reset();
    repeat (4) @(negedge core_clk);
    expect_value("pass-through valid in reset", int'(pt_out_valid), 0);
    expect_value("pass-through data in reset", int'(pt_out_data != '0), 0);
  endtask

  // Minimum-length reset
  // Count the edges of both clocks while the pin is low, and release the pin
  // on a falling edge of its own clock so its synchronizer sees a clean edge.
  localparam int RESET_EDGES = 5;

  task automatic hold_reset(input string pin);
    if (pin != "core" && pin != "ring") begin
      $fatal(1, "no reset pin %s", pin);
    end
    if (pin == "core") begin
      core_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
    end
    fork
      repeat (RESET_EDGES) @(posedge core_clk);
      repeat (RESET_EDGES) @(posedge ring_clk);
    join
    if (pin == "core") begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end else begin
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  endtask

endmodule
