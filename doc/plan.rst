Stowe-SCR specification
=======================

Stowe-SCR routes frequency sub-channels between four receive beams and four
transmit beams of a transparent satellite payload processor. Each receive
beam is cut into overlapping blocks and transformed to a spectrum. Each
transmit spectrum is assembled from 8-bin slots taken from any receive
spectrum, scaled bin by bin and transformed back. The inverse blocks are
trimmed by overlap-save and paced out at the input rate. One transform
engine serves all eight transforms, and seven 256x32 SRAMs hold samples and
spectra. The block is one flat level, ``stowe_scr``, in IHP SG13G2 at
133 MHz (7.5 ns).

The ports, registers and ring protocol are specified in the interface
document. This document fixes the data formats, the schedule and the
behaviour of each unit, and derives the sizes and margins.

Sizes
-----

The transform length N is the package parameter ``POINTS``, a power of two
from 64 to 128, because the lanes are radix-2^2 pipelines with bit-reversed
output. Every other size follows from it. N is set to 64, the setting with
the smaller placed cell count (the counts at both settings are in the run
records).

The early plan estimated about 32,000 placed cells. That estimate was too
low, and the size of the block is the one measured at N = 64. The first
synthesis at N = 64 gave 37,033 cells with buffers and ties aside, and the
routed block of run second-pass-64 holds 49,298 placed cells (885,618 um2),
fill aside. The five complex multipliers of the engine, radix-4 Booth trees
with carry-save outputs, are about 20,000 of the logic cells (3,997 cells
and 44,171 um2 each, an estimate from a synthesis of ``scr_engine_cmul``
alone with the flow's settings). The rest of the count is made up as
follows.

============================= ========= =============================================
Cells, run second-pass-64     Count     Source
============================= ========= =============================================
Logic                         30,457    synthesis, including the multipliers
Flip-flops                    6,645     the registers of the RTL, all scan flip-flops
Clock gates                   153       one for each enable of the RTL
Tie cells                     844       constant pins, shared among up to eight pins
Clock tree cells              2,431     tree buffers and balancing delay cells
Other buffers                 8,657     port, slew, setup and hold repair
Antenna diodes                111       antenna repair
============================= ========= =============================================

Scan adds no cells, since every flip-flop is replaced by a scan flip-flop in
place, but it grows each flip-flop from 49 to 64 um2 and adds hold buffers on
short shift paths.

========================= ================ ======== =========
Quantity                  Rule             N = 64   N = 128
========================= ================ ======== =========
Block length              N samples        64       128
Block advance A           3N/4 samples     48       96
Overlap dropped           N/4 samples      16       32
Slots per transmit beam   N/8 of 8 bins    8        16
Block period P            9N cycles        576      1152
Sample interval           12 cycles        12       12
========================= ================ ======== =========

P is 12 times A, so every beam delivers exactly one block advance per
period, and P is a multiple of the 12-cycle frame.

Clocks and resets
-----------------

``core_clk`` runs everything but the ring node, at 7.5 ns in functional mode
and 40 ns in scan shift. ``ring_clk`` runs the ring node at 40 ns and is
asynchronous to ``core_clk``.

Both resets are active low, and both are synchronized on assertion and on
release. Each reset pin feeds a two-flop synchronizer that has no reset of
its own. Its output drives the asynchronous reset pins of the domain, so
that every register of the domain enters and leaves reset just after the
same clock edge, and the paths are timed as recovery and removal. Because
the SRAM enables, addresses, data and masks are all driven by registers of
the core domain, a core reset cannot change an address or an enable inside
an SRAM's setup window. In scan mode (``scan_mode`` = 1) each reset wrapper
passes its raw pin instead, so that a pattern shifted through a synchronizer
cannot reset its domain.

Timing of the core reset
   Let E1 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
   sampled high. The internal reset is released just after the next edge,
   E2. The cycle that starts at E2 is cycle 0 of the first period, and the
   period counter advances at every edge from E3 on. An input sampled at E3,
   that is, presented in the first cycle after the reset ends, is accepted.
   The internal reset is asserted just after the second edge at which the pin
   is sampled low.

Minimum lengths
   Each reset pin must be low for at least 5 rising edges of ``core_clk``
   and 5 rising edges of ``ring_clk``, with both clocks running. At power-up
   both pins must be low from the start. Because the lengths are counted in
   both clocks, the two clocks need no frequency relation. The bounds that
   set them are these:

   * Within its own domain a reset needs 3 edges. The two-flop synchronizer
     needs two, and the third covers a pin that changes close to an edge.
   * The ring node loads ``ack_code`` and ``ack_rdata`` at most 3
     ``ring_clk`` periods after ``ack`` rises. A core reset that spans 4
     ``ring_clk`` edges lasts longer than that, so the core cannot execute
     a request again, and reload those fields, before the node has taken
     them.
   * The core can still execute a request up to 3 ``core_clk`` cycles after
     ``req`` falls, while after a ring reset the node rewrites the request
     fields from the first cycle after the reset ends. A ring reset that
     spans 5 ``core_clk`` edges keeps the fields until the core has used
     them. It also holds ``req`` low for more than a core period, so the core
     sees the request fall and drops the result of a gain access that the
     reset cut.
   * The ring domain enters reset 2 ``ring_clk`` edges after its pin falls.
     At power-up the core pin is still low then, so ``req`` is low before the
     core leaves reset, and the core never takes a request that the ring
     node's power-up state holds.

   The interface document gives the outcome of an access that meets a reset.

What a core reset alone does
   It clears the schedule, the engine, the input and output buffer pointers,
   the pacers, the beam enables, both map banks (every slot unrouted), the
   commit request and the core side of the ring handshake. The contents of
   the SRAMs are kept, the gain table included. After the reset no transmit
   beam sends until a new block is complete and transformed, so old buffer
   contents are never sent.

What a ring reset alone does
   It clears the ring node: frame parser, pending request, response
   transmitter and its side of the handshake. Nothing in the core domain is
   changed, and an access that the core has already accepted is completed.

Block schedule
--------------

A free-running period counter c (0 to P - 1) starts at 0 after a core reset.
The frame phase is c mod 12. The period is divided into nine slots of N
cycles. Slot s holds the engine input cycles sN to sN + N - 1, so point j of
the transform in slot s is at the engine input in cycle sN + j.

====== ====================== =========================== ==============================
Slot   Engine input           Memory read                 Engine output (two lanes)
====== ====================== =========================== ==============================
0      forward rx0            input buffer 0              inverse tx3 of the last period
1      forward rx1            input buffer 0              forward rx0
2      forward rx2            input buffer 1              forward rx1
3      forward rx3            input buffer 1              forward rx2
4      none                   none                        forward rx3
5      inverse tx0            spectrum banks, gain table  none
6 to 8 inverse tx1 to tx3     spectrum banks, gain table  inverse tx0 to tx2
====== ====================== =========================== ==============================

Beam enables
   The beam enables of the ENABLE register are copied into the sampled
   enables at the end of cycle P - 8 of each period. The sampled enables
   decide the transforms of the next period. Each transform latches its
   valid tag once, when its first memory read is issued: a forward transform
   of rx r at cycle rN - 3, an inverse transform of tx t at cycle
   (5 + t)N - 6. The tag then travels with every point, and every later
   stage, bank write and output write follows the tag, never the current
   enables. Inverse tx3 therefore leaves the engine in the next period's
   slot 0 under the enable that it started with.

Forward tag
   The tag of forward rx r is its sampled enable AND its has-block flag at
   cycle rN - 3. It also marks rx r's spectrum valid for the inverse slots of
   the same period.

Inverse tag
   The tag of inverse tx t is its sampled enable.

Schedule margin
   The engine depth d is defined by the cycle of the last bank write of a
   transform whose first point is at the engine input in cycle T0: that
   write (address, data and write enable at the macro pins) is in cycle
   T0 + 3N/2 - 1 + d. The crossbar latency L is the number of cycles from a
   spectrum bank address at the macro pins to the bin at the engine input,
   gain multiply included. The last forward write is that of rx3, in cycle
   3N + 3N/2 - 1 + d. The first inverse read is that of tx0, in cycle
   5N - L. Because a bank is single-port, the read must come at least one
   cycle after the write::

      5N - L >= 3N + 3N/2 - 1 + d + 1,   that is   d + L <= N/2

   which is 64 at N = 128 and 32 at N = 64. This design has L = 5 and d as
   given in the engine section, so the margin is N/2 - d - L cycles.

Memory access frame
   A free-running 12-cycle frame gives every beam its own access phase on
   the two-port buffers. A completed sample pair of rx0 or rx2 is written at
   phase 0, and one of rx1 or rx3 at phase 6. Transmit beam t reads its
   next sample at phase 3t. No two beams meet on one port.

Number formats
--------------

All data are two's complement, I and Q separately. A complex word is
written {Q, I}, with I in the low half.

============================= ==================================================
Signal                        Format
============================= ==================================================
Receive sample                8-bit I and Q (``tdata[7:0]`` is I)
Engine input                  16-bit I and Q
Lane data                     17-bit I and Q in every stage
Forward spectrum (banks)      16-bit I and Q, bits [15:0] of the lane output
Twiddle                       12-bit signed cosine and sine, 1.0 = 1024
Gain                          12-bit unsigned, 1.0 = 256 (0 to 15.996)
Gained bin (inverse input)    16-bit I and Q, saturated
Transmit sample               12-bit I and Q, saturated (``tdata[11:0]`` is I)
============================= ==================================================

Round half to even
   ``rhe(v, s)`` is the integer v divided by 2^s and rounded to the nearest
   integer, ties to the even one. With q = floor(v / 2^s) and
   r = v - q * 2^s, the result is q + 1 if r > 2^(s-1), or if r = 2^(s-1)
   and q is odd, and q otherwise.

Saturation
   ``sat(v, b)`` clamps v to the range -2^(b-1) to 2^(b-1) - 1.

Twiddles
   The twiddle table holds ``C[n] = rhe-round(1024 cos(2 pi n / 128))`` and
   ``S[n] = rhe-round(1024 sin(2 pi n / 128))`` for n = 0 to 127 (no value
   lies within 10^-9 of a tie). The twiddle W_N^e is
   ``C[m] - j S[m]`` with m = (e * 128 / N) mod 128. The table is generated
   into the RTL package ``scr_twiddle_pkg`` by ``model/gen_twiddle.py``.

Complex multiply
   For a point a + jb and twiddle c + jd (d = -S[m]), the result is
   ``rhe(a c - b d, 10) + j rhe(a d + b c, 10)``. Each component is
   computed exactly and rounded once. Any exact factorization (for example
   three real products) gives the same result.

Transform engine
----------------

The engine computes a decimation-in-frequency N-point transform: a radix-2
first stage followed by two N/2-point lanes. Each lane is a radix-2^2
single-path delay-feedback pipeline.

Arithmetic
   The engine is specified on whole blocks. Given a block x[0..N-1]:

   1. For an inverse transform, swap I and Q of every input point.
   2. Stage 1: for n = 0 to N/2 - 1, ``u[n] = x[n] + x[n + N/2]`` and
      ``v[n] = (x[n] - x[n + N/2]) W_N^n``.
   3. Lane E transforms u and lane O transforms v, each an M-point
      transform with M = N/2, by the radix-2^2 procedure below.
   4. Lane E's output at stream position m (0 to M - 1) is X[2 br(m)], lane
      O's is X[2 br(m) + 1], where br reverses the log2(M) bits of m.
   5. For an inverse transform, swap I and Q of every output.

   The radix-2^2 procedure on a sequence y of length M (M >= 4) is one
   pair of butterflies followed by a twiddle:

   * BF I: for n < M/2, ``p[n] = y[n] + y[n + M/2]`` and
     ``p[n + M/2] = y[n] - y[n + M/2]``.
   * BF II, on each half h (0 or 1) of p, for n < M/4: with
     ``a = p[hM/2 + n]`` and ``b = p[hM/2 + n + M/4]``, where b is first
     multiplied by -j if h = 1, ``q[hM/2 + n] = a + b`` and
     ``q[hM/2 + n + M/4] = a - b``.
   * Twiddle, if M > 4: the quarter Q = 0 to 3 of q (positions QM/4 to
     QM/4 + M/4 - 1) is multiplied by W_M^(n * R(Q)) with R = (0, 2, 1, 3)
     for Q = (0, 1, 2, 3) and n the position within the quarter. Each
     quarter is then transformed by the same procedure, with M/4 points.
   * For M = 2 (the last stage when log2(M) is odd), one butterfly:
     ``q[0] = y[0] + y[1]`` and ``q[1] = y[0] - y[1]``.

   The output stream is the concatenation of the quarters' outputs in
   order, which is the bit-reversed order of step 4. At N = 128 the lanes
   have three pairs, with W64 after the first and W16 after the second. At
   N = 64 they have two pairs, with W32 and W8, and a final radix-2 stage.
   Either way the engine has five general complex multipliers (one in
   stage 1 and two in each lane).

Scaling
   A forward transform is not scaled. An input of 8 bits grows by at most
   7 bits and the twiddle gain, so every value is bounded by
   128 x 128 x sqrt(2) = 23,170 plus rounding, and a forward spectrum fits
   16 bits. The bank keeps bits [15:0] of the 17-bit lane output.

   An inverse transform halves the result of every butterfly (stage 1 sum
   and difference, BF I, BF II and the final radix-2 butterfly) with
   ``rhe(v, 1)``, before any twiddle multiply that follows. The inverse is
   therefore scaled by 1/N. Its input is 16-bit, so the complex magnitude of
   any value stays below 46,341 plus rounding, which fits 17 bits with a
   factor of 1.4 to spare. The transmit sample is ``sat(y, 12)`` of the
   lane output y, after the I/Q swap. With a gain of 1.0 and a map that
   routes a receive beam to itself, the transmit samples equal the receive
   samples of the kept part of the block (to within rounding). The gained
   bin saturates at 16 bits in each of I and Q, so one bin adds at most
   about 46,341/N to each transmit component (724 at N = 64, 362 at
   N = 128). A gain above 1.0 therefore reaches the full 12-bit range
   only for a signal spread over many bins.

Streaming
   Stage 1 holds the first N/2 points of a block in a delay line and during
   the second half sends u and v to the lanes. Each lane therefore takes new
   points during N/2 cycles of every N and spends the other N/2 pushing out
   the stored half of its results. Both lanes run in lockstep, share their
   twiddle ROMs and present their outputs in the same cycle, with the
   stream position m, the beam and the direction of the block.

Valid tags and clock gates
   Every point carries its valid tag from the engine input onwards. A
   stage's delay line advances while a valid point enters it or while it
   still holds a valid point, behind its own clock gate. Each multiplier
   has registered operands that load only valid points, so idle and gap
   cycles and unrouted bins do not toggle it. Every multiplier, the gain
   multiply included, has one full clock cycle between registers. The
   engine-wide clock gate stops the whole engine only when no beam is
   enabled and no valid point remains anywhere in the engine, its output
   registers included. A block that was started therefore always leaves
   the engine within its schedule, even when every enable is cleared.

Depth
   The engine depth d is the package parameter ``ENGINE_DEPTH``, 15 cycles
   (see the schedule margin). Stream position m of a block is presented
   at the engine's output ports in cycle T0 + N - 1 + d + m, so the first
   in cycle T0 + N - 1 + d and the last in cycle T0 + 3N/2 - 2 + d, and
   each consumer writes it at the macro pins one cycle later. With L = 5
   the schedule margin is 44 cycles at N = 128 and 12 at N = 64.

Input buffers
-------------

Each input buffer (two-port) serves two receive beams. Beam b of the pair
uses words 128b to 128b + N - 1, with sample 2i of the beam's ring in bits
[15:0] and sample 2i + 1 in bits [31:16] of word i, so the ring holds 2N
samples.

* A receive beam accepts a sample in every cycle where its tvalid is high,
  its live enable (ENABLE register) is 1 and the core is out of reset. The
  source must leave at least 12 cycles between samples.
* Even samples wait in the beam's sample register. An odd sample completes
  a pair, which is written at the macro pins in the first cycle of the
  beam's write phase (0 for rx0 and rx2, 6 for rx1 and rx3) that comes at
  least two cycles after the cycle in which the odd sample is presented, 2
  to 13 cycles later.
* The first block after a reset or an enable is complete when N samples
  (N/2 pairs) are written, and then one more after each 3N/4 new samples
  (3N/8 pairs). The
  has-block flag is set by the first complete block. Clearing the live
  enable stops acceptance, clears the flag and restarts the count.
* The forward slot of rx r issues its first read at cycle rN - 3. At that
  cycle it latches the tag and the end of the latest complete block, and
  then reads the block's N/2 words, oldest first, one every two cycles. Word
  i is read in cycle rN - 3 + 2i, its even sample is at the engine input in
  cycle rN + 2i and its odd sample one cycle later.

Spectrum banks
--------------

The even bins of rx r are at words 64r + k/2 of bank E, and the odd bins at
the same words of bank O (for N = 128; in general N/2 words per beam). A
forward output at stream position m writes X[2 br(m)] to word
r N/2 + br(m) of bank E and X[2 br(m) + 1] to the same word of bank O, in
the same cycle. Writes follow the tag. A bank is written only during forward
outputs and read only during inverse slots, which the schedule margin keeps
apart.

Crossbar and gain
-----------------

For inverse tx t and bin k, the slot is k/8. Its entry of the active map
gives a route bit, a receive beam r and a receive slot s'. The source is bin
b = 8s' + (k mod 8) of rx r, in bank E or O by the parity of k. The bin is
routed when the transform's tag, the route bit and rx r's forward tag of the
same period are all 1.

============ ========================================================== =========
Cycle        Step                                                       Relative
============ ========================================================== =========
e - 6        map look-up, bank and gain addresses                       -6
e - 5        addresses and enables at the macro pins                    -L
e - 4        SRAM read, data captured in registers beside the macros    -4
e - 3        bank and gain field selected into the multiplier operands  -3
e - 2        gain multiply into two partial product registers           -2
e - 1        add the partial products, round, saturate, zero unrouted   -1
e            bin at the engine input                                    0
============ ========================================================== =========

Here e = (5 + t)N + k, so L = 5. The gained bin is
``sat(rhe(X * g, 8), 16)`` for I and Q separately, where g is the 12-bit
gain of tx t, bin k. A bin that is not routed reads no memory, loads no
operand register and enters the engine as zero, with the transform's tag.

The gain table holds the gains of tx0 and tx1 in words 0 to N - 1 (tx0 in
bits [11:0], tx1 in bits [27:16]) and those of tx2 and tx3 in words 128 to
128 + N - 1. The crossbar reads it in the cycles 5N - L to 9N - L - 1 (the
inverse read window). A gain access from the ring waits for the first cycle
outside that window, and a write uses the bit mask, so writing one beam's
gain needs no read.

Routing map
   The map has a shadow bank and an active bank of 4 x N/8 entries. The ring
   writes and reads the shadow bank. A commit request copies the whole
   shadow bank into the active bank at the end of cycle P - 1, which lies
   outside every inverse read window, so each inverse transform sees one
   map. The shadow keeps the last committed map plus later edits, so a
   small change needs only the changed entries.

Output reorder and pacing
-------------------------

Output buffer E holds the even ring positions of tx0 to tx3, and buffer O
the odd ones, at words t N/2 + p/2 for ring position p (one 24-bit sample
{Q, I} per word, bits [31:24] zero).

* An inverse output at stream position m carries the time indices
  n = 2 br(m) (lane E) and n + 1 (lane O). Indices below N/4 are dropped.
  The others go to ring position ``(base_t + n - N/4) mod N``, so both
  lanes write the same word, one in each buffer, in the same cycle.
* Each write of a valid block sets the beam's block-ready flag.
* Beam t's pacer has a block start at cycle B_t of every period, the first
  cycle at or after ((6 + t)N + N/2 + 64) mod P whose frame phase is 3t
  (480, 555, 42 and 105 at N = 64, and 900, 1035, 6 and 129 at N = 128). At the block start it latches and
  clears the block-ready flag. If the flag was set, it reads the block's
  3N/4 samples, ring positions base_t to base_t + 3N/4 - 1, one at each
  phase 3t, the first in the block start cycle itself, and then advances
  base_t by 3N/4.
* A read at cycle r is captured beside the macro at the end of cycle r + 1
  and reaches the port register, so ``tx_t_tvalid`` is high for one cycle,
  cycle r + 3, with the sample on ``tx_t_tdata``. The data output changes
  only with tvalid.

The pacer thus follows the tag of the block that it sends, not the current
enable: a block started under an enable is sent in full after the enable
is cleared, and no block is sent for a period in which the beam was
disabled. A valid block follows the last one with exactly 12 cycles between
samples.

The next block of a beam is written one period after its predecessor,
while the pacer still reads the predecessor. Its writes cover ring positions
base_t - N/4 to base_t + N/2 - 1, of which base_t to base_t + N/2 - 1 hold
the predecessor's first N/2 samples. Counted from the start of the period
in which inverse tx t enters the engine (cycle (5 + t)N), the predecessor's
first write at the macro pins is in cycle (6 + t)N + d or later and its
block start at most 11 cycles after (6 + t)N + N/2 + 64. The next block's
first write comes P cycles after the predecessor's, so at least
P - N/2 - 75 + d cycles after that block start. With one read every 12
cycles, at least 41 of the predecessor's samples have been read by then at
N = 64, and 86 at N = 128, against the 32 and 64 that the writes reach. No
unread sample is overwritten.

Register ring
-------------

The ring node runs on ``ring_clk``. Its frames, its acknowledgement and the
host's spacing rule are in the interface document. Accesses reach the
configuration registers in the core domain over a four-phase request and
acknowledge handshake. Request and acknowledge each cross through a
two-flop synchronizer. The request fields are held while the request is
high and, when a ring reset drops the request, until the core has used
them. The acknowledge fields are held while the acknowledge is high and,
when a core reset drops it, until the ring node has loaded them. The
minimum reset lengths give both. A ready flag of the core domain, cleared
by the core reset, crosses to the ring domain through a third synchronizer.

Pass-through
------------

Two register stages carry the 128-bit demodulator bus and its valid from
the west edge to the east edge. The data registers of each stage load only
when the valid at their input is 1, behind their own clock gates. The valid
registers load every cycle. Stage 1 sits at the west edge and stage 2 at the
east edge, so the latency is two cycles.

Clock gating and power
----------------------

Every register group has its own enable through a clock gate wrapper whose
test enable is ``scan_en``: each delay line and pipeline stage of the
engine (point valid), the memory capture and operand registers (SRAM read),
the crossbar (inverse window), the pacers and transmit port registers
(tvalid), the input buffers (beam enable and sample valid), the map banks,
the configuration registers and the pass-through stages. At least 85% of the
flip-flops are behind clock gates and fewer than 200 are ungated.

Scan
----

Every flip-flop is a scan flip-flop and every clock gate has a test enable.
There are eight chains, seven on ``core_clk`` and one on ``ring_clk``. No
chain crosses domains or ends on a synchronizer's first stage. The scan
ports stand in the RTL, with ``scan_out`` tied low until the flow stitches
the chains.

=============== ==== ==== ==== ==== ==== ==== ==== ================
Chain           0    1    2    3    4    5    6    7 (``ring_clk``)
=============== ==== ==== ==== ==== ==== ==== ==== ================
Release 1.1     941  941  941  940  940  940  940  62
Release 1.2     941  941  953  940  940  940  940  62
Release 1.3     966  966  966  966  965  965  965  64
=============== ==== ==== ==== ==== ==== ==== ==== ================

Release 1.2 appends its twelve new flip-flops to chain 2 (see the next
section); every other chain is unchanged. Release 1.3 stitches every chain
again by place, with the 166 spare flip-flops among the others (see Spare
cells).

Saturation status
-----------------

The SATURATION register (address 0x0004) of the interface document gives
the flags, the clear and the cycle counts. It came with release 1.2, which
made it as a functional ECO on the routed release 1.1 database, and from
release 1.3 it is part of the RTL. Release 1.1 has no such register and
rejects 0x0004 with code 10. Nothing in front of the registers that hold the
saturated values changes: the new compares only load their outputs.

Gain events
   Taken from the engine source register of the crossbar (``src_re``,
   ``src_im`` and the beam ``src_beam``), which holds the gained bin in
   cycle e. The event of tx t is ``src_valid``, beam t, and I or Q equal to
   0x7FFF or 0x8000. ``src_valid`` is the source register's load enable
   delayed by one cycle on the crossbar's pipeline clock, which runs while
   any point is in flight, so it is high exactly in the cycle after the
   register loaded: one bin gives one event pulse, and a value held while
   the register's gate is closed gives none. An unrouted bin is loaded as
   zero. The event drives the flag's input directly, in the north band.

Output events
   Taken from the output buffer's write registers (``wr_data_even``,
   ``wr_data_odd``, and the beam in bits [log2(N/2) + 1 : log2(N/2)] of
   ``wr_addr``), which hold the sample pair in cycle w. The event of tx t
   is ``wr_en``, beam t, and any of the four 12-bit fields equal to 0x7FF
   or 0x800. ``wr_en`` is the write registers' load enable delayed by one
   cycle on the free-running clock, so each written pair gives one pulse,
   and the dropped overlap samples, which are never loaded, give none. The
   events are registered at their source (``u_output.output_event``, in
   the south band) and cross the middle row to the flags in the gap
   between ``u_spec_even`` and ``u_gain``, with a repeater on each net in
   the gap.

Flags
   ``u_config.saturation[7:0]`` loads ``event | (flag & ~clear)`` in every
   cycle, where clear is the write data [7:0] in the execute cycle of a
   write to 0x0004 and 0 otherwise, so an event wins over a clear of the
   same edge. A read of 0x0004 returns the flags in bits [7:0]; 0x0004 is no
   longer rejected. Both the flags and the output event registers are on
   the free-running ``core_clk`` and are cleared by the core reset alone.

Registers and clocks
   Twelve flip-flops are added (6,645 to 6,657), all without a gate of
   their own, so 79 flip-flops are ungated and 98.8% are gated, against the
   85% and 200 above. Each hangs 8 stages from the pin, like every other
   register: on a leaf with room below a buffer head of the rest trunk, or
   on a new head with its driver and leaf on a tap that drives fewer than 8
   heads. None hangs below a group's gate or below ``u_gate_engine``, whose
   enables would stop its clock: a flag behind the acknowledge gate would
   miss an event between ring accesses, and one behind the engine gate
   would miss a clear sent while every beam is disabled.

Scan
   In release 1.2 the twelve flip-flops are scan flip-flops and form one
   segment at the end of chain 2, the ``core_clk`` chain whose last flip-flop
   (``u_output.g_pacer[1].read_position[1]_reg``) lies nearest the output
   event registers and just below the gap. The segment runs through the
   eight flags first and ends on the four output event registers, so that
   ``scan_out[2]`` is still driven from the south band; only the two shift
   connections and the four event nets cross the middle row. Chain 7 is
   on ``ring_clk`` and takes no ``core_clk`` flip-flop. From release 1.3
   they are stitched by place with every other flip-flop.

ECO size (release 1.2)
   The change was made on the routed release 1.1 database, and only the
   cones whose function differs are replaced (``flow/eco_diff.py`` finds
   them, ``flow/eco_saturation.tcl`` applies them). The estimate below
   comes from the difference of the release 1.1 and 1.2 netlists, before
   any placement or routing, and the sign-off goals of the ECO are twice
   these figures.

   ============================ ========= =====================================================
   Figure                       Estimate  Made up of
   ============================ ========= =====================================================
   Cells added                  180       12 registers and 146 logic cells of the new cones,
                                          about 10 repeaters in the middle-row gap and about
                                          10 antenna diodes on the rerouted nets
   Cells removed                20        cells of the old read and decode cones of
                                          ``ack_rdata[7:0]`` and ``ack_code[1]`` that nothing
                                          else uses
   Start cells moved            0         every start cell stays where it is
   Nets rerouted                400       158 new nets, 144 existing nets that gain a load,
                                          about 50 that lose one, about 40 wide clock nets
                                          that are routed afresh in every reroute, and the
                                          clock leaf, scan and repeater nets
   ============================ ========= =====================================================

   Of the 393 nets in the new cones, 210 are proven equal to nets of the
   routed netlist, so the patch loads those instead of copying their logic.
   The detailed router can also move wires of neighbouring nets, which the
   estimate does not count.


Spare cells
-----------

From release 1.3 the block holds groups of spare cells, so that a later
change can be made in Metal1 to Metal5 and their vias alone. Such a change
keeps every cell's master and place and adds no cell, not even an antenna
diode or a hold buffer, so every cell that it may need is in the layout
already. Each group holds the cells below, all named
``spare_KIND_INDEX_ROLE``.

======================== ===== ===============================================
Cell                     Count Connection
======================== ===== ===============================================
``sg13g2_sdfrbpq_1``     2     ``flop_free`` and ``flop_gated``: D tied low,
                               RESET_B on the reset tree, Q open but for the
                               scan chain
``sg13g2_inv_2``         2     inputs tied low, output open
``sg13g2_nand2_2``       2     inputs tied low, output open
``sg13g2_nor2_2``        2     inputs tied low, output open
``sg13g2_and2_2``        1     inputs tied low, output open
``sg13g2_or2_2``         1     inputs tied low, output open
``sg13g2_xor2_1``        1     inputs tied low, output open
``sg13g2_xnor2_1``       1     inputs tied low, output open
``sg13g2_mux2_2``        1     inputs tied low, output open
``sg13g2_a21oi_2``       1     inputs tied low, output open
``sg13g2_o21ai_1``       1     inputs tied low, output open
``sg13g2_buf_4``         1     input tied low, output open; 5 in a middle-row
                               gap group
``sg13g2_dlygate4sd3_1`` 1     input tied low, output open
``sg13g2_antennanp``     4     open
``sg13g2_tielo``         4     at most 8 loads each; 5 in a gap group
``sg13g2_tiehi``         1     open
======================== ===== ===============================================

A group is 26 cells (31 in a gap group). The tie-high cell lets a change
build an active-high constant or a register without reset. Logic, delay,
diode and tie cells are marked dont_touch. The flip-flops are not, because
the clock network and the scan stitching connect them.

Spare flip-flops
   Both flip-flops of a group are scan flip-flops on the group's clock
   domain, ``core_clk``, or ``ring_clk`` for the one group beside the ring
   node. ``flop_free`` hangs on a leaf below a buffer in a gate's place and
   runs whenever the clock runs. ``flop_gated`` hangs on the gated clock of
   the nearest register in its band that is behind a clock gate, and stops
   with that gate's enable. Every ``core_clk`` spare is reached over the
   network's 8 stages. The network plans each gate's branches from its
   registers alone and then joins each gated spare to a leaf with fewer
   than 8 registers (the kit's fanout limit): the nearest of its own gate
   within 80 um, else the nearest of any gate within 80 um, else the
   nearest of any gate. A spare thus adds no gate clone, drive or leaf, and
   the gate that it ends on, which the spare list names, may differ from
   the one that placement gave it. The free
   spares form a group of their own under buffers in a gate's place, whose
   branches have ``sg13g2_buf_1`` leaves and ``sg13g2_buf_4`` drives: each
   free spare stands alone on its leaf, and in run spares-64d, where the
   spares shared branches with the registers and had the network's own
   cells, the branches that they reached took 1.4 mW at full load and put
   idle power over its limit. RESET_B comes from the reset tree net of the nearest
   register on the domain's reset tree (``core_rst_int_n`` or
   ``ring_rst_int_n``), so a spare is reset with its band. A spare
   flip-flop captures 0 in functional mode and drives only the scan input
   of the next flip-flop in its chain. The ``core_clk`` spares are stitched
   by place with the other registers into chains 0 to 6, and the ring group's
   two into chain 7.

Placement
   Groups are placed after global placement and fixed before the clock
   network, in two abutting rows each. They stand at the centres of a grid
   of tiles of about 150 um wherever a centre falls on rows, beside the ring
   node's registers, in each of the two middle-row gaps, and beside the
   middle of each SRAM's pin edge where no group is within 75 um. Further
   groups are placed by query at the row site farthest from any group until
   every sampled site is within 140 um. No row site may lie more than
   150 um from a group's centre (straight-line distance), and the floorplan
   check measures every site.

The spares reach no port and no functional register, so the function,
register map, latency and rate are unchanged, and equivalence and the RTL
match hold with them in.

Spare list
   The finish stage writes ``spare_list.txt``, which ``make views`` hands
   off as ``stowe_scr_spares.txt``. Lines starting with ``#`` are comments.
   The other lines are:

   ============================================================ ==========================================
   Line                                                         Content
   ============================================================ ==========================================
   ``group NAME KIND X Y``                                      group centre in um; KIND is ring, gap,
                                                                grid, edge or query
   ``cell NAME MASTER GROUP X Y``                               lower-left corner in um
   ``flop NAME MASTER GROUP X Y CLOCK STAGES GATE ENABLE``      the flip-flop's clock port, stages from
   ``CHAIN POSITION``                                           it, innermost clock gate and its enable
                                                                net (none when free-running), scan chain
                                                                and position from ``scan_in`` (1)
   ============================================================ ==========================================


Release 1.4: REVISION in spare cells
------------------------------------

Release 1.4 adds the read-only REVISION register (0x0005, reads 0x0104) as a
metal-only change on release 1.3's final database. The RTL change is a
constant in ``scr_config``'s read decode, which synthesis folds, so no tool
can map it onto spares. The change in gates is therefore written by hand in
``eco/revision/gates.txt``, and ``flow/eco_revision.tcl`` builds each of its
gates from the nearest free spare of the gate's master, leaving the ring
group's cells free for later changes in the ring domain.

Taps
   The patch reads only register pins, found by query. In the execute state
   the ring node's address and command registers hold the request, and the
   acknowledge registers load the read value on the execute cycle's edge.

   ================================= ========================= ==============
   Tap                               Signal                    Loads
   ================================= ========================= ==============
   ``u_ring.addr_high[7:0]_reg`` Q   request address [15:8]    3 to 5, one
                                                               more
   ``u_ring.addr_low[7:0]_reg`` Q    request address [7:0]     2 to 5, one
                                                               more
   ``u_ring.command[1:0]_reg`` Q     command (01 is write)     4, one more
   ``u_config.state[2]_reg`` Q       execute state, the        4, one more
                                     one-hot code that
                                     synthesis gives it
   ``u_config.ack_code[1]_reg`` D    rejection code            moves to the
                                                               patch
   ``u_config.ack_rdata[8:0]_reg`` D read data                 moves to the
                                                               patch
   ================================= ========================= ==============

   No tapped net exceeds 6 loads after the change, against the kit's
   fanout limit of 8.

Select
   The select is high in the execute state of a read of 0x0005. Seven
   ``nor2`` gates find the address bits [15:3] and [1] low in pairs, and
   ``nand2`` and ``nor2`` levels join them with bits 2 and 0 and the
   execute state. Two of those ``nor2`` levels are ``o21ai`` cells with a
   constant one on B1, because the three groups nearest the taps hold only
   six ``nor2``. This hit of 0x0005 in the execute state is the select of
   the read data, driven to four and five loads by two ``buf_4`` copies,
   because the acknowledge register loads the read value on a write as well.
   An ``o21ai`` with an inverted ``command[0]`` (an ``xnor2`` with one input
   tied low) adds the read command and gives the read select low-active for
   the code. Because the execute state is in both, the gain data that the
   acknowledge register loads at the end of a gain wait is never touched.

Data and code
   In release 1.3 an access to 0x0005 is rejected in the execute state, so
   its code bit 1 is 1 and its read data 0. Each changed register input
   takes a gate that passes the old value when its select is low.

   ==================== ============================== ======================
   Register input       Gate                           Value when selected
   ==================== ============================== ======================
   ``ack_code[1]``      ``xnor2`` (old, low-active     0 on a read, so the
                        read select)                   code is 00
   ``ack_rdata[8]``     ``xor2`` (old, select)         1, major number 0x01
   ``ack_rdata[2:0]``   ``mux2`` (S select, A0 old,    constant on A1
                        A1 constant)
   ``ack_rdata[5:3]``   ``and2`` (select, constant)    constant on B
                        into ``or2`` with the old
                        value
   ``ack_rdata[7:6]``   ``a21oi`` (select, constant,   constant on A2
                        old) into ``inv_2``
   ==================== ============================== ======================

Minor number
   Each minor bit has one constant pin. For a 0 it stays on the tie-low
   net that it had as a spare. For a 1 it is moved to the output of an
   ``inv_2`` of the same group whose input stays on its tie-low net. Each
   group that holds a minor bit keeps one such ``inv_2`` for this purpose,
   so the next metal revision sets any minor number by moving pins between
   these two nets and takes no further gate. Release 1.4 moves bit 2 alone.
   The tie-high cells stay open, because a cell that had no connection
   would be compared as added. The spare list of 1.4 names each bit's pin,
   its tie-low net and its ``inv_2``.

Rules of the change
   Every tie-low cell keeps at least one load, because a tie-low whose net
   loses its last load would be compared as removed, and the spare
   assignment refuses a spare that would leave one empty. The script lifts
   dont_touch from the cells and nets that it changes and sets it again.
   An antenna over the ratio is mended with a free spare diode beside each
   gate input of the net, and the net is rerouted.

   ============================ ========= =====================================================
   Figure                       Estimate  Made up of
   ============================ ========= =====================================================
   Spares used                  38        8 ``nor2``, 6 ``nand2``, 5 ``inv_2`` (3 of them
                                          constant ones), 3 ``o21ai``, 2 ``xnor2``,
                                          2 ``buf_4``, 1 ``xor2``, 3 ``mux2``, 3 ``and2``,
                                          3 ``or2`` and 2 ``a21oi``, in the groups nearest
                                          the taps
   Cells added, removed, moved  0         every cell keeps its master and place
   Nets rerouted                250       80 nets whose pins change (36 new nets, 19 tapped
                                          nets, 10 nets that drove the changed register inputs
                                          and about 15 tie-low nets that lose a load), the 61
                                          nets with a wide clock rule, which are routed
                                          afresh, and about 110 nets that the detailed router
                                          moves
   ============================ ========= =====================================================

   The first estimate counted only the 80 nets whose pins change. On release
   1.3's routed database the detailed router finds about 700 markers of its
   own in the signed-off wiring and reworks the nets around them wherever it
   is run, so trial runs revision-dev-3 and -4 moved 207 to 209 nets, clock
   trunks on Metal5 among them. Holding every other net's wires as fixed
   special wires while the change is routed stopped the router with a crash
   (run revision-dev-6), so the estimate counts the router's own moves, and
   the change keeps only the masks of TopVia1 and above. The incremental
   router also left 30 of the double-width clock trunk nets open (run
   revision-dev-7), as it did in the block's own ECO rounds, so the script
   routes every net with a wide clock rule afresh.
