Stowe-SCR integration
=====================

``stowe_scr`` is delivered as a hard block in IHP SG13G2. It is one flat
level of 1,917.60 x 1,198.26 um with seven SRAMs, one supply pair (VDD and
VSS at 1.2 V) and two clocks. ``core_clk`` runs the datapath at 7.5 ns and
``ring_clk`` runs the register ring node at 40 ns, asynchronous to it. This
guide tells you how to place the block in the chip, feed it, clock it and
time it from its views.

This guide describes release 1.1, and the sections on releases 1.4.1, 1.4,
1.3 and 1.2 give what each changed. Unless a table names another source, the
figures come from run network-64c (RTL of commit ``813e196``, flow of commit
``b680b79``): the final database in ``build/flow``, its whole sign-off run in
``build/signoff/stowe_scr``, its power runs in ``build/power`` and the views
that ``make views`` built from that database in the same ``make signoff``.
The whole sign-off run of
network-64c ended in SIGNOFF PASS in both modes at every corner, every own
check passed, the view check included, and the release bars on its build
(run release-1.1) passed with nothing open (``runs/clock-network.rst``).
Network-64a, the first build of the same flow, and network-64d, an
uninterrupted clean build that also passed the whole run, its own checks and
the release bars (release-1.1b), built the same DEF, netlist and views.

Release 1.1 changes only the ``core_clk`` network inside the block. The
outline, the pins, the supply grid, the port budgets, the resets and the scan
chains are those of release 1.0. Its insertion delay is about half of release
1.0's, so a chip balanced to release 1.0 must balance again (see Clocks).
Release 1.0's figures are in this guide as of commit ``4ca14b4``.

Release 1.4.1
-------------

Release 1.4.1 changes no cell or wire. The chip is release 1.4's, with its
masks and views, and REVISION still reads 0x0104. The release lengthens the
minimum reset length to 5 rising edges of each clock, with both clocks
running and both pins low from the start at power-up (Resets). At 3 edges of
the pin's own clock, release 1.4's minimum, a reset could cut the ring
handshake. At power-up the core could execute a request that the ring node
powered up with, a core reset in the acknowledge of a read could change the
read data while the node took it, and with the core much slower than the
ring a ring reset could let a cut gain access answer the next request. Hold
the resets for the new minimum in every chip that uses release 1.4. Its
build is reset-64a (``runs/reset-lengths.rst``).

Release 1.4
-----------

Release 1.4 adds the read-only REVISION register at ring address 0x0005. It
reads 0x0104: the major number 0x01 in bits [15:8] and the minor number 0x04
in bits [7:0]. A write to it is rejected with code 10, and 0x0006 and up stay
rejected. Releases 1.0 to 1.3 reject every access to 0x0005 with code 10, so
ring software reads 0x0005 first and takes code 10 as release 1.3 or
earlier. Access during a reset, acknowledge timing and the spacing rule are
those of the other registers.

The change is made in metal alone, on release 1.3's routed database, from
its spare cells. Every cell keeps its master and place, fill included, so
release 1.4 fits wafers with release 1.3's base layers. Ports, pin shapes
and positions, pin order, outline, supply grid, clock tree cells, scan
chains and the rest of the register map are release 1.3's. Use the views of
``make ECO=revision views`` (``build/eco/revision/flow/views``) with a
release 1.4 block.

Changed masks
~~~~~~~~~~~~~

The change rewires Metal1 to Metal5 and their vias, so a release 1.4 chip
needs new masks for these nine layers. The sign-off command's frozen check
held every other layer against release 1.3's database, with every layer held
in a scratch run of the same check on build revision-64a for the counts.

=============================== ===================================
Layer                           Nets with changed shapes
=============================== ===================================
Metal1, Via1                    81
Metal2                          118
Via2                            111
Metal3                          113
Via3, Metal4                    61
Via4, Metal5                    23
TopVia1, TopMetal1, TopVia2,    unchanged
TopMetal2
Base layers (every cell, fill   unchanged
and diodes included)
=============================== ===================================

Besides the 81 nets whose pins changed, the detailed router reworked wires
of nets near markers of its own in the signed-off wiring and rerouted the
wide clock trunk nets, 120 nets in all.

Figures
~~~~~~~

The figures below come from build revision-64a, the clean ``make
signoff`` of commit ``a97e1f2`` (``runs/revision.rst``), whose views passed
``make check-views``.

============================================= ============================ ============================
Figure                                        Release 1.3 (spares-64f)     Release 1.4 (revision-64a)
============================================= ============================ ============================
``core_clk`` mean register arrival, slow,     1.659, 1.054, 0.703 ns       1.660, 1.054, 0.703 ns
typical, fast (views)
Setup slack at slow                           +0.358 ns                    +0.338 ns
Hold slack at slow, typical, fast             +0.205, +0.125, +0.067 ns    +0.205, +0.125, +0.067 ns
Power at typical: full, idle, one pair        58.822, 8.796, 23.058 mW     58.842, 8.800, 23.064 mW
(estimates)
Full load at slow and fast (estimates)        49.761 and 72.155 mW         49.778 and 72.177 mW
Scan chain lengths                            966, 966, 966, 966, 965,     unchanged
                                              965, 965, 64
============================================= ============================ ============================

A chip balanced to release 1.3 stays balanced, and release 1.3's test
patterns fit release 1.4.

Spares left
~~~~~~~~~~~

The change takes 39 spare cells: 36 from ``spare_grid_9``,
``spare_grid_21`` and ``spare_grid_22``, one ``sg13g2_nor2_2`` each from
``spare_grid_10`` and ``spare_gap_0``, and one diode of ``spare_grid_1``. The ring group's cells are all free. In the
spare list of release 1.4 (``stowe_scr_spares.txt``) each used cell has a
``use`` line with the patch gate that it serves and every pin's net.

=========================== ===== ==== =====
Master                      Total Used Free
=========================== ===== ==== =====
``sg13g2_sdfrbpq_1``        166   0    166
``sg13g2_inv_2``            166   5    161
``sg13g2_nand2_2``          166   6    160
``sg13g2_nor2_2``           166   8    158
``sg13g2_and2_2``           83    3    80
``sg13g2_or2_2``            83    3    80
``sg13g2_xor2_1``           83    1    82
``sg13g2_xnor2_1``          83    2    81
``sg13g2_mux2_2``           83    3    80
``sg13g2_a21oi_2``          83    2    81
``sg13g2_o21ai_1``          83    3    80
``sg13g2_buf_4``            91    2    89
``sg13g2_dlygate4sd3_1``    83    0    83
``sg13g2_antennanp``        332   1    331
``sg13g2_tielo``            334   0    334
``sg13g2_tiehi``            83    0    83
=========================== ===== ==== =====

Next minor number
~~~~~~~~~~~~~~~~~

Each minor bit has one constant pin, listed on a ``minor`` line of the spare
list (``minor BIT CELL PIN ZERO_NET ONE_CELL ONE_PIN``). On its tie-low net
the bit reads 0; on the output of the group's ``sg13g2_inv_2``, whose input
stays tied low, it reads 1. To set the next minor number, move the pins of
the bits that change between those two nets and route the touched nets. No
further gate is needed. Never connect an open tie-high cell, and keep at
least one load on every tie-low cell.

=== ======================= ===== ========================= ========================
Bit Cell                    Pin   Tie-low net (reads 0)     Output net (reads 1)
=== ======================= ===== ========================= ========================
0   ``spare_grid_22_mux2``  A1    ``spare_grid_22_low_2``   ``rev_one_spare_grid_22``
1   ``spare_grid_21_mux2``  A1    ``spare_grid_21_low_2``   ``rev_one_spare_grid_21``
2   ``spare_grid_9_mux2``   A1    ``spare_grid_9_low_2``    ``rev_one_spare_grid_9``
3   ``spare_grid_22_and2``  B     ``spare_grid_22_low_1``   ``rev_one_spare_grid_22``
4   ``spare_grid_21_and2``  B     ``spare_grid_21_low_1``   ``rev_one_spare_grid_21``
5   ``spare_grid_9_and2``   B     ``spare_grid_9_low_1``    ``rev_one_spare_grid_9``
6   ``spare_grid_9_a21oi``  A2    ``spare_grid_9_low_3``    ``rev_one_spare_grid_9``
7   ``spare_grid_22_a21oi`` A2    ``spare_grid_22_low_3``   ``rev_one_spare_grid_22``
=== ======================= ===== ========================= ========================

In release 1.4 bit 2 is on ``rev_one_spare_grid_9`` and the others on their
tie-low nets. The constant ones are the outputs of ``spare_grid_9_inv_0``,
``spare_grid_21_inv_0`` and ``spare_grid_22_inv_0``. For minor number 0x05,
for example, move ``spare_grid_22_mux2`` A1 from ``spare_grid_22_low_2`` to
``rev_one_spare_grid_22``.

Release 1.3
-----------

Release 1.3 is a new base-layer revision of the block with release 1.2's
function: the SATURATION register is in the RTL, and spare cells stand
across the block for a later change in metal alone. Ports, pin shapes and
positions, pin order, outline and supply grid are release 1.2's, checked by
the sign-off command's frozen check against
``constraints/stowe_scr_frame_1.2.def``, and the register map is unchanged.
Use the release 1.3 views (``make views``) with a release 1.3 block.

The figures below come from build spares-64f (``runs/spares.rst``), the
release build of release 1.3, whose views passed ``make check-views``.

============================================= ============================ ============================
Figure                                        Release 1.2 (saturation-64a) Release 1.3 (spares-64f)
============================================= ============================ ============================
``core_clk`` mean register arrival, slow,     1.645, 1.043, 0.695 ns       1.659, 1.054, 0.703 ns
typical, fast (views)
``ring_clk`` mean register arrival            0.673, 0.439, 0.306 ns       0.691, 0.454, 0.317 ns
``core_clk`` registers                        6,595                        6,759, 164 of them spares
``ring_clk`` registers                        62                           64, 2 of them spares
Power at typical: full, idle, one pair        58.575, 7.358, 21.928 mW     58.822, 8.796, 23.058 mW
(estimates)
Full load at slow and fast (estimates)        not run                      49.761 and 72.155 mW
Static VDD drop at slow and fast (estimates)  not run                      0.42% (4.53 mV) and 0.39%
                                                                           (5.12 mV)
Scan chain lengths                            941, 941, 953, 940, 940,     966, 966, 966, 966, 965,
                                              940, 940, 62                 965, 965, 64
============================================= ============================ ============================

A chip balanced to release 1.2 stays balanced within 0.014 ns on
``core_clk`` and 0.018 ns on ``ring_clk``. Test
patterns must be made again for the new chain lengths. The corner power
figures use the typical run's activity and each corner's cell and wire
views, and the drop is fed over every supply pin of the block, so budget
the chip's supply from them as estimates.

Spare cells
~~~~~~~~~~~

The block holds 83 spare groups. Each has 26 cells, and each of the two
groups in the middle-row gaps has four more ``sg13g2_buf_4`` and one more
tie cell. No row site is more than 150 um from a group's centre.

======================== ===== ============================================
Master                   Count Use
======================== ===== ============================================
``sg13g2_sdfrbpq_1``     166   register; D tied low, reset from the band's
                               reset tree, in a scan chain
``sg13g2_inv_2``         166
``sg13g2_nand2_2``       166
``sg13g2_nor2_2``        166
``sg13g2_and2_2``        83
``sg13g2_or2_2``         83
``sg13g2_xor2_1``        83
``sg13g2_xnor2_1``       83
``sg13g2_mux2_2``        83    hold multiplexer for a register with enable
``sg13g2_a21oi_2``       83
``sg13g2_o21ai_1``       83
``sg13g2_buf_4``         91    repeater; 5 in each gap group
``sg13g2_dlygate4sd3_1`` 83    hold delay
``sg13g2_antennanp``     332   antenna diode
``sg13g2_tielo``         334   inputs of the group; at most 8 loads each
``sg13g2_tiehi``         83    active-high constant, or RESET_B of a register
                               without reset
======================== ===== ============================================

The spare list, ``stowe_scr_spares.txt`` among the views, gives every cell's
name, master, group and place, and for each flip-flop its clock, stage
count, innermost clock gate with its enable net, scan chain and position
(the format is in ``doc/plan.rst``). To make a change, take the cells of the
nearest group. For a register, choose the flip-flop by its clock: the
``flop_gated`` one only if its gate's enable also stops the new register's
logic, and otherwise the free-running ``flop_free`` one, with the group's
``sg13g2_mux2_2`` as a hold multiplexer where the register needs an enable.
A register must not hang behind another group's gate, because it would miss
events while that gate is closed. Rewire only D and Q: the flip-flop keeps
its clock, reset and scan connections, so the chains stay whole. Use the
group's diodes for any new long net and its delay cell for hold.

Release 1.2
-----------

Release 1.2 adds the SATURATION register at ring address 0x0004
(``doc/interface.rst``). In releases 1.0 and 1.1 that address is rejected
with code 10, so ring software that must run on either release can read
0x0004 and take code 10 as "no saturation status". The change is a
functional ECO on the release 1.1 layout: the ports, pins, pin order,
outline, supply grid, placement of every release 1.1 cell and the clock
tree are kept (the sign-off command's frozen check, run saturation-64a),
and 167 cells and 6 diodes are added beside them. The rest of this guide
describes release 1.1, and its figures hold for release 1.2 except where
the table below gives another.

``make ECO=saturation views`` writes the release 1.2 views into
``build/eco/saturation/flow/views``, from the ECO's final database and its
own sign-off parasitics, and ``make ECO=saturation check-views`` checks
them. Use those views, not release 1.1's, with a release 1.2 block.

============================================= ============================ ============================
Figure                                        Release 1.1 (network-64c)    Release 1.2 (saturation-64a)
============================================= ============================ ============================
``core_clk`` mean register arrival, slow,     1.649, 1.048, 0.699 ns       1.645, 1.043, 0.695 ns
typical, fast (views)
``core_clk`` hand-off arrival at slow,        1.5489 to 1.7119 ns          1.5369 to 1.6987 ns
earliest to latest register (SDC)
``core_clk`` hand-off arrival at typical      1.0295 to 1.1379 ns          1.0176 to 1.1247 ns
``core_clk`` hand-off arrival at fast         0.6778 to 0.7491 ns          0.6791 to 0.7506 ns
``ring_clk`` mean register arrival            0.673, 0.439, 0.305 ns       0.673, 0.439, 0.306 ns
``core_clk`` registers                        6,583                        6,595, all 8 stages from
                                                                           the pin
Power at typical: full, idle, one pair        58.454, 7.267, 21.829 mW     58.575, 7.358, 21.928 mW
(estimates)
Scan chain lengths                            941, 941, 941, 940, 940,     941, 941, 953, 940, 940,
                                              940, 940, 62                 940, 940, 62
============================================= ============================ ============================

A chip balanced to release 1.1 stays balanced within 0.014 ns, which is
inside the tolerance of the clock table below. Test patterns made for
release 1.1 must be made again, because chain 2 is 12 flip-flops longer.

The release's clean ``make signoff`` (commit ``6bc778c``) rebuilt the ECO as
saturation-64c, and the views and hand-off SDC files that its
``check-views`` built and passed are byte-identical to saturation-64a's,
from which the column above comes.

Views
-----

``make views`` writes every view into ``build/flow/views``, and
``make check-views`` checks them (see the last section). The power table is
taken from the last ``make power``, which must have run on the same final
database, so run ``make power`` first.

=========================== ===============================================================
File                        Content
=========================== ===============================================================
stowe_scr.gds               layout, top cell ``stowe_scr``, SRAM and cell layouts merged
stowe_scr.lef               abstract: outline, signal pins, obstructions, supply pins
stowe_scr.v                 final netlist with the scan chains stitched, fill cells left out
stowe_scr_slow.lib          timing model at slow_1p08V_125C
stowe_scr_typ.lib           timing model at typ_1p20V_25C
stowe_scr_fast.lib          timing model at fast_1p32V_m40C
stowe_scr_slow.spef         parasitics of the final layout at the slow corner
stowe_scr_typ.spef          parasitics at the typical corner
stowe_scr_fast.spef         parasitics at the fast corner
stowe_scr_func_slow.sdc     constraints of functional mode at slow_1p08V_125C
stowe_scr_func_typ.sdc      constraints of functional mode at typ_1p20V_25C
stowe_scr_func_fast.sdc     constraints of functional mode at fast_1p32V_m40C
stowe_scr_shift_slow.sdc    constraints of scan shift at slow_1p08V_125C
stowe_scr_shift_typ.sdc     constraints of scan shift at typ_1p20V_25C
stowe_scr_shift_fast.sdc    constraints of scan shift at fast_1p32V_m40C
stowe_scr_pins.txt          every signal pin with its edge, layer and position
stowe_scr_power.txt         power of the three workloads, with window and corner
=========================== ===============================================================

The SPEF files are the sign-off command's own extraction of the final
database (``signoff run --only parasitics`` on a run-time copy of
``signoff/stowe_scr.toml``), so they equal those of the whole sign-off run.
Each timing model is written by ``flow/views.tcl`` in an OpenROAD session
that has only its own corner loaded, on that corner's SPEF. The pin and power
tables are written by ``flow/views_tables.py``. The SDC files are written by
``flow/views_sdc.tcl``, one OpenROAD session for each mode and corner, and
need no other file (see Hand-off constraints below).

Outline and pins
----------------

The outline is 1,917.60 um east-west by 1,198.26 um north-south, with the
origin at the south-west corner, and the views describe the block in R0. Every
signal pin is a 0.20 x 0.72 um rectangle on the block edge. The pins on the
north and south edges are on Metal2, one 0.48 um track apart, and those on
the west and east edges are on Metal3, one 0.42 um track apart. The bits of a bus are
interleaved with other ports, so the positions below give the span of each
port. The position of every pin is in ``stowe_scr_pins.txt``.

The table was written by ``python3 flow/views_tables.py --rst`` from the LEF
of run release-64e. The outline and every pin are where they were in run
second-pass-64, and the LEF of run network-64c gives the same pins
(``stowe_scr_pins.txt`` compared).

================== ====== ===== ====== ==================
Port               Dir    Edge  Layer  Position (um)
================== ====== ===== ====== ==================
rx3_tdata[15:0]    input  north Metal2 x 939.84 to 977.28
rx3_tvalid         input  north Metal2 x 940.32
rx1_tvalid         input  north Metal2 x 940.80
ring_in_data[7:0]  input  north Metal2 x 941.28 to 961.92
rx2_tdata[15:0]    input  north Metal2 x 942.24 to 975.84
rx1_tdata[15:0]    input  north Metal2 x 942.72 to 972.96
rx0_tdata[15:0]    input  north Metal2 x 943.20 to 967.68
rx2_tvalid         input  north Metal2 x 951.36
ring_in_valid      input  north Metal2 x 957.60
ring_clk           input  north Metal2 x 958.56
ring_rst_n         input  north Metal2 x 962.40
rx0_tvalid         input  north Metal2 x 968.64
core_rst_n         input  north Metal2 x 977.76
core_clk           input  north Metal2 x 987.84
pt_out_data[127:0] output east  Metal3 y 189.84 to 243.60
pt_out_valid       output east  Metal3 y 190.26
scan_in[7:0]       input  south Metal2 x 918.72 to 922.08
ring_out_data[7:0] output south Metal2 x 930.24 to 981.12
tx3_tdata[23:0]    output south Metal2 x 930.72 to 986.88
tx2_tdata[23:0]    output south Metal2 x 932.64 to 985.92
tx1_tdata[23:0]    output south Metal2 x 936.96 to 985.44
tx0_tvalid         output south Metal2 x 943.68
tx0_tdata[23:0]    output south Metal2 x 944.64 to 986.40
tx2_tvalid         output south Metal2 x 949.44
scan_out[7:0]      output south Metal2 x 952.80 to 981.60
scan_en            input  south Metal2 x 955.68
scan_mode          input  south Metal2 x 960.00
tx3_tvalid         output south Metal2 x 972.96
ring_out_valid     output south Metal2 x 973.92
tx1_tvalid         output south Metal2 x 978.72
pt_in_data[127:0]  input  west  Metal3 y 189.84 to 243.60
pt_in_valid        input  west  Metal3 y 231.84
================== ====== ===== ====== ==================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so your router
reaches each pin from outside the block only. Signal wiring inside the block
uses Metal2 to Metal5. The LEF carries no antenna figures, so a long chip
wire into an input pin is not seen by the chip's antenna check. Each of the
block's 218 data inputs has its own antenna diode on its net
(``sg13g2_antennanp``, instances ``port_diode_0`` to ``port_diode_217``),
put in at the pin before global routing and then legalized. The cells beside
the pins were placed by then, so in run network-64c 189 of the diodes stand more
than 50 um from their pin, up to 110 um (``pt_in_data[0]``), measured as the
x plus y distance between the pin's centre and the diode's centre
(``scripts/report_port_diodes.tcl``; 214, up to 145 um, on release-64f's
database). Whether a diode
protects your wire depends on the layers of the block's wire from the pin to
the diode, and no antenna check of the chip with the block's GDS has been
run, so place a diode of your own beside the block at every input that your
wiring reaches over a long route.

The Liberty gives each pin's capacitance, which includes the block's own wire
from the pin to its first cell, its diode and any hold buffer on the net. In
the slow view of run network-64c the ``pt_in_data`` pins average 26 fF, and 3 of
the 128 are above 40 fF, up to 46 fF (``pt_in_data[30]``). Every other data
or control input is at most 36 fF (``pt_in_valid``), and every output pin is
at most 31 fF. ``core_clk`` presents 93 fF and ``ring_clk`` 138 fF. In
release 1.0 the ``pt_in_data`` pins averaged 44 fF, and 43 were above 40 fF,
up to 109 fF, because the longer insertion delay took more hold buffers on
the inputs. The block was timed with every input driven by sg13g2_buf_4 and every
output loaded with 20 fF, and the views carry no slew or capacitance limits of
their own, so keep your drivers at least that strong and your loads near
20 fF, or buffer beside the pins.

Supplies and grid
-----------------

The block has one domain. Its supply pins are the TopMetal1 straps of its
grid, which run the full height of the outline and reach both the north and
south edges. Nothing of the block is drawn on TopMetal2, which is left free
for your grid and your wiring over the block.

============ ========== ======== ========= ============================================
Layer        Direction  Width    Pitch     Use
============ ========== ======== ========= ============================================
TopMetal1    vertical   2.2 um   75.6 um   block pins, 25 VDD and 25 VSS straps
Metal5       horizontal 2.2 um   75.6 um   core straps below TopMetal1
Metal5       horizontal 2.0 um   20 um     straps over each SRAM
Metal1       horizontal 0.44 um  rows      cell rails
============ ========== ======== ========= ============================================

VSS and VDD straps alternate every 37.8 um. The first VSS strap is centred at
x = 25.60 um and the first VDD strap at x = 63.40 um, and the last straps are
VSS at 1,840.00 um and VDD at 1,877.80 um (``stowe_scr_pins.txt`` of run
network-64c). Feed the block by crossing the straps with TopMetal2 straps of
your grid and dropping TopVia2 onto them, or by continuing the straps beyond
the north and south edges.

The block's own static drop was measured with every TopMetal1 strap held at
an ideal supply, so your grid's drop up to the straps adds to it.

============ ============= =============== ==================================
Net          Worst drop    Share of 1.2 V  Worst point (um)
============ ============= =============== ==================================
VDD          4.21 mV       0.35%           1,904.61, 162.71
VSS          1.34 mV       0.11%           1,903.16, 219.03
============ ============= =============== ==================================

These are estimates at the typical corner, at the 58.5 mW of the full
workload (about 49 mA from VDD), from the ``ir`` check of the whole sign-off
run of network-64c, which passed. Both worst points lie at the east edge, beside
the ``pt_out`` port buffers and the second pass-through stage. In release
1.0 (run release-64e) the drops were 3.50 mV on VDD at the same point and
1.49 mV on VSS in the west. The VDD drop there is 0.7 mV larger than
release 1.0's although the block draws less, and its cause was not found.
The point lies 27 um east of the last VDD strap; in the instance powers of
the ``ir`` checks of network-64c and release-64f the cells within 50 um of it
draw 0.025 mW against 0.014 mW in release 1.0 (leaf buffers of the east edge's port registers in
release 1.1), which alone is too little to account for 0.7 mV. The
specification allows 3% per rail in the block.

Power
-----

``stowe_scr_power.txt`` gives the power of the final netlist with its
parasitics over each workload's steady window. All three are estimates at the
typical corner in functional mode, from activity of a simulation without cell
delays, so glitch power is left out (``scripts/power_workloads.sh``, run
network-64c). Release 1.0 drew 63.27, 8.65 and 23.22 mW (run release-64e).

============ ========== ============= ============== ============ ========================= ==============
Workload     Total (mW) Internal (mW) Switching (mW) Leakage (mW) Window (ns)               Corner
============ ========== ============= ============== ============ ========================= ==============
workload     58.454     42.399        16.043         0.0126       319,942 to 354,502        typ_1p20V_25C
idle         7.267      4.213         3.041          0.0123       13,222.5 to 47,782.5      typ_1p20V_25C
one_beam     21.829     14.868        6.948          0.0126       103,942 to 138,502        typ_1p20V_25C
============ ========== ============= ============== ============ ========================= ==============

Clocks
------

============ ============== ============== =================================
Clock        Period (func)  Period (shift) Registers
============ ============== ============== =================================
core_clk     7.5 ns         40 ns          6,583 scan flip-flops, 7 SRAMs
ring_clk     40 ns          40 ns          62 scan flip-flops
============ ============== ============== =================================

The block was timed at these periods. Both trees are built inside the
block from its clock pin, so the block's registers see the clock a good deal
later than the pin does. Each timing view carries that insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pin,
which a tree builder can read. The mean register arrival is the figure to
balance to, because every port budget counts from it.

Release 1.1 rebuilds the ``core_clk`` network (``doc/floorplan.rst``), and
its insertion delay is about half of release 1.0's. A chip balanced to
release 1.0 must balance again: with the release 1.1 block in its place,
every ``core_clk`` output would reach the chip about 1.6 ns early at slow and
miss hold there, and every input would lose that much setup. Balance to the
figures of the release 1.1 views:

========== ======= ========================== ===================== ======================
Clock      Corner  Mean register arrival from Earliest to latest    Mean arrival, sign-off
                   the pin, with tolerance    clock pin (ns)        (ns)
                   (ns)
========== ======= ========================== ===================== ======================
core_clk   slow    1.649 (-0.29 / +0.14)      0.791 to 1.787        1.823
core_clk   typ     1.048 (-0.18 / +0.09)      0.513 to 1.131        1.142
core_clk   fast    0.699 (-0.12 / +0.05)      0.350 to 0.750        0.747
ring_clk   slow    0.673 (-0.03 / +0.02)      0.637 to 0.695        0.912
ring_clk   typ     0.439 (-0.03 / +0.02)      0.411 to 0.454        0.567
ring_clk   fast    0.305 (-0.02 / +0.01)      0.285 to 0.316        0.372
========== ======= ========================== ===================== ======================

The mean is from the views of run network-64c, with an ideal edge at the pin
(``scripts/check_views.sh``). The tolerance gives the earliest and the latest
register about the mean, from ``scripts/report_clock_groups.sh`` on the
sign-off parasitics. The earliest to latest clock pin is from the views'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and its early end
is an SRAM clock pin, since the SRAMs lead the registers by design. The last
column is on the parasitics of the whole sign-off run of network-64c, where
the pin is driven by sg13g2_buf_4 as in the sign-off constraints, so it
includes that buffer's delay. Release 1.0's views gave 3.280, 2.047 and
1.356 ns for ``core_clk`` (run release-64e).

Balance ``core_clk`` so that it reaches the block's pin earlier than your
registers at the block's ports by the mean register arrival: 1.65 ns at slow,
1.05 ns at typical and 0.70 ns at fast. Your tree is built from the same kit
cells, so a branch that matches at one corner stays close at the others, but
check all three with the views. Any difference that remains comes out of the
port budgets, on the setup side in one direction and on the hold side in the
other. Inside the block the 505 ``core_clk`` port registers lie within
0.186 ns of the mean at slow, 0.118 ns at typical and 0.075 ns at fast (the
specification's limit is 0.5 ns), and the budgets already allow for that
spread. Each edge's port registers hang on the taps nearest that edge, and
those of the west edge lie within 0.107 ns at slow. The 54 ``ring_clk`` port
registers lie within 0.030 ns of their mean. These spreads are from
``scripts/report_clock_groups.sh`` on the sign-off parasitics of run
network-64c.

``ring_clk`` is independent of ``core_clk``. Every path between the two
domains inside the block passes a two-flop synchronizer or a held
handshake field and is bounded to 7.5 ns. The reset lengths (Resets) are
counted in both clocks, so the two clocks need no phase or frequency
relation and no balance against each other. Only the ring ports
and chain 7 of the scan are timed to ``ring_clk``. Balance it to your ring
registers in the same way, with its much smaller insertion delay.

Port budgets
------------

A budget is the part of the clock period that belongs to your side of the
port. An input budget is the latest arrival at the pin after the block's mean
register arrival, and an output budget is the time your side needs after the
pin, counted back from the next edge at the mean. Every minimum is 0 ns, so
the block's inputs were timed for data that change no earlier than the
mean register arrival, and its outputs for registers on your side with no
hold time. The budgets are those of ``signoff/stowe_scr.toml``,
``signoff/stowe_scr.limits.toml``, ``constraints/stowe_scr_func.sdc`` and
``constraints/stowe_scr_shift.sdc``.

==================== ================================ ======== ===== ============= ==============
Interface            Ports                            Clock    Edge  Func (ns)     Shift (ns)
==================== ================================ ======== ===== ============= ==============
Receive beams        rx0..3_tvalid, rx0..3_tdata      core_clk north input 3.0     input 10
Transmit beams       tx0..3_tvalid, tx0..3_tdata      core_clk south output 3.75   output 10
Pass-through in      pt_in_valid, pt_in_data          core_clk west  input 3.4     input 10
Pass-through out     pt_out_valid, pt_out_data        core_clk east  output 3.4    output 10
Ring in              ring_in_valid, ring_in_data      ring_clk north input 18      input 10
Ring out             ring_out_valid, ring_out_data    ring_clk south output 18     output 10
Scan, chains 0 to 6  scan_in[6:0], scan_out[6:0]      core_clk south 3.75 each way 10 each way
Scan, chain 7        scan_in[7], scan_out[7]          ring_clk south 18 each way   10 each way
Resets               core_rst_n, ring_rst_n           none     north at most 7.5   at most 10
Scan control         scan_en, scan_mode               static   south held at 0     held at 1
==================== ================================ ======== ===== ============= ==============

Each ``scan_out`` is driven by a functional register once the chains are
stitched, so it switches in functional mode too and is timed there like the
south-edge ports of its clock. The reset pins have no hold check. They are
bounded by a maximum delay from the pin, because each pin feeds only its
domain's synchronizer in functional mode.

Hand-off constraints
--------------------

The constraints in ``constraints/`` set each port delay with the sign-off
command's ``at_mean_arrival``, which returns ``-clock CLOCK -reference_pin
PIN`` for the register clock pin nearest the clock's mean arrival. OpenSTA
then adds the clock arrival at that pin to every input and output delay. The
SDC files of the views carry the result as plain numbers, so you can read
them without the sign-off command. ``flow/views_sdc.tcl`` reads the final
database, the corner's Liberty, the mode's SDC and the sign-off SPEF with
propagated clocks, writes the constraints with ``write_sdc -no_timestamp
-digits 4`` and replaces each reference pin by its arrival:

* An input delay is the budget plus the late arrival (``-max``) or the early
  arrival (``-min``) at the reference pin.
* An output delay is the budget less the late arrival (``-max``) or the
  early arrival (``-min``).

Both count from an ideal edge at the block's clock pin, and both include the
5% derates. The receive ports of functional mode at slow, for example, get
``-max 4.7119`` (3.0 + 1.7119) and ``-min 1.5489``, and the transmit ports
``-max 2.0381`` (3.75 - 1.7119) and ``-min -1.5489``. The table gives the
arrivals at the reference pins in the views of run network-64c, as
``flow/views_sdc.tcl`` logs them. They are the same in both modes.

======== ====== ========== ========= ===============================
Clock    Corner Early (ns) Late (ns) Release 1.0, early / late (ns)
======== ====== ========== ========= ===============================
core_clk slow   1.5489     1.7119    3.1457 / 3.4768
core_clk typ    1.0295     1.1379    1.9574 / 2.1634
core_clk fast   0.6778     0.7491    1.2876 / 1.4231
ring_clk slow   0.6531     0.7218    0.6422 / 0.7098
ring_clk typ    0.4262     0.4711    0.4184 / 0.4624
ring_clk fast   0.2920     0.3228    0.2883 / 0.3187
======== ====== ========== ========= ===============================

The arrival at fast is about 0.44 of that at slow, so there is one file per
mode and corner. Use each file only with the Liberty and SPEF of its corner.
The slow figures timed at fast would be optimistic by about 0.87 ns on input
hold and 0.96 ns on output setup. A hand-off file of release 1.0 is wrong
for release 1.1 by the change of arrival, about 1.6 ns at slow.

The files keep the clocks with their uncertainty, the propagated clocks, the
case analysis on ``scan_en`` and ``scan_mode``, the derates, the maximum
fanout of 8 and the maximum delays and false paths of the resets and the
clock crossings. They leave out ``set_driving_cell`` (sg13g2_buf_4 on every
input) and ``set_load`` (20 fF on every output), because your own cells drive
and load the pins, as for the timing models. With the buffer on ``core_clk``
every resolved delay would be larger at slow by that buffer's delay (the
sign-off mean arrival of 1.823 ns against 1.649 ns in the views), and your
clock driver would then be counted twice. The figures are therefore resolved without
them too.

The files were compared once with the constraints that they come from, in
OpenSTA on ``stowe_scr.v`` and each corner's SPEF. In both modes and at every
corner, the worst setup and hold slack of each of the 466 ports was the same
to 0.1 ps with the hand-off file as with the committed SDC read without its
drivers and loads. This comparison is not part of ``make check-views``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and independent of each
other. Each pin feeds a two-flop synchronizer in its own clock domain, which
asserts and releases the domain's reset just after a clock edge. Hold each
pin low for at least 5 rising edges of ``core_clk`` and 5 rising edges of
``ring_clk``, with both clocks running, and hold both pins low from the
start at power-up. The synchronizer needs its own clock's edges to assert
the reset as well as to release it, and the ring handshake needs the other
clock's edges (the specification derives the lengths). At the rated clocks
a pin held low for 240 ns meets both counts.

========== ========= ==================== =============================================
Pin        Clock     Minimum low          What it resets alone
========== ========= ==================== =============================================
core_rst_n core_clk  5 rising edges of    schedule, engine, buffer pointers, pacers,
                     each clock           beam enables, both map banks (every slot
                                          unrouted), commit request and the core side
                                          of the ring handshake
ring_rst_n ring_clk  5 rising edges of    ring node: frame parser, pending request,
                     each clock           response transmitter and its side of the
                                          handshake
========== ========= ==================== =============================================

A core reset keeps the contents of every SRAM, the gain table included, and
no transmit beam sends until a new block has been received and transformed.
The internal core reset is released just after the second rising edge at
which the pin is sampled high, and an input presented in the first cycle
after that edge is accepted. A ring reset changes nothing in the core domain,
and an access that the core has already accepted is completed. A ring access
that arrives while the core is in reset is answered with code 01. The
interface document gives the outcome of every access that meets a reset.

In scan mode each synchronizer is bypassed and the raw pin drives its
domain's reset, so hold both reset pins high while the chains shift.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate takes ``scan_en``
as its test enable. The chains run from ``scan_in[i]`` to ``scan_out[i]``,
and no chain crosses a clock domain.

====== ========== ================ ======
Chain  Clock      Ports            Length
====== ========== ================ ======
0      core_clk   scan_in/out[0]   941
1      core_clk   scan_in/out[1]   941
2      core_clk   scan_in/out[2]   941
3      core_clk   scan_in/out[3]   940
4      core_clk   scan_in/out[4]   940
5      core_clk   scan_in/out[5]   940
6      core_clk   scan_in/out[6]   940
7      ring_clk   scan_in/out[7]   62
====== ========== ================ ======

The lengths are those of ``scan_chains.txt`` of run network-64c, the same as in
release 1.0, and the scan shift simulation on its final netlist passed with
exactly these lengths.
To shift, set ``scan_mode`` and ``scan_en`` to 1, hold both resets high and
run both clocks at 40 ns (25 MHz). Every timed port then has a 10 ns budget.
In functional mode both ``scan_mode`` and ``scan_en`` must be 0.

Pass-through
------------

The 128-bit bus and its valid cross the block in two register stages, so
``pt_out_valid`` and ``pt_out_data`` follow ``pt_in_valid`` and
``pt_in_data`` by exactly two ``core_clk`` cycles. The valid registers load
in every cycle, and each stage's data registers load only when the valid at
their input is 1, behind their own clock gate. ``pt_out_data`` changes only
when a valid word arrives, and it is 0 after a core reset.

Both stages are fixed ahead of global placement by ``flow/pass_through.tcl``.
In the layout of run network-64c the first stage stands beside the ``pt_in``
pins on the west edge (x = 18 to 228 um) and the second beside the ``pt_out``
pins on the east edge (x = 1,708 to 1,901 um), both between y = 163 and
235 um. The 129 wires from the first stage to the second cross the block
through three columns of sg13g2_buf_4 repeaters, near x = 202, 735 and
1,182 um, with at most 628 um of wire between two repeaters. No ``pt_in`` or
``pt_out`` wire crosses the block, and both are inside the 3.4 ns budgets
and inside the pin capacitance of the views.

Reading the timing views
------------------------

Each Liberty file models the block as one cell, ``stowe_scr``, at one corner.
Read it with the kit's Liberty of the same corner, one corner per analysis
or one per scene.

====== =================== ======================== ============================ ==================
View   Conditions          Cells                    SRAMs                        Wires (SPEF)
====== =================== ======================== ============================ ==================
slow   1.08 V, 125 C       slow_1p08V_125C          slow_1p08V_125C              capacitance x 1.12
typ    1.20 V, 25 C        typ_1p20V_25C            typ_1p20V_25C                nominal
fast   1.32 V, -40 C       fast_1p32V_m40C          fast_1p32V_m55C              capacitance x 0.88
====== =================== ======================== ============================ ==================

The kit ships its SRAM fast view at -55 C only, so the fast view uses it, as
the block's own sign-off does. The kit's extraction rules are nominal, and
the sign-off command scales their capacitance for the slow and fast corners.

The views hold setup and hold at every input and clock-to-output at every
output, from an ideal edge at the clock pins. They leave out two things that
the block's sign-off included:

* The 5% derates of the sign-off constraints. OpenROAD's
  ``write_timing_model`` leaves them out of every arc, so each view is
  nominal at its corner. Apply your own cell derates, which then cover the
  clock-to-output arcs, since those arcs are cell delays. Setup and hold are
  check values, which a cell derate does not scale, so keep the extra margin
  of the table below on every input of the block.
* The clock uncertainty, which you set for your own clocks.

The table compares the views with flat timing of the routed netlist on the
sign-off SPEF of the same corner, in OpenSTA, for the ports that
``scripts/check_views.sh`` samples (run network-64c). Model and flat timing,
both without derates, agree within 2 ps on all 42 arcs. The margin is flat
timing with the sign-off derates less the model, and it was largest on these
ports:

====== ============== ================= ========== ============ ===========
Corner Port           Arc               Model (ns) Derated (ns) Margin (ns)
====== ============== ================= ========== ============ ===========
slow   ring_in_valid  setup             2.300      2.463        +0.163
slow   tx0_tvalid     clock-to-output   2.333      2.451        +0.118
slow   rx0_tvalid     setup             0.218      0.327        +0.109
slow   rx0_tdata[0]   hold              0.929      1.034        +0.105
slow   rx0_tdata[0]   setup             -0.768     -0.665       +0.103
typ    ring_in_valid  setup             1.323      1.422        +0.099
typ    tx0_tvalid     clock-to-output   1.465      1.539        +0.074
fast   ring_in_valid  setup             0.776      0.839        +0.063
fast   tx0_tvalid     clock-to-output   0.965      1.015        +0.050
====== ============== ================= ========== ============ ===========

The clock-to-output margin is the 5% late derate of the arc, which your own
derate restores. The minimum clock-to-output arcs come out 5% shorter with the
early derate (-0.115 ns for ``tx0_tvalid`` at slow), which your own early
derate gives in the same way. On the sampled ``core_clk`` inputs the margin
reached 0.11 ns at slow, 0.07 ns at typical and 0.04 ns at fast, and on
``ring_in_valid`` 0.16, 0.10 and 0.06 ns (views of run network-64c; release
1.0's reached 0.24 ns at slow, with twice the insertion delay). It is about
5% of the capture clock's insertion delay plus the data delay inside the
block, so an input captured on the latest branch (1.96 ns at slow on the
sign-off parasitics, against a mean of 1.82 ns) needs about 0.01 ns more, an
estimate from that rule and not measured port by port. Keep that margin on
the setup and hold of every input, or time the ports flat.

A few more properties of the views need care:

* Setup and hold are single values. They do not follow the slew that your
  driver gives at the pin.
* VDD and VSS are pins of the Liberty cell without timing.
* The views are of functional mode only. Scan shift is timed inside the
  block by its flat sign-off, and at your side by the 10 ns budgets.

For flat timing of your own, read ``stowe_scr.v`` with the kit's Liberty and
read each corner's SPEF for the block's instance, for example
``read_spef -path u_scr stowe_scr_slow.spef`` in OpenSTA.

Checks and open items
---------------------

``scripts/check_views.sh`` (``make check-views``) fails on any of these:

* a view of the list above that is missing or empty
* a GDS whose single top cell is not ``stowe_scr``, or whose outline differs
  from the LEF's size
* a SPEF without the ``stowe_scr`` design, or with wire capacitance that does
  not fall from slow to typical to fast
* a power table without a generator line, or without a row, window and
  corner for each of the three workloads
* a Liberty file that does not parse, has another corner's voltage, or lacks
  a port of the netlist or the LEF or a supply pin
* a LEF whose supplies are not VDD and VSS on TopMetal1 alone, with a pin off
  the block edge, an obstruction missing on Metal1 to TopMetal1, or one on
  TopMetal2
* a loaded net of the netlist without parasitics in a corner's SPEF (the 152
  drivers without a load, the unused read data of the input buffers' write
  ports, carry none and are reported apart)
* an OpenSTA session that crashes, times out or ends without its pass line,
  fewer than 42 sampled arcs in all, or a model arc more than 10 ps from flat
  timing
* a ``tx0_tvalid`` clock-to-output that does not fall from slow to typical
  to fast, or a fast one above 0.75 of the slow one
* an SDC file in the views folder other than the six of the list above
* an SDC file that contains ``source``, ``-reference_pin``,
  ``set_driving_cell`` or ``set_load``, or lacks one of the commands that it
  must keep
* an SDC file that, read alone in OpenSTA after the kit's Liberty of its
  corner and ``stowe_scr.v``, stops ``read_sdc`` or gives a warning (a name
  that matches nothing gives one), whose clocks differ in name, period or
  port from ``constraints/``, or that leaves a port without a clock, a
  minimum and a maximum delay, case analysis or a maximum delay

``flow/views_tables.py`` also refuses power results that were made from
another final database than the views (it compares the database's SHA-256
with the one each power report names).

The check was seen to fail on a views folder with ``stowe_scr_typ.spef``
removed (the file check, the typical flat session, and 28 of 42 arcs
measured), on one
with the slow and fast SPEF swapped (the capacitance order and 26 arcs, by up
to 0.34 ns), and on views written with the outputs' 20 fF load of the SDC
(18 clock-to-output arcs, 31 to 93 ps late). ``flow/views.tcl`` therefore
drops that load and the input drivers before it writes the models.

The SDC sessions were seen to fail on a views folder with these files:

============================ ======================================= ====================================================
File                         Content                                 Failures
============================ ======================================= ====================================================
stowe_scr_shift_slow.sdc     ``constraints/stowe_scr_shift.sdc``     ``source``, ``set_driving_cell``, no
                             as copied into the views before         ``set_propagated_clock``, 464 ports without a delay
                                                                     that the check reads
stowe_scr_shift_typ.sdc      ``rx0_tvalid`` renamed ``rx9_tvalid``   two warnings (port not found), a delay on no port,
                                                                     ``rx0_tvalid`` without a delay
stowe_scr_shift_fast.sdc     ``create_clock`` of ``ring_clk``        49 warnings (clock not found), the missing clock,
                             removed                                 ``ring_clk`` unconstrained
stowe_scr_func_typ.sdc       an unknown option on ``set_max_fanout`` ``read_sdc`` stopped, and the typical flat session
stowe_scr_func.sdc           the old functional SDC, left beside     not one of the six files
                             the others
============================ ======================================= ====================================================

The old SDC read without a warning on a machine that has the sign-off
command, so only the check of the file's text finds the ``source`` there.

Not run or not judged:

* chip-level placement, routing or timing with these views, and any check of
  the LEF and GDS together at a chip level
* reading the SDC files in any timer other than OpenSTA
* the capture mode of scan (``scan_mode`` at 1, ``scan_en`` at 0), which no
  constraint file times, and test patterns, of which none were generated
* power and static drop at the slow and fast corners, and any peak or
  dynamic drop
* flat timing of every arc, since only seven ports are compared
* metal and active density: the block's GDS holds filler cells but no metal
  or active fill, and no sign-off run checked density, so the chip's fill
  and density check must cover the block's area
* the kit's extra DRC rule sets in the release run: the sign-off command
  leaves them out of a release run of over 10,000 cells, and they passed in
  the whole run of network-64c

The layout that these views describe is signed off. The whole sign-off run
of network-64c ended in SIGNOFF PASS with 29 checks passed: setup +0.126 ns
at the slow corner, hold +0.225, +0.142 and +0.073 ns at slow, typical and
fast in both modes, every clock pin within 150 ps at typical (worst
70.7 ps), port-register skew, slew and load, antennas, static IR drop, LVS
and DRC (the kit deck with its extra rule sets, no marker). The release run
release-1.1 on the same build passed 30 checks with nothing open.
