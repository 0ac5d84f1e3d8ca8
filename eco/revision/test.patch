diff --git a/model/scr_model.py b/model/scr_model.py
index 7b6b428..2c698ac 100644
--- a/model/scr_model.py
+++ b/model/scr_model.py
@@ -268,6 +268,42 @@ def saturation_flags(events, cleared, cycle):
     return flags
 
 
+# Ring registers
+
+REVISION = 0x0104
+CODE_DONE = 0b00
+CODE_REJECTED = 0b10
+
+# Single registers by address, with whether a write is taken
+REGISTERS = {
+    0x0000: ("POINTS", False),
+    0x0001: ("ENABLE", True),
+    0x0002: ("COMMIT", True),
+    0x0003: ("STATUS", False),
+    0x0004: ("SATURATION", True),
+    0x0005: ("REVISION", False),
+}
+
+
+def register_name(address, n):
+    """Register at a 16-bit ring address, or None for an unmapped one."""
+    if address in REGISTERS:
+        return REGISTERS[address][0]
+    if address >> 6 == 0x004 and address & 0xF < n // 8:
+        return "MAP"
+    if address >> 9 == 0x01 and address & 0x7F < n:
+        return "GAIN"
+    return None
+
+
+def access_code(write, address, n):
+    """Response code of a read or write that the core executes."""
+    name = register_name(address, n)
+    if name is None or (write and address in REGISTERS and not REGISTERS[address][1]):
+        return CODE_REJECTED
+    return CODE_DONE
+
+
 def rx_word(sample):
     i, q = sample
     return ((q & 0xFF) << 8) | (i & 0xFF)
diff --git a/model/test_model.py b/model/test_model.py
index 2b06659..facf5f6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -429,6 +429,37 @@ def test_saturation_flags_read_and_clear():
     assert model.saturation_flags(events, 201, 300) == 0
 
 
+# Ring registers
+
+def test_revision_register():
+    n = 64
+    assert model.register_name(0x0005, n) == "REVISION"
+    assert (model.REVISION >> 8, model.REVISION & 0xFF) == (0x01, 0x04)
+    assert model.access_code(False, 0x0005, n) == model.CODE_DONE
+    assert model.access_code(True, 0x0005, n) == model.CODE_REJECTED
+    for address in (0x0006, 0x1005):
+        assert model.access_code(False, address, n) == model.CODE_REJECTED
+        assert model.access_code(True, address, n) == model.CODE_REJECTED
+
+    # Check that no one-bit neighbour of 0x0005 is unexpectedly mapped
+    neighbours = [0x0005 ^ (1 << bit) for bit in range(16)]
+    mapped = {address: model.register_name(address, n) for address in neighbours if model.register_name(address, n)}
+    assert mapped == {0x0004: "SATURATION", 0x0001: "ENABLE", 0x0105: "MAP", 0x0205: "GAIN"}, mapped
+    say(f"REVISION 0x{model.REVISION:04x} at 0x0005, read only; of its one-bit neighbours "
+        f"{', '.join(f'0x{address:04x} {name}' for address, name in sorted(mapped.items()))} are mapped, "
+        f"{len(neighbours) - len(mapped)} are rejected")
+
+
+def test_register_map_counts():
+    for n in (64, 128):
+        reads = sum(model.access_code(False, address, n) == model.CODE_DONE for address in range(1 << 16))
+        writes = sum(model.access_code(True, address, n) == model.CODE_DONE for address in range(1 << 16))
+        assert reads == 6 + 4 * (n // 8) + 4 * n, reads
+        assert writes == 3 + 4 * (n // 8) + 4 * n, writes
+        say(f"N = {n}: {reads} addresses take a read and {writes} a write, the other {(1 << 16) - reads} "
+            f"reject a read")
+
+
 def test_receive_spacing_is_checked():
     n = 64
     events = [[(0, 0), (11, 0)], [], [], []]
diff --git a/tb/stowe_scr_tb.sv b/tb/stowe_scr_tb.sv
index 3472792..57cc13b 100644
--- a/tb/stowe_scr_tb.sv
+++ b/tb/stowe_scr_tb.sv
@@ -21,6 +21,8 @@ module stowe_scr_tb;
   localparam logic [15:0] ADDR_COMMIT = 16'h0002;
   localparam logic [15:0] ADDR_STATUS = 16'h0003;
   localparam logic [15:0] ADDR_SATURATION = 16'h0004;
+  localparam logic [15:0] ADDR_REVISION = 16'h0005;
+  localparam logic [15:0] REVISION_VALUE = 16'h0104;
   localparam logic [15:0] ADDR_MAP = 16'h0100;
   localparam logic [15:0] MAP_MASK = 16'h0070 | 16'((1 << SLOT_BITS) - 1);
   localparam logic [15:0] ADDR_GAIN = 16'h0200;
@@ -1000,6 +1002,40 @@ module stowe_scr_tb;
     end
   endtask
 
+  // REVISION reads in full traffic
+  // The reads wait for the power window to close, so that the window and its
+  // figures stay as they were, and must end while every beam still runs.
+  bit revision_traffic_done = 1'b0;
+
+  task automatic revision_in_traffic();
+    int code;
+    logic [15:0] status;
+    logic [15:0] flags;
+    wait (window_closed && ring_ops_done);
+    $display("workload: REVISION reads with every beam running, from core cycle %0d", cycle);
+
+    // Check that every transmit beam sends
+    ring_access(HEADER_READ, ADDR_STATUS, 16'h0, 4'b0001, 16'h00f0, 16'h00f0, code, status);
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+
+    // Read the flags that a wrong decode would merge
+    ring_access(HEADER_READ, ADDR_SATURATION, 16'h0, 4'b0001, 16'h0, 16'h0, code, flags);
+    if (flags[7:0] == 8'h00) begin
+      fail("workload: no SATURATION flag set when REVISION is read");
+    end
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+    ring_access(HEADER_READ, ADDR_STATUS, 16'h0, 4'b0001, 16'h00f0, 16'h00f0, code, status);
+
+    // Refuse reads that outlast the traffic
+    if (!rx_playing) begin
+      fail($sformatf("workload: REVISION reads ended at core cycle %0d, after the traffic", cycle));
+    end
+    $display("workload: REVISION read 3 times by core cycle %0d, STATUS %04x, SATURATION %04x", cycle, status,
+             flags);
+    revision_traffic_done = 1'b1;
+  endtask
+
 
   // Ring protocol
   function automatic logic [15:0] map_address(input int t, input int j);
@@ -1176,6 +1212,96 @@ module stowe_scr_tb;
     reg_read(gain_address(2, 3), 16'h0123);
   endtask
 
+  // REVISION register
+  // Each address below is 0x0006 or differs from 0x0005 in one bit, and is
+  // unmapped. The other one-bit neighbours are ENABLE, SATURATION, MAP tx0
+  // slot 5 (0x0105) and GAIN tx0 bin 5 (0x0205), which keep their own value.
+  logic [15:0] revision_neighbours [13] = '{16'h0006, 16'h0007, 16'h000d, 16'h0015, 16'h0025, 16'h0045, 16'h0085,
+                                            16'h0405, 16'h0805, 16'h1005, 16'h2005, 16'h4005, 16'h8005};
+  localparam logic [15:0] GAIN_PATTERN = 16'h0efb;
+
+  task automatic test_revision();
+    int code;
+    logic [15:0] value;
+    int reads;
+    int sent;
+    int window_end;
+
+    // Read the constant and reject writes
+    $display("revision: read and rejected writes");
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+    expect_code(HEADER_WRITE, ADDR_REVISION, 16'hfefb, 2, 16'hfefb);
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+    expect_code(HEADER_WRITE, ADDR_REVISION, 16'h0000, 2, 16'h0000);
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+
+    // Reject the unmapped neighbours
+    $display("revision: unmapped neighbours");
+    foreach (revision_neighbours[i]) begin
+      expect_code(HEADER_READ, revision_neighbours[i], 16'h5a5a, 2, 16'h5a5a);
+      expect_code(HEADER_WRITE, revision_neighbours[i], 16'ha5a5, 2, 16'ha5a5);
+    end
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+
+    // Read the mapped neighbours, whose values share no bit with 0x0104
+    $display("revision: mapped neighbours");
+    reg_write(ADDR_ENABLE, 16'h005a);
+    reg_write(map_address(0, 5), 16'h0023 & MAP_MASK);
+    reg_write(gain_address(0, 5), GAIN_PATTERN);
+    reg_read(ADDR_ENABLE, 16'h005a);
+    reg_read(ADDR_SATURATION, 16'h0000);
+    reg_read(16'h0105, 16'h0023 & MAP_MASK);
+    reg_read(16'h0205, GAIN_PATTERN);
+    reg_write(ADDR_ENABLE, 16'h0000);
+
+    // Read it first after a ring reset, with a gain word left in the acknowledge fields
+    $display("revision: first access after a ring reset");
+    reg_read(gain_address(0, 5), GAIN_PATTERN);
+    ring_reset(3);
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+
+    // Read it first after a core reset, until the core executes a read
+    $display("revision: first access after a core reset");
+    reg_read(gain_address(0, 5), GAIN_PATTERN);
+    pulse_core_reset(1, 3);
+    wait_release();
+    reads = 0;
+    do begin
+      ring_access(HEADER_READ, ADDR_REVISION, 16'h0, 4'b0011, REVISION_VALUE, 16'hffff, code, value);
+      reads++;
+    end while (code == 1 && reads < 20);
+    if (code != 0) begin
+      fail($sformatf("revision: no REVISION read executed after the core reset in %0d reads", reads));
+    end
+    $display("revision: read %0d after the core reset answered with code %02b, %04x", reads, code[1:0], value);
+
+    // Reset the ring while a gain read waits for the table, then read REVISION
+    // The REVISION request reaches the core while the abandoned gain read still
+    // waits, so it is answered after the window, and the gain word that the
+    // abandoned read loads must not show in its data.
+    $display("revision: ring reset during a gain wait");
+    wait_period_cycle(GAIN_BUSY_FIRST + 20);
+    window_end = cycle - cycle % PERIOD + GAIN_BUSY_LAST;
+    fork
+      ring_drive(HEADER_READ, gain_address(0, 5), 16'h0, 5);
+      begin
+        repeat (10) @(negedge ring_clk);
+        ring_reset(3);
+      end
+    join
+    sent = cycle;
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+    $display("revision: REVISION read sent in core cycle %0d and answered in %0d, gain window ends in %0d", sent,
+             cycle, window_end);
+    if (sent >= window_end) begin
+      fail("revision: REVISION read sent after the gain window");
+    end else if (cycle <= window_end) begin
+      fail("revision: REVISION read answered inside the gain window, so no gain read was waiting");
+    end
+    reg_read(ADDR_REVISION, REVISION_VALUE);
+    reg_read(gain_address(0, 5), GAIN_PATTERN);
+  endtask
+
   // Reset sweeps over a ring-to-core transfer
   int reset_cycle_start;
   int reset_cycle_end;
@@ -1399,7 +1525,7 @@ module stowe_scr_tb;
   endtask
 
     int gain_bins [7] = '{0, 1, 2, POINTS / 2 - 1, POINTS / 2, POINTS - 2, POINTS - 1};
-  logic [15:0] bad_addresses [8] = '{16'h0005, 16'h00ff, 16'h0140, 16'h01ff, 16'h0400, 16'h1000, 16'h8001, 16'hffff};
+  logic [15:0] bad_addresses [8] = '{16'h0006, 16'h00ff, 16'h0140, 16'h01ff, 16'h0400, 16'h1000, 16'h8001, 16'hffff};
 
   // Watchdog
   initial begin
@@ -1435,10 +1561,14 @@ module stowe_scr_tb;
         pt_playing = 1'b1;
         fork
           power_window();
+          revision_in_traffic();
         join_none
         play_case("workload");
         report_rate();
         check_window();
+        if (!revision_traffic_done) begin
+          fail("workload: REVISION reads in traffic not done");
+        end
       end
       "idle": begin
         start_up();
@@ -1463,6 +1593,7 @@ module stowe_scr_tb;
         start_up();
         pt_playing = 1'b1;
         test_ring();
+        test_revision();
       end
       "reset_min": begin
         test_reset_min();
diff --git a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
index 7bb900f..b563f33 100644
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -621,9 +621,12 @@ module control_tb;
     read_reg("SATURATION after the clear", 16'h0004, 16'h0010);
     write_reg("SATURATION clear of output flag 0", 16'h0004, 16'hFFFF);
     read_reg("SATURATION after clearing all", 16'h0004, 16'h0000);
+    read_reg("REVISION read", 16'h0005, 16'h0104);
+    check_access("REVISION write", 2'b01, 16'h0005, 16'hFEFB, 2'b10, 16'hFEFB);
+    read_reg("REVISION after the write", 16'h0005, 16'h0104);
 
     $display("control: rejected addresses and reserved command");
-    check_access("unmapped read 0x0005", 2'b00, 16'h0005, 16'h1111, 2'b10, 16'h1111);
+    check_access("unmapped read 0x0006", 2'b00, 16'h0006, 16'h1111, 2'b10, 16'h1111);
     check_access("unmapped write 0x00FF", 2'b01, 16'h00FF, 16'h2222, 2'b10, 16'h2222);
     check_access("unmapped read 0x0140", 2'b00, 16'h0140, 16'h3333, 2'b10, 16'h3333);
     check_access("unmapped write 0x0400", 2'b01, 16'h0400, 16'h4444, 2'b10, 16'h4444);
