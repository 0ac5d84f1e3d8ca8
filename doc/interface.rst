Stowe-SCR interface
===================

This document gives what is seen at the ports and in the registers of
``stowe_scr``, fully enough to verify the block from outside. Internal
structure and the number formats are in the specification.

Ports
-----

All ports are driven by sg13g2_buf_4 and outputs carry 20 fF.

======================== ===== ===== ============ ====== =========================
Port                     Dir   Width Clock        Edge   Budget (func)
======================== ===== ===== ============ ====== =========================
core_clk                 in    1                  north
ring_clk                 in    1                  north
core_rst_n               in    1     async        north
ring_rst_n               in    1     async        north
rx0..3_tvalid            in    1     core_clk     north  input 3.0 ns
rx0..3_tdata             in    16    core_clk     north  input 3.0 ns
tx0..3_tvalid            out   1     core_clk     south  output 3.75 ns
tx0..3_tdata             out   24    core_clk     south  output 3.75 ns
pt_in_valid              in    1     core_clk     west   input 3.4 ns
pt_in_data               in    128   core_clk     west   input 3.4 ns
pt_out_valid             out   1     core_clk     east   output 3.4 ns
pt_out_data              out   128   core_clk     east   output 3.4 ns
ring_in_valid            in    1     ring_clk     north  input 18 ns
ring_in_data             in    8     ring_clk     north  input 18 ns
ring_out_valid           out   1     ring_clk     south  output 18 ns
ring_out_data            out   8     ring_clk     south  output 18 ns
scan_en, scan_mode       in    1     static       south
scan_in                  in    8     both         south  10 ns in shift
scan_out                 out   8     both         south  10 ns in shift
======================== ===== ===== ============ ====== =========================

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both
are 1, both clocks run at 40 ns and every timed port has a 10 ns budget.
``scan_out`` is 0 in the RTL.

Receive ports
~~~~~~~~~~~~~

``rxN_tdata`` is {Q, I}, 8 bits each, I in bits [7:0]. A sample is taken in
every cycle where ``rxN_tvalid`` is 1, the beam's live enable is 1 and the
core is out of reset. There is no TREADY. The source must leave at least 12
cycles between samples of one beam. The samples of different beams may
arrive in the same cycle.

Transmit ports
~~~~~~~~~~~~~~

``txN_tdata`` is {Q, I}, 12 bits each, I in bits [11:0]. While a beam sends,
``txN_tvalid`` is high for exactly one cycle in every 12, and ``txN_tdata``
carries the sample in that cycle. ``txN_tdata`` changes only in cycles where
``txN_tvalid`` is 1, and is 0 after a core reset. Beam t's tvalid is high
only in cycles of frame phase (3t + 3) mod 12.

After a core reset, or after a transmit beam is enabled, the first sample
sent is sample N/4 of the first inverse block computed with a valid tag.
That block is computed in the first period whose sampled enables include
the beam, from receive blocks that were complete before their forward
slot. Until then tvalid stays 0.

Pass-through
~~~~~~~~~~~~

``pt_out_valid`` and ``pt_out_data`` follow ``pt_in_valid`` and
``pt_in_data`` by two cycles. ``pt_out_data`` changes only when a valid
word arrives, and is 0 after a core reset.

Register ring
-------------

The ring port is an 8-bit daisy-chained node on ``ring_clk``. Bytes move
with ``ring_in_valid`` and ``ring_out_valid`` high, and a frame is five
bytes in consecutive cycles. A frame whose valid drops before its fifth byte
is not executed. The bytes of such a frame for another node have already
been passed on.

==== ======================================================================
Byte Content
==== ======================================================================
0    header: bits [7:6] command, bits [5:0] hop count
1    address [15:8]
2    address [7:0]
3    data [15:8]
4    data [7:0]
==== ======================================================================

========= ===========================================================
Command   Meaning
========= ===========================================================
00        read
01        write
10        response (made by a node, always passed on unchanged)
11        reserved
========= ===========================================================

Forwarding
   A frame with command 00, 01 or 11 whose hop count is not 0 is passed on
   with the hop count decremented. A response is passed on unchanged. Each byte leaves on
   ``ring_out`` one ``ring_clk`` cycle after it arrived.

Execution
   A request with hop count 0 is taken by this node and is not passed on.
   The node then sends a response frame of the same five bytes, with header
   {2'b10, 4'b0000, code}, the request's address, and in bytes 3 and 4 the
   read data (read), the written data (write), or the request's data
   (rejected or not executed).

==== ==================================================================
Code Meaning
==== ==================================================================
00   done
01   core in reset, not executed
10   rejected, not executed: reserved command, unmapped address, or a
     write to a read-only register
11   done, and at least one frame was dropped since the request (overrun)
==== ==================================================================

Acknowledgement and spacing rule
   The node is busy from the cycle after the last byte of a taken request
   to the cycle before the one in which the last byte of its response is on
   ``ring_out_data``. Every byte that arrives while the node is busy is
   dropped, whatever frame it belongs to. A drop at least two cycles before
   the response header is on ``ring_out_data`` gives the response code 11
   instead of 00, and a later drop is not reported. The overrun mark is
   cleared when the next request is taken. The host must therefore keep one
   frame on the ring at a time: it sends the next frame only after the
   response to the previous one (or the forwarded frame itself) has come
   back. At the rated clocks the last byte of a response leaves at most 13
   ``ring_clk`` cycles after the last byte of its request. A gain access
   adds its wait for the window, up to 4N ``core_clk`` cycles, and so does
   an access that follows a ring reset which cut a gain access.

Access during a core reset
   A reserved command is answered with code 10 at once, also while the core
   is in reset. Every other request that arrives while the ring side sees
   the core in reset is answered at once with code 01, whatever its
   address. A request that is already with the core when a core reset
   starts is answered with code 00 (or 11). If the node takes the core's
   acknowledge, before or during the reset, the response carries the
   result from before the reset, and the request is not executed again.
   Otherwise the request is executed after the reset ends, and a request
   that had already been executed before the reset is executed again,
   which leaves the same register state. A core reset clears the registers
   it reaches, so a write answered before the reset, or a value read before
   it, may no longer show.

Access during a ring reset
   A ring reset drops a frame in progress and any response not yet sent.
   An access already with the core is completed there. After the reset the
   node accepts a frame that starts in the first cycle after the reset ends.

Registers
---------

Addresses are 16-bit word addresses, data 16-bit. Unused bits read 0 and are
ignored on write.

============== ========== ====== =====================================================
Address        Name       Access Content
============== ========== ====== =====================================================
0x0000         POINTS     RO     transform length N
0x0001         ENABLE     RW     [3:0] receive beams rx0 to rx3, [7:4] transmit beams
                                 tx0 to tx3; 0 after a core reset
0x0002         COMMIT     RW     write 1 to bit 0 to request a map commit, writing 0
                                 has no effect; bit 0 reads 1 while a commit is
                                 pending
0x0003         STATUS     RO     [3:0] has-block flags of rx0 to rx3, [7:4] transmit
                                 beam t sends a block in this period: set from its
                                 block start B_t to its next block start, [8] commit
                                 pending
0x0004         SATURATION RW1C   from release 1.2: [3:0] gain clamp of tx0 to tx3,
                                 [7:4] output clamp of tx0 to tx3; 0 after a core
                                 reset
0x0100 + 16t+j MAP        RW     shadow entry of tx t, slot j (j < N/8): [6] route,
                                 [5:4] receive beam, [3:0] receive slot (bits
                                 above log2(N/8) - 1 are ignored and read 0)
0x0200 +128t+k GAIN       RW     gain of tx t, bin k (k < N): [11:0], 1.0 = 256
============== ========== ====== =====================================================

Every other address is rejected with code 10. In release 1.1 (and 1.0)
0x0004 is one of them: a read or write of it is rejected with code 10.
Accepting it is the interface change of release 1.2.

Saturation status
~~~~~~~~~~~~~~~~~

SATURATION holds eight sticky flags. Bits [15:8] read 0 and are ignored on
write.

Gain flag of tx t (bit t)
   Set when a routed bin of inverse tx t enters the engine with I or Q at a
   full-scale code of the 16-bit gained bin, 0x7FFF or 0x8000. Every clamp
   of ``sat(rhe(X * g, 8), 16)`` gives such a code, and so does a product
   that rounds exactly to full scale. A bin that is not routed enters as
   zero and never sets the flag, whatever its bank and gain hold.

Output flag of tx t (bit 4 + t)
   Set when a sample of tx t is written to the output buffer with I or Q of
   either lane at a full-scale code of 12 bits, 0x7FF or 0x800. Every clamp
   to 12 bits gives such a code. The overlap samples that are dropped
   (indices below N/4) are never written and never set the flag.

Timing, in ``core_clk`` cycles
   A gain event is counted in cycle e, in which the bin is at the engine
   input (cycle e of the crossbar table in the specification). Its flag is
   set at the end of cycle e. An output event is counted in cycle w, in
   which the sample pair is at the output buffer's write port (write enable,
   address and data at the macro pins). Its flag is set at the end of cycle
   w + 1. A read that the core executes in cycle x returns the flags as they
   stand in cycle x, so it shows a gain event of cycle e if x >= e + 1, and
   an output event of cycle w if x >= w + 2.

Clear
   A write clears each flag whose data bit is 1 at the end of the cycle in
   which the core executes it; a data bit of 0 leaves its flag. A write is
   answered with code 00 and its own data, as every write. Where an event
   sets a flag at the same edge at which a write clears it, the flag ends
   set.

Resets
   A core reset clears every flag. A ring reset leaves them: a flag that is
   set stays readable after a ring reset. The flags are in the core domain
   and keep counting events while the ring node is in reset.

Disabled beams
   A clear is executed whatever the beam enables are, with every beam
   disabled included. A disabled transmit beam computes no inverse
   transform and writes no samples, so it sets no flag.

Reading and clearing (host rule)
   To clear, the host reads SATURATION and writes back only the bits that
   the read showed. A clear must not be sent twice: if the response to a
   SATURATION write is lost (a ring reset, or a dropped frame), the core
   may already have executed it, and a second write of the same bits can
   erase an event that came after the first. After a lost write response
   the host reads SATURATION again and clears only the bits that this read
   shows. A request that is already with the core when a core reset starts
   may be executed again after the reset, which clears flags that the reset
   has already cleared; no event can come in between, since the datapath
   is empty for at least 5N cycles after a core reset.

Where requests meet
-------------------

Gain access against an inverse read
   The crossbar owns the gain table from cycle 5N - 5 to cycle 9N - 6 of
   each period. A gain read or write from the ring waits for the first cycle
   outside that window, so it can take up to 4N core cycles. A written gain
   is used by every inverse read after it.

Gain write and map commit in one period
   The gain applies at the next inverse read of its bin, possibly in the
   same period, while the map applies only from the next period boundary.
   A new gain therefore meets the old route for up to one block. To change
   a route and its gains without that block, unroute the slot and commit,
   write the gains, then route it and commit again.

Map write while a commit is pending
   The commit copies the shadow bank as it stands at the end of cycle
   P - 1. A map write executed before that edge is included. A map write at
   that edge, or later, is not, and stays in the shadow for the next commit.

Commit request at the copy edge
   A commit request executed at the copy edge is not seen by it. It stays
   pending and is copied at the next period boundary.

Enable changes
   The live enable of a receive beam takes effect at once: clearing it
   stops acceptance, discards a sample or pair not yet written and clears
   the has-block flag, and setting it restarts the N-sample count. Writing a
   bit with the value that it already holds changes nothing. The sampled
   enables are copied at the end of cycle
   P - 8 and decide the transforms of the next period. A write at that edge
   or later is seen one period later. A transmit beam's output starts and
   stops only at its block start (cycle B_t), and a block started under an
   enable is always sent in full.

Ring access during a core reset
   See the ring section: code 01 if the ring side sees the reset first,
   otherwise the result from before the reset or the access executed after
   it.

Transmit reads
   Each transmit beam reads its output buffer at its own frame phase (3t),
   so the order of transmit reads is fixed and they never meet.

Receive writes
   rx0 and rx2 write at phase 0 and rx1 and rx3 at phase 6, so samples that
   arrive in the same cycle never meet on a write port.
