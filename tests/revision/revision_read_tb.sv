// Revision read testbench

`timescale 1ns / 1ps

module revision_read_tb;

  localparam real CORE_HALF = 3.75;
  localparam real RING_HALF = 20.0;
  localparam real RING_OFFSET = 1.31;
  localparam int RESPONSE_CYCLES = 250;
  localparam time WATCHDOG = 200us;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [3:0]   tx_tvalid;
  wire  [23:0]  tx_tdata [4];
  wire          pt_out_valid;
  wire  [127:0] pt_out_data;
  wire  [7:0]   scan_out;

  stowe_scr dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .rx0_tvalid     (1'b0),
    .rx0_tdata      (16'h0000),
    .rx1_tvalid     (1'b0),
    .rx1_tdata      (16'h0000),
    .rx2_tvalid     (1'b0),
    .rx2_tdata      (16'h0000),
    .rx3_tvalid     (1'b0),
    .rx3_tdata      (16'h0000),
    .tx0_tvalid     (tx_tvalid[0]),
    .tx0_tdata      (tx_tdata[0]),
    .tx1_tvalid     (tx_tvalid[1]),
    .tx1_tdata      (tx_tdata[1]),
    .tx2_tvalid     (tx_tvalid[2]),
    .tx2_tdata      (tx_tdata[2]),
    .tx3_tvalid     (tx_tvalid[3]),
    .tx3_tdata      (tx_tdata[3]),
    .pt_in_valid    (1'b0),
    .pt_in_data     (128'h0),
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

  // Run both clocks, the ring clock late so that no edges meet
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Collect the node's output frames
  // The host reads ring_out on the falling edge, half a cycle after the node
  // drives it on the rising edge.
  logic [7:0] frame [5];
  int         count = 0;
  int         frames = 0;
  bit         listening = 1'b0;
  bit         unknown = 1'b0;

  always @(negedge ring_clk) begin
    if (listening) begin
      if (ring_out_valid === 1'bx || ring_out_valid === 1'bz) begin
        unknown = 1'b1;
      end else if (ring_out_valid) begin
        frame[count] = ring_out_data;
        count++;
        if (count == 5) begin
          frames++;
          count = 0;
        end
      end else if (count != 0) begin
        $display("ERROR revision_read_tb: frame ended after %0d bytes", count);
        count = 0;
      end
    end
  end

  // Send a five-byte frame
  task automatic send(input logic [7:0] header, input logic [15:0] address, input logic [15:0] data);
    logic [7:0] bytes [5];
    bytes = '{header, address[15:8], address[7:0], data[15:8], data[7:0]};
    for (int i = 0; i < 5; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Read one register and print its response
  task automatic read(input logic [15:0] address);
    int seen;
    seen = frames;
    send(8'h00, address, 16'h0000);
    for (int i = 0; i < RESPONSE_CYCLES && frames == seen; i++) @(negedge ring_clk);
    if (frames == seen) begin
      $display("ERROR revision_read_tb: no response to the read of 0x%04h", address);
    end else if (^{frame[0], frame[1], frame[2], frame[3], frame[4]} === 1'bx) begin
      $display("ERROR revision_read_tb: unknown bits in the response %h %h%h %h%h", frame[0], frame[1],
               frame[2], frame[3], frame[4]);
    end else if (frame[0][7:2] != 6'b100000 || {frame[1], frame[2]} != address) begin
      $display("ERROR revision_read_tb: response %h %h%h %h%h to the read of 0x%04h", frame[0], frame[1],
               frame[2], frame[3], frame[4], address);
    end else begin
      $display("read 0x%04h: code %02b data 0x%04h", address, frame[0][1:0], {frame[3], frame[4]});
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("ERROR revision_read_tb: no end after %0.1f ns", $realtime);
    $finish;
  end

  // Reset both sides, then read
  initial begin
    string list;
    logic [15:0] addresses [$];
    int value;
    int position;
    if (!$value$plusargs("read=%s", list)) list = "0005";
    position = 0;
    while (position < list.len()) begin
      if ($sscanf(list.substr(position, position + 3), "%h", value) != 1) begin
        $display("ERROR revision_read_tb: cannot read the address list %s", list);
        $finish;
      end
      addresses.push_back(16'(value));
      position += 5;
    end
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    $display("revision_read_tb: resets released by %0.1f ns", $realtime);
    listening = 1'b1;
    foreach (addresses[i]) read(addresses[i]);
    if (unknown) $display("ERROR revision_read_tb: ring_out_valid unknown after the reset");
    $display("revision_read_tb: done at %0.1f ns", $realtime);
    $finish;
  end

endmodule
