// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_HALF = 3.75;
  localparam real RING_HALF = 20.0;
  localparam int RESET_EDGES = 5;
  localparam int OLD_RESET_EDGES = 3;
  localparam int CHECK_CYCLES = 1800;
  localparam int DATA_BUSES = 6;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   rx_tvalid = '0;
  logic [15:0]  rx_tdata = '0;
  logic [3:0]   tx_tvalid;
  logic [23:0]  tx_tdata [4];
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;

  stowe_scr dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rx0_tvalid     (rx_tvalid[0]),
    .rx0_tdata      (rx_tdata),
    .rx1_tvalid     (rx_tvalid[1]),
    .rx1_tdata      (rx_tdata ^ 16'h1111),
    .rx2_tvalid     (rx_tvalid[2]),
    .rx2_tdata      (rx_tdata ^ 16'h2222),
    .rx3_tvalid     (rx_tvalid[3]),
    .rx3_tdata      (rx_tdata ^ 16'h3333),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run both clocks
  always #(CORE_HALF) core_clk = ~core_clk;

  // Start the ring clock 1.3 ns late so that no ring edge meets a core edge
  initial begin
    #1.3;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Hold both reset pins low from power-up for the minimum length
  // The minimum is RESET_EDGES rising edges of both clocks. +old_rule holds
  // each pin for OLD_RESET_EDGES edges of its own clock only, the rule that
  // let the core execute the request below.
  bit old_rule = 1'b0;

  task automatic hold_low(input bit core_pin);
    if (old_rule) begin
      if (core_pin)
        repeat (OLD_RESET_EDGES) @(posedge core_clk);
      else
        repeat (OLD_RESET_EDGES) @(posedge ring_clk);
    end else begin
      fork
        repeat (RESET_EDGES) @(posedge core_clk);
        repeat (RESET_EDGES) @(posedge ring_clk);
      join
    end
  endtask

  initial begin
    old_rule = $test$plusargs("old_rule");
    hold_low(1'b1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    if (old_rule)
      $display("four_state: core_rst_n released at %0.2f ns, after %0d core_clk edges", $realtime, OLD_RESET_EDGES);
    else
      $display("four_state: core_rst_n released at %0.2f ns, after %0d edges of each clock", $realtime, RESET_EDGES);
    $display("four_state: assertions count from %0d ps", $rtoi($realtime * 1000.0));
  end

  initial begin
    #0.1;
    hold_low(1'b0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("four_state: ring_rst_n released at %0.2f ns", $realtime);
  end

  // Start with a write of 0x00FF to ENABLE held in the ring node
  // The node's request and its fields power up at random. This pattern is
  // the one that turns every beam on if the core takes the request, and
  // +random_request leaves them unknown instead.
  initial begin
    if ($test$plusargs("random_request")) begin
      $display("four_state: ring node request and fields start unknown");
    end else begin
      force dut.u_ring.req = 1'b1;
      force dut.u_ring.command = 2'b01;
      force dut.u_ring.addr_high = 8'h00;
      force dut.u_ring.addr_low = 8'h01;
      force dut.u_ring.data_high = 8'h00;
      force dut.u_ring.data_low = 8'hff;
      #0.05;
      release dut.u_ring.req;
      release dut.u_ring.command;
      release dut.u_ring.addr_high;
      release dut.u_ring.addr_low;
      release dut.u_ring.data_high;
      release dut.u_ring.data_low;
      $display("four_state: ring node starts with a write of 0x00ff to ENABLE held");
    end
  end

  // Drive known traffic: pass-through at 50% valid, receive beams every 12 cycles
  int core_cycle = 0;

  always @(negedge core_clk) begin
    if (core_rst_n) begin
      core_cycle <= core_cycle + 1;
      pt_in_valid <= core_cycle[0];
      pt_in_data <= {4{32'h9e37_79b9 * core_cycle}};
      rx_tvalid <= (core_cycle % 12 == 0) ? 4'hf : 4'h0;
      rx_tdata <= 16'(core_cycle * 16'h0101);
    end
  end

  // Send a status read on the ring, then read ENABLE after the first enable sample
  localparam int ENABLE_READ_CYCLE = 700;

  int ring_bytes_out = 0;
  logic [7:0] response [$];

  task automatic send_read(input logic [15:0] address);
    logic [7:0] frame [5];
    frame = '{8'h00, address[15:8], address[7:0], 8'h00, 8'h00};
    for (int i = 0; i < 5; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  initial begin
    wait (ring_rst_n);
    repeat (4) @(negedge ring_clk);
    send_read(16'h0003);
    wait (core_cycle >= ENABLE_READ_CYCLE);
    @(negedge ring_clk);
    response.delete();
    send_read(16'h0001);
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes_out <= ring_bytes_out + 1;
      response.push_back(ring_out_data);
    end
  end

  int pt_beats_out = 0;

  always @(posedge core_clk) begin
    if (pt_out_valid === 1'b1)
      pt_beats_out <= pt_beats_out + 1;
  end

  // Mark the bits of a value that are X or Z
  function automatic logic [127:0] unknown_bits(input logic [127:0] value);
    logic [127:0] bits;
    for (int i = 0; i < 128; i++)
      bits[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
    return bits;
  endfunction

  // Check each domain from the release of its reset pin
  int control_misses = 0;
  int transmit_cycles = 0;
  int macro_misses = 0;
  int core_cycles = 0;
  int ring_cycles = 0;
  bit core_done = 1'b0;
  logic [127:0] data_unknown [DATA_BUSES];
  real data_first [DATA_BUSES];
  real data_last [DATA_BUSES];
  string data_names [DATA_BUSES] = '{"tx0_tdata", "tx1_tdata", "tx2_tdata", "tx3_tdata",
                                     "pt_out_data", "ring_out_data"};
  int data_widths [DATA_BUSES] = '{24, 24, 24, 24, 128, 8};

  task automatic check_control(input string name, input logic [7:0] value);
    if (unknown_bits(128'(value)) != '0) begin
      control_misses++;
      if (control_misses <= 20)
        $display("FAIL four_state: %s = %b at %0.2f ns", name, value, $realtime);
    end
  endtask

  task automatic check_macro(input string name, input logic enable, input logic write, input logic read,
                             input logic [7:0] address);
    if (unknown_bits(128'({enable, write, read})) != '0 ||
        (enable === 1'b1 && unknown_bits(128'(address)) != '0)) begin
      macro_misses++;
      if (macro_misses <= 20)
        $display("FAIL four_state: %s men %b wen %b ren %b addr %b at %0.2f ns", name, enable, write, read,
                 address, $realtime);
    end
  endtask

  task automatic check_data(input int index, input logic [127:0] value);
    logic [127:0] bits;
    bits = unknown_bits(value);
    if (bits != '0) begin
      if (data_unknown[index] == '0)
        data_first[index] = $realtime;
      data_last[index] = $realtime;
      data_unknown[index] |= bits;
    end
  endtask

  initial begin
    for (int i = 0; i < DATA_BUSES; i++)
      data_unknown[i] = '0;
  end

  // Check that every map slot of both banks is unrouted
  int map_misses = 0;
  int end_misses = 0;

  task automatic check_slot(input int beam, input int slot, input logic [5:0] shadow, input logic [5:0] active);
    if (shadow !== '0 || active !== '0) begin
      map_misses++;
      $display("FAIL four_state: map slot %0d of tx%0d is %b in the shadow bank and %b in the active bank", slot,
               beam, shadow, active);
    end
  endtask

  task automatic check_map();
    for (int slot = 0; slot < 8; slot++) begin
      check_slot(0, slot, dut.u_map.shadow[0][slot], dut.u_map.map_active[0][slot]);
      check_slot(1, slot, dut.u_map.shadow[1][slot], dut.u_map.map_active[1][slot]);
      check_slot(2, slot, dut.u_map.shadow[2][slot], dut.u_map.map_active[2][slot]);
      check_slot(3, slot, dut.u_map.shadow[3][slot], dut.u_map.map_active[3][slot]);
    end
  endtask

  // Ring domain, every ring cycle while the core checks run
  initial begin
    wait (ring_rst_n);
    while (!core_done) begin
      @(negedge ring_clk);
      #1;
      check_control("ring_out_valid", 8'(ring_out_valid));
      check_data(5, 128'(ring_out_data));
      ring_cycles++;
    end
  end

  // Core domain
  initial begin
    wait (core_rst_n);
    $display("four_state: checking %0d core cycles", CHECK_CYCLES);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      #1;
      check_control("tx0_tvalid", 8'(tx_tvalid[0]));
      check_control("tx1_tvalid", 8'(tx_tvalid[1]));
      check_control("tx2_tvalid", 8'(tx_tvalid[2]));
      check_control("tx3_tvalid", 8'(tx_tvalid[3]));
      check_control("pt_out_valid", 8'(pt_out_valid));
      check_control("scan_out", scan_out);
      check_control("u_config.state", 8'(dut.u_config.state));
      check_control("u_config.req_sync", 8'(dut.u_config.req_sync));
      check_control("u_config.ack", 8'(dut.u_config.ack));
      check_control("u_config.abandoned", 8'(dut.u_config.abandoned));
      check_control("u_config.enable_live", dut.u_config.enable_live);
      if (tx_tvalid !== 4'h0)
        transmit_cycles++;

      check_macro("u_ibuf0 write", dut.u_ibuf0.u_macro.A_MEN, dut.u_ibuf0.u_macro.A_WEN,
                  dut.u_ibuf0.u_macro.A_REN, dut.u_ibuf0.u_macro.A_ADDR);
      check_macro("u_ibuf0 read", dut.u_ibuf0.u_macro.B_MEN, dut.u_ibuf0.u_macro.B_WEN,
                  dut.u_ibuf0.u_macro.B_REN, dut.u_ibuf0.u_macro.B_ADDR);
      check_macro("u_ibuf1 write", dut.u_ibuf1.u_macro.A_MEN, dut.u_ibuf1.u_macro.A_WEN,
                  dut.u_ibuf1.u_macro.A_REN, dut.u_ibuf1.u_macro.A_ADDR);
      check_macro("u_ibuf1 read", dut.u_ibuf1.u_macro.B_MEN, dut.u_ibuf1.u_macro.B_WEN,
                  dut.u_ibuf1.u_macro.B_REN, dut.u_ibuf1.u_macro.B_ADDR);
      check_macro("u_spec_even", dut.u_spec_even.u_macro.A_MEN, dut.u_spec_even.u_macro.A_WEN,
                  dut.u_spec_even.u_macro.A_REN, dut.u_spec_even.u_macro.A_ADDR);
      check_macro("u_spec_odd", dut.u_spec_odd.u_macro.A_MEN, dut.u_spec_odd.u_macro.A_WEN,
                  dut.u_spec_odd.u_macro.A_REN, dut.u_spec_odd.u_macro.A_ADDR);
      check_macro("u_gain", dut.u_gain.u_macro.A_MEN, dut.u_gain.u_macro.A_WEN,
                  dut.u_gain.u_macro.A_REN, dut.u_gain.u_macro.A_ADDR);
      check_macro("u_obuf_even write", dut.u_obuf_even.u_macro.A_MEN, dut.u_obuf_even.u_macro.A_WEN,
                  dut.u_obuf_even.u_macro.A_REN, dut.u_obuf_even.u_macro.A_ADDR);
      check_macro("u_obuf_even read", dut.u_obuf_even.u_macro.B_MEN, dut.u_obuf_even.u_macro.B_WEN,
                  dut.u_obuf_even.u_macro.B_REN, dut.u_obuf_even.u_macro.B_ADDR);
      check_macro("u_obuf_odd write", dut.u_obuf_odd.u_macro.A_MEN, dut.u_obuf_odd.u_macro.A_WEN,
                  dut.u_obuf_odd.u_macro.A_REN, dut.u_obuf_odd.u_macro.A_ADDR);
      check_macro("u_obuf_odd read", dut.u_obuf_odd.u_macro.B_MEN, dut.u_obuf_odd.u_macro.B_WEN,
                  dut.u_obuf_odd.u_macro.B_REN, dut.u_obuf_odd.u_macro.B_ADDR);

      check_data(0, 128'(tx_tdata[0]));
      check_data(1, 128'(tx_tdata[1]));
      check_data(2, 128'(tx_tdata[2]));
      check_data(3, 128'(tx_tdata[3]));
      check_data(4, pt_out_data);

      core_cycles++;
      if (core_cycles % 100 == 0)
        $display("four_state: core cycle %0d of %0d, ring cycle %0d, %0d control misses, %0d macro misses",
                 core_cycles, CHECK_CYCLES, ring_cycles, control_misses, macro_misses);
    end
    core_done = 1'b1;

    // List the data bits that were unknown after the reset
    for (int i = 0; i < DATA_BUSES; i++) begin
      if (data_unknown[i] != '0)
        $display("WARN four_state: %s has %0d of %0d bits X or Z from %0.2f to %0.2f ns (mask %h)",
                 data_names[i], $countones(data_unknown[i]), data_widths[i], data_first[i], data_last[i],
                 data_unknown[i]);
    end
    $display("four_state: %0d ring output bytes and %0d pass-through beats seen", ring_bytes_out, pt_beats_out);

    // Nothing may run that no host sent
    end_misses = map_misses;
    if (transmit_cycles != 0) begin
      end_misses++;
      $display("FAIL four_state: a transmit beam sent in %0d core cycles, with no enable written", transmit_cycles);
    end
    if (dut.u_config.enable_live !== 8'h00) begin
      end_misses++;
      $display("FAIL four_state: ENABLE is %b, not 0", dut.u_config.enable_live);
    end
    if (dut.u_map.commit_pending !== 1'b0) begin
      end_misses++;
      $display("FAIL four_state: commit_pending is %b, not 0", dut.u_map.commit_pending);
    end
    if (response.size() != 5) begin
      end_misses++;
      $display("FAIL four_state: the ENABLE read got %0d response bytes, not 5", response.size());
    end else if ({response[0], response[1], response[2], response[3], response[4]} !== 40'h80_0001_0000) begin
      end_misses++;
      $display("FAIL four_state: the ENABLE read was answered %h %h %h %h %h, not 80 00 01 00 00", response[0],
               response[1], response[2], response[3], response[4]);
    end else begin
      $display("four_state: ENABLE read answered 80 00 01 00 00, no beam sent, every map slot unrouted");
    end

    if (core_cycles != CHECK_CYCLES || ring_cycles == 0)
      $display("FAIL four_state: %0d core and %0d ring cycles checked", core_cycles, ring_cycles);
    else if (ring_bytes_out == 0)
      $display("FAIL four_state: no ring response, so the ring output was never exercised");
    else if (control_misses != 0 || macro_misses != 0 || end_misses != 0)
      $display("FAIL four_state: %0d control, %0d macro control and %0d end state misses", control_misses,
               macro_misses, end_misses);
    else
      $display("PASS four_state: control outputs, configuration state and macro controls known for %0d core and %0d ring cycles",
               core_cycles, ring_cycles);
    $finish;
  end

endmodule
