Stowe-SCR floorplan and clocking
================================

Stowe-SCR is placed as one flat level in IHP SG13G2. The die is a rectangle
of aspect 1.6 with its long side east-west. The seven SRAMs stand in three
rows: the input buffers along the north edge, the spectrum banks and the gain
table in a middle row, and the output buffers along the south edge. The
middle row sits low, so the core is split into a large north band, which
holds the engine, the input buffers' logic, the crossbar and the
configuration, and a south band of about 180 um for the output reorder, the
transmit ports and the pass-through bus.

Unless a table names another netlist, the figures come from the run in
``build/flow`` whose netlist ``1_synth.v`` has the SHA-256 prefix
``5488a2e6`` (POINTS = 64), run tie-sharing-64 in runs/.

Synthesis
---------

Yosys reads the file list of design.json with read_slang, keeps the
instantiated sg13g2_slgcp_1 clock gates and the SRAMs as black boxes, and
maps to the slow Liberty (slow_1p08V_125C) with ABC at a 7.5 ns delay
target. Flip-flops keep their register names with a ``_reg`` suffix. Every
flip-flop is a sg13g2_dfrbpq_1, so one without a reset gets a tie cell on
RESET_B. Buffers and tie cells are counted apart, and the buffers that ABC
adds are removed at the start of the floorplan.

================================= ==================== ==================
Figure                            POINTS = 128         POINTS = 64
================================= ==================== ==================
Netlist SHA-256 prefix            89a65fad             e0e29e1d
Cells, buffers and ties aside     45,684               37,033
Their area                        849,987 um2          610,387 um2
Cells with buffers and ties       96,885               52,601
Their area                        1,282,872 um2        727,127 um2
Flip-flops                        10,463               6,613
Clock gates                       187                  153
================================= ==================== ==================

ABC's area script (``abc_area.script``) maps for delay when it is given a
target, and it gave the faster logic here. The speed script was run once on
the same RTL at POINTS = 128 in a scratch folder (netlist ``4e4b409c``).

================================= ==================== ==================
Figure                            abc_area.script      abc_speed.script
================================= ==================== ==================
Cells, buffers and ties aside     45,684               54,942
Their area                        849,987 um2          963,467 um2
Worst setup slack at placement    -0.065 ns            -0.584 ns
Violating endpoints               1                    28
================================= ==================== ==================

Die and core
------------

The outline is fixed at 1,917.60 x 1,198.26 um (2,297,783 um2), the die that
gave 52% utilization at the first synthesis at POINTS = 64. It was sized
once, as below, and the figures are now set in ``flow/settings.tcl``
(``die_width_um``, ``die_height_um``) instead of being computed from each
synthesis. The specification holds the die area between 2,290,000 and
2,300,000 um2 from RTL freeze on, and a fixed outline keeps the macros, the
pins and the power grid where they are when the synthesized area moves by a
few cells. The floorplan stage fails if the synthesized cells and macros
would fill more than 55% of the fixed core. The cell area C is that of the
netlist after the buffers that ABC adds for fanout are removed, tie cells and
clock gates included. The macro area M is that of three single-port and four
two-port 256x32 SRAMs.

============================== =========================== ==============
Quantity                       Rule                        Value
============================== =========================== ==============
Cells after buffer removal and tie sharing                 38,145
Cell area C                                                622,292 um2
SRAM 1P 256x32                 416.64 x 118.78 um, 3 off   148,466 um2
SRAM 2P 256x32                 702.83 x 136.97 um, 4 off   385,066 um2
Macro area M                                               533,532 um2
Core area target, at sizing    (C + M) / 0.52              2,222,738 um2
Core margin                    12 um, rounded to rows      12.00 x 15.12 um
Die height H                   (1.6 H - 24)(H - 24) = core 1,198.26 um
Die width                      1.6 H on the site grid      1,917.60 um
Core                           die less the margins        1,893.60 x 1,168.02 um
Utilization                    (C + M) / core              52.26%
============================== =========================== ==============

The die height is rounded up to whole rows (3.78 um) and the width to whole
sites (0.48 um). No core ring is built, so the margin only has to hold the
pins.

Macros
------

Every SRAM is found by its wrapper instance and placed on the row and site
grid. Its signal pins lie along one long edge, which faces the logic that
drives it.

=========== =============================== ====== ================ ====== =========
Wrapper     Master                          Row    Location (um)    Orient Pins face
=========== =============================== ====== ================ ====== =========
u_ibuf0     RM_IHPSG13_2P_256x32_c2_bm_bist north  12.00, 1043.28   R0     south
u_ibuf1     RM_IHPSG13_2P_256x32_c2_bm_bist north  1202.40, 1043.28 R0     south
u_spec_even RM_IHPSG13_1P_256x32_c2_bm_bist middle 233.76, 192.78   MX     north
u_gain      RM_IHPSG13_1P_256x32_c2_bm_bist middle 750.24, 192.78   MX     north
u_spec_odd  RM_IHPSG13_1P_256x32_c2_bm_bist middle 1266.72, 192.78  MX     north
u_obuf_even RM_IHPSG13_2P_256x32_c2_bm_bist south  12.00, 15.12     MX     north
u_obuf_odd  RM_IHPSG13_2P_256x32_c2_bm_bist south  1202.40, 15.12   MX     north
=========== =============================== ====== ================ ====== =========

The north and south macros sit flush with the core corners. The middle row
is centred on the core, with 100 um between its macros, and its lower edge
is 180 um above the core edge, rounded down to a row (177.66 um). Note that
the gap has to be wider than the 75.6 um TopMetal1 pitch plus both halos,
because a narrower gap can leave the rails inside it without a strap above
them, and pdngen then stops with PDN-0179.

Every macro carries a 10 um halo on all sides. The rows under each macro and
its halo are cut (``cut_rows``), so no cell can be placed in a keep-out. The
kit needs no tap cells. The channel between the output buffers and the
middle row is 40.7 um tall, and the halos leave about 20 um of rows in it.

Pins
----

Signal pins are placed on Metal2 along the north and south edges and on
Metal3 along the west and east edges, one track apart.

==================================================== ====== ====== ==========================
Ports                                                Edge   Layer  Position (um)
==================================================== ====== ====== ==========================
rx0..3_tvalid, rx0..3_tdata, core_clk, ring_clk,     north  Metal2 x 929 to 988, centred
core_rst_n, ring_rst_n, ring_in_valid, ring_in_data
tx0..3_tvalid, tx0..3_tdata, ring_out_valid,         south  Metal2 x 918 to 999, centred
ring_out_data, scan_en, scan_mode, scan_in, scan_out
pt_in_valid, pt_in_data                              west   Metal3 y 190 to 244
pt_out_valid, pt_out_data                            east   Metal3 y 190 to 244
==================================================== ====== ====== ==========================

The pass-through group starts above the output buffer keep-out (y = 162 um)
and needs about 54 um for its 129 pins, so it reaches just above the top of
the south band.

Pass-through stages and repeaters
---------------------------------

The first pass-through stage (``u_pass.stage1_data`` and ``stage1_valid``)
is placed beside the ``pt_in`` pins at the west edge, and the second
(``u_pass.out_data`` and ``out_valid``) beside the ``pt_out`` pins at the
east edge, each in a block 170 um wide from the first row above the output
buffer keep-out, in the order of their pins. The 129 nets between the stages
cross the die through three columns of ``sg13g2_buf_4`` repeaters, which
``flow/pass_through.tcl`` inserts and fixes ahead of global placement: one
column beside the first stage, and one at each open end of the south band,
beside the output buffer SRAMs. The stage registers are freed after global
placement so that repair can size them, while the repeaters and the nets
between them are kept from repair.

The spacing comes from the wire's RC. Metal3 is the more resistive of the
two horizontal routing layers (1.54 Ohm/um and 0.183 fF/um in the
platform's RC), so a segment of at most 650 um has at most 1.0 kOhm and
119 fF, about 60 ps of wire delay, and less than half of the 300 fF output
limit of a flip-flop or a buffer. The longest segment is 628 um, between the
east column and the second stage, and the script stops if a segment exceeds
650 um.

When the placer chose the stages' places (run second-pass-64), both stages
gathered in the east, so the ``pt_in`` wires crossed the whole die with
repair and hold buffers on them. Two of those nets broke the antenna rule at
their hold buffers, one stage-1 output loaded 336.9 fF against 300 fF, and
the stage-1 registers spread over 700 um below one clock gate.

Bands and density
-----------------

The band edge is the lower edge of the middle row (y = 192.78 um). The north
band is everything above it, the middle row included, and the south band is
everything below it. Scan replacement, the spare groups and repair grow the
cell area before placement: each of the 6,657 functional flip-flops grows
from 49.0 um2 (sg13g2_dfrbpq_1) to 63.5 um2 (sg13g2_sdfrbpq_1), which adds
96,527 um2, the spare groups add 30,701 um2, and repair_design adds buffers
and larger cells. The figures below are those of run spares-64c.

============================================ ================================ =============
Quantity                                     Rule                             Value
============================================ ================================ =============
North band, gross                            1,893.60 x 990.36 um             1,875,346 um2
Input buffer keep-outs                       2 x 712.83 x 146.97 um           209,530 um2
Middle row keep-outs above the edge          3 x 436.64 x 128.78 um           168,690 um2
North rows after cut_rows                    from the database                1,486,284 um2
Cells at synthesis, all bands                C (floorplan.txt)                623,479 um2
Scan replacement                             6,657 x 14.5 um2                 96,527 um2
Spare groups, all bands                      83 groups                        30,701 um2
Spare groups in the north band               74 groups                        27,387 um2
Repair and pass-through buffers              the remainder of the placed area 78,630 um2
Placed cell area, all bands                  from the placed database         829,337 um2
North density, derived                       0.949 x placed area / north rows 53.0%
North density, placed                        from the floorplan check         53.0%
South density, placed                        from the placed database         38.0%
============================================ ================================ =============

The north band holds 94.9% of the placed cell area. Its density must stay
at or below 60%, and the placement report fails if it does not. Global
placement runs with a target density of 0.60, which keeps the cells from
packing more tightly anywhere in the band. The spare groups take 1.8 points
of the north band's density.

Spare groups
~~~~~~~~~~~~

``flow/spares.tcl`` places the spare groups of the specification after
global placement, while the cells can still move aside, and fixes them
(FIRM) before repair, legalization and the clock network. A group is laid
in two abutting rows about 52 um long (60 um in a gap group). Its target
spot is tried first and then spots within 100 um in order of distance, and
the first pair of rows that is free of fixed cells and other groups takes
it. The first three rows beyond the halo of every SRAM pin edge are kept
free of groups, because the SRAM pin buffers are placed there. Every logic,
delay and flip-flop data input is tied to one of the group's own tie-low
cells, eight loads at most. The figures below are those of run spares-64c.

=========== ====== ===================================================================
Kind        Groups Target
=========== ====== ===================================================================
ring        1      centre of the ``ring_clk`` registers behind a gate
gap         2      centre of each middle-row gap, between ``u_spec_even``, ``u_gain``
                   and ``u_spec_odd``
grid        72     centres of 13 x 8 tiles of 145.66 x 146.00 um that fall on rows;
                   29 of the 104 centres lie on SRAMs or their halos, and 3 lie within
                   75 um of the ring or a gap group, which takes their place
edge        4      four rows beyond the halo at the middle of an SRAM's pin edge,
                   where no group is within 75 um (both output buffers,
                   ``u_spec_even`` and ``u_spec_odd``)
query       4      the sampled row site farthest from every group, until all
                   sampled sites lie within 140 um; all four fell in the strips
                   between the output buffers and the middle row
=========== ====== ===================================================================

The sampling takes every tenth site of each row, so the query stops 10 um
short of the 150 um reach. The 83 groups hold 2,168 cells and 30,701 um2,
1.3% of the die. The floorplan check measured all 880,477 row sites of the
placed database: the worst, at (844.56, 326.97) um above ``u_gain``, is
126.5 um from a group's centre. With group ``spare_query_0`` removed in the
check's session (``CHECK_DROP_GROUP=spare_query_0``) the worst site moved
to (543.12, 164.43) um at 180.2 um, and the check failed.

South band fence
~~~~~~~~~~~~~~~~

The middle row blocks Metal2 to Metal4, so a vertical wire can cross it
only in the two gaps between its SRAMs. In run closure-64 the placer drew
the engine's last stages (``g_pair[1]`` and ``g_tail``) toward the output
reorder and left 135 engine cells below the gain SRAM. A multiplier net
from a cell above the SRAM to a register below it was routed round the SRAM
(163 fF, 2.08 ns of slew at the slow corner) and missed setup by 0.017 ns.

``flow/place_bands.tcl`` also puts placement blockages over every macro
halo and a blockage of at most 40% density over each strip between an
output buffer and the middle row, during global placement only. The global
placer does not see the halos, which hold no rows, and spread cells over
them. Legalization then packed those cells into the 20.7 um strip above
``u_obuf_even``, which reached 82% after placement and 92% after the clock
tree on the release 1.3 netlist, and global routing overflowed along it (run
spares-64b). With the blockages the strip is 74.7% dense after placement,
spare groups included, and the largest legalization move fell from 186 um
to 86 um (run spares-64c).

The same script fences the south band's own logic during global
placement: the cells of ``u_output`` and ``u_pass``, the pass-through
repeaters, and every cell whose loads all lie among them or at output ports
on the south edge. They form a group in an exclusive region below the band
edge, so every other cell is kept above it. The fence is taken away after
global placement, so that repair, legalization and the clock tree may
place buffers anywhere.

A fence the other way round, with the 37,000 north cells as the group and
the north band as its region, did not converge: the 753 cells left outside
still had an overflow of 0.76 after the placer's 5,000 iterations. With the
south set as the group, a trial placement at 8 threads (trial-r2, the flow
of commit ``11a8c60``) converged in 454 iterations and left no engine cell
below the band edge, at +0.243 ns of setup slack (+0.276 ns in closure-64,
without the fence).

Power grid
----------

The grid has one domain (VDD and VSS). Its block pins are the TopMetal1
straps, extended to the die edge, and nothing is drawn on TopMetal2.

============ ========== ======== ======== ========= ===========================================
Layer        Direction  Width    Pitch    Offset    Purpose
============ ========== ======== ======== ========= ===========================================
Metal1       horizontal 0.44 um  rows     none      cell rails
Metal5       horizontal 2.2 um   75.6 um  13.23 um  core straps
TopMetal1    vertical   2.2 um   75.6 um  13.6 um   core straps and block pins
Metal5       horizontal 2.0 um   20 um    10 um     straps over each SRAM (macro grid)
============ ========== ======== ======== ========= ===========================================

The rails reach TopMetal1 through via stacks. The Metal5 straps are offset to
lie midway between two rails, because a strap placed on a rail blocks that
rail's stack and pdngen leaves the rail open. Over each SRAM, the Metal5
straps cross its Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and are
joined to TopMetal1. The SRAM pins are tied to VDD and VSS by
``global_connect``. The pdn stage fails if any supply pin has no net or if
``check_power_grid`` finds an unconnected shape on either net.

Clocks and modes
----------------

``core_clk`` and ``ring_clk`` are asynchronous. The sign-off constraints
hold one mode each, and the flow reads a third file for repair.

=========================== ====================== =============== =============================
Item                        func                   shift           flow
=========================== ====================== =============== =============================
File                        stowe_scr_func         stowe_scr_shift stowe_scr_flow (sources func)
core_clk period             7.5 ns                 40 ns           7.5 ns
ring_clk period             40 ns                  40 ns           40 ns
core_clk uncertainty (ns)   0.225 / 0.05           1.2 / 0.05      as func
scan_en, scan_mode          0                      1               free, 2.0 ns input delay
rx, pt_in, tx, pt_out       3.0, 3.4, 3.75, 3.4 ns 10 ns           as func
ring_in, ring_out           18 ns                  10 ns           as func
scan_in[6:0], scan_out[6:0] 3.75 ns, core           10 ns, core     as func
scan_in[7], scan_out[7]     18 ns, ring            10 ns, ring     as func
=========================== ====================== =============== =============================

Every port budget counts from the mean clock arrival (``at_mean_arrival``),
every input is driven by sg13g2_buf_4 and every output carries 20 fF. Cell
and net delays are derated by 5% early and late, and the fanout limit is 8.

The exceptions bound paths instead of cutting them. Both reset pins feed
only their two-flop synchronizers in functional mode and are bounded to
7.5 ns. In shift they drive their domains directly and are bounded to 10 ns.
Paths between the two clocks are bounded to one core period in both
directions, because the request fields are held while ``req`` is high, the
acknowledge fields while ``ack`` is high, and ``req``, ``ack`` and
``core_ready`` each cross through a synchronizer. Each bound has its hold
check removed by ``set_false_path -hold``. No clock groups are used.

Each scan_out is driven by a functional register once the chains are
stitched, so it switches in func mode too. The scan ports are therefore timed
in func mode like the functional ports of their clock on the south edge.

The flow file leaves scan_en and scan_mode free. Under case analysis the
scan enable net is a constant, and repair_design leaves it unbuffered,
although it reaches every clock gate now and every flip-flop once the chains
are stitched. The flow file is used for placement and repair, so that this
net is buffered and the later hold repair sees the shift paths. Timing is
reported with the func file.

Scan chains and clock trees
---------------------------

The clock tree stage first stitches the scan chains (``flow/scan.tcl``, see
the verification document), then buffers every port and the scan enable.

The ``core_clk`` network is built by a script of its own
(``flow/clock_network.tcl``), not by the tree builder. Every register is
reached from the pin over the same eight stages, gates and buffers counted
alike:

===== ============================================== ========================
Stage Cell                                           Placed at
===== ============================================== ========================
1     ``u_engine.u_gate_engine`` for the engine, an  the core centre
      sg13g2_buf_1 in its place for the rest
2     trunk driver, sg13g2_buf_16                    the core centre
3     quadrant node, sg13g2_buf_16                   centre of 4 x 2 tiles
4     pair node, sg13g2_buf_8                        centre of 2 x 1 tiles
5     tap, sg13g2_buf_4 (up to four in a tile)       centre of its tile
6     the group's gate or a clone of it, or an       centre of its cluster
      sg13g2_buf_1 in a gate's place
7     gate driver, sg13g2_buf_8                      beside the gate
8     leaf, sg13g2_buf_2, up to 8 registers, or      centre of its registers
      sg13g2_buf_1 for a single register
===== ============================================== ========================

Up to release 1.3's build spares-64e the leaves were sg13g2_buf_4. There
they took 5.63 mW of the 60.31 mW at full load, and a leaf's load (at most
8 registers within 80 um, about 40 fF) is well within the reach of
sg13g2_buf_2 at the clock-pin slew limit. OpenSTA on spares-64e's final
database with its typical sign-off parasitics and full-load activity, the
leaves swapped, gave 58.81 mW at full load and 8.78 mW at idle, with the
worst clock-pin slew at 128 ps at typical (estimates, ``runs/spares.rst``).

The engine and the rest of the block get a trunk each, so that the engine's
distribution stops whenever ``u_gate_engine`` is closed. Each trunk is an H
over a grid of 8 x 4 equal tiles (236.7 x 292.0 um): a node drives the
centres of its four quadrants, or of its two halves once it is one tile
high, so that every tap lies at the same wire length from the root. Nodes
whose tiles serve no register are left out. The trunk nets (stages 2 to 4)
are routed on the rule ``clock_trunk``, at twice the width and spacing.

The registers behind each gate are split by location into clusters of at
most 64 and 200 um, then into leaves of at most 8 registers and 80 um, and a
cluster with more than 8 leaves is split again. The first cluster keeps the
gate, and every further cluster gets a clone named ``GATE_clone_N`` with the
gate's own enable and test enable. Registers behind no gate of their own
(51 under no gate, 15 behind ``u_gate_engine`` alone) are clustered the same
way, with a span of 400 um, and get an sg13g2_buf_1 in a gate's place. Each
head (gate, clone or buffer) hangs on the nearest tap of its trunk with room
left. Every gate drives a single sg13g2_buf_8 beside it, because the
sg13g2_slgcp_1 output is weak (about 4.4 ns/pF at slow against 0.6 ns/pF for
sg13g2_buf_8): driving its leaves directly, a gate took from 0.2 to 0.6 ns
with the number of leaves, and the registers spread over 0.95 ns (see
``runs/clock-network.rst``). ``ring_clk`` keeps the tree builder, given
``ring_clk`` and its gated nets alone.

Stage count and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty fanout limit of 8 binds every stage. The largest group,
``u_engine.u_lanes.g_pair[0].u_first.u_gate_line``, holds 1,104 registers.
Behind a single gate it would need three buffer levels (8\ :sup:`3` = 512 is
too few, 8\ :sup:`4` = 4,096 is enough), and a group of 8 registers none, so
the gates are cloned instead. A gate with its driver and 8 leaves serves at
most 8 x 8 = 64 registers, three stages from the tap, so the largest group
takes at least 18 clones. With the 200 um cluster span the network holds 191
clones over 145 gates and 23 buffers in a gate's place, that is 169 heads on
the engine trunk and 189 on the rest. At 8 heads a tap, each trunk needs 24
taps or more, which the 32 tiles give with room for crowded tiles. An H from
the root to 32 tiles takes three levels (driver, quadrant, pair), and the
root cell one more, so the count is 1 + 3 + 1 (tap) + 3 = 8 stages.

``scripts/clock_insertion_estimate.py`` predicts the insertion from the
Liberty tables of each corner, with Elmore wire delays on the platform's
clock wire, Metal4 at twice the width for the trunk and Metal4 for the pin's
net. It starts from an ideal edge at the pin, as the timing views do, walks
both trunks (``u_gate_engine`` or an sg13g2_buf_1 at the root) and weights
them by their registers (4,657 and 1,926). The first estimate took its loads
from the grid alone (6 heads a tap, 7 leaves a driver, star wires over the
tile and cluster spans) and gave 1.965 ns at slow, 0.316 ns above the views
of run network-64a: it overstated the wire below the taps about threefold
and the pin's net on the placement estimate's wire. The estimate now takes
the means of the network as built at the tree stage (5.2 heads and 254 um
of bounding box a tap, 3.1 leaves and 84 um a driver, 6.0 registers and
53 um a leaf). Both are estimates:

====== ================ ================== ===============================
Corner First estimate   Estimate, loads    Views of network-64a, mean
       (ns)             as built (ns)      register arrival (ns)
====== ================ ================== ===============================
slow   1.965            1.624              1.649
typ    1.336            1.071              1.048
fast   0.955            0.742              0.699
====== ================ ================== ===============================

The views' figures are from ``scripts/check_views.sh`` on the sign-off
parasitics of the final database, with an ideal edge at the pin.

Because ``u_gate_engine`` now sits at the root, its enable must arrive
before the pin's edge reaches the gate rather than before the registers'
clock, so its setup window loses about 1.7 ns at slow against the other
gates. At the tree stage of run network-64a (func constraints, slow corner,
placement parasitics) its enable arrives at 6.521 ns from
``u_engine.u_lanes.g_pair[0].g_twiddle.u_rotator.out_valid_reg`` through
five cells, against a required 7.083 ns with the gate's clock at 0.178 ns,
so the enable keeps 0.563 ns of slack. The only path into the gate that
failed on the flow constraints ends on its SCE pin from ``scan_en``, which
neither sign-off mode times.

Before repair, the clock tree stage also puts a buffer beside every SRAM
output that has loads, driving all of them, and beside every SRAM input that
logic drives, driving that pin alone (``flow/sram_pins.tcl``). Routed across
the die, the SRAM outputs otherwise drove up to 101.5 fF against their
64 fF limit, and three inputs slewed at up to 0.90 ns against 0.60 ns (run
first-pass-64); the short wire left on each pin also keeps the SRAM's input
gates clear of the antenna rule. Tie-driven SRAM pins share a tie cell with
their neighbours along the SRAM's edge (``flow/floorplan.tcl``).

The SRAM clock pins are taken off the core clock before the network is
built. Each SRAM then gets a leaf buffer (sg13g2_buf_8) beside its clock
pins, fed from the nearest quadrant node of the rest trunk, two levels above
the taps. Its clock then leads every register that drives its inputs,
because those registers sit four stages further down. The lead is measured
per macro at the slow corner against the earliest of those registers, and
sg13g2_buf_4 cells are added ahead of a leaf only while the lead exceeds
0.6 ns by a cell's delay (0.13 ns). The lead covers the SRAMs' slow-corner
hold times (0.85 to 0.98 ns) against a flip-flop's clock to output (about
0.46 ns), and read data gain the same time.

============================================ ===========================
Figure (run network-64a, tree stage, slow)   Value
============================================ ===========================
Stages from the pin to every register        8
Register arrivals min / mean / max           1.648 / 1.926 / 2.027 ns
Port registers about their mean              -0.200 / +0.046 ns
Gate clones, buffers in a gate's place       191, 23
Taps (engine, rest)                          33, 36
Delay cells in the network                   0
SRAM clock pins                              1.094 to 1.147 ns
SRAM lead over the earliest driving register 0.554 to 0.698 ns
Hold buffers inserted at this stage          127
============================================ ===========================

These figures rest on placement parasitics.

Running the flow
----------------

Run every target from the repository root. The build goes to
``build/flow`` (``build/flow-64`` with ``POINTS=64``). A stage runs again
only when the content of one of its inputs changes, and the thread count is
fixed by ``THREADS`` (default 4) so that a run repeats.

======================= ============================================================
Target                  Result
======================= ============================================================
make synth              1_synth.v, synth_stat.txt and synth_stat_logic.txt
make floorplan          2_floorplan.odb, floorplan.txt
make pdn                3_pdn.odb
make place              4_place.odb, place_worst.txt, place_paths.txt,
                        place_drv.txt, place_density.txt, place_density_map.csv
make images             4_place.png and 4_place_density.png
make check-floorplan    checks the placed database against flow/settings.tcl
make early              early sign-off, which must end in SIGNOFF PARTIAL
make ci-flow            place, check-floorplan and early
make cts                scan chains, port buffers, SRAM pin buffers, the
                        core_clk network, the ring_clk tree, repair at both
                        corners: 5_1_tree.odb, 5_cts.odb, scan_chains.txt
make grt                a diode beside each data input, global route,
                        repair (hold to the ECO margin of 0.08 ns),
                        antennas, fill: 6_1_grt.odb
make route              detailed route, at most 24 iterations: 6_route.odb
make eco                the sign-off command's parasitics of 6_route.odb at the
                        slow and fast corners, then the routed ECO:
                        6_3_eco.odb; the sign-off command's parasitics of
                        that, then a second round that repairs only below
                        the recheck margin, spaces an SRAM output net over
                        its load limit and strengthens the driver of a
                        register clock pin over 140 ps at typical:
                        6_5_eco.odb
make finish             from 6_5_eco.odb: 7_final.odb, 7_final.def, 7_final.v,
                        stowe_scr.lef, stowe_scr.spef
make gds                final.gds from the DEF and the kit's layouts
make signoff            the whole sign-off run and every own check
======================= ============================================================

Two runs of the place stage from the same ``3_pdn.odb`` at 4 threads wrote
identical DEF files.

``make synth POINTS=64`` synthesizes a copy of ``rtl/scr_pkg.sv`` with the
other transform length, so ``rtl/`` is never edited. ``STUBS=DIR`` takes a
missing unit from DIR, and ``EXTRA_RTL`` adds files that design.json does not
list yet.

A stage fails when a constraint or query matches nothing (an STA "not found"
warning in its log), when a macro lies outside the core, off the
manufacturing grid or within another macro's halo, when a supply pin is
unconnected after the grid or after repair, when an endpoint is
unconstrained, and when the north band is denser than 60%. The unconstrained
check passes the SCD and SCE pins of scan flip-flops that have no net yet,
and endpoints that a ``set_max_delay`` times.

Results at placement
--------------------

These figures come from the run named at the top (POINTS = 64) and, for
comparison, the same flow at POINTS = 128 (netlist ``89a65fad``), at the slow
corner (slow_1p08V_125C) with ideal clocks and placement parasitics.

============================= ================= =================
Figure                        POINTS = 64       POINTS = 128
============================= ================= =================
Placed cells                  43,147            62,547
Flip-flops (scan)             6,645             10,463
Clock gates                   153               187
Worst setup slack             +0.371 ns         -0.065 ns
Total negative slack          0                 -0.065 ns
Violating endpoints           0                 1
============================= ================= =================

At POINTS = 64 the worst path (+0.371 ns) runs inside a twiddle multiplier
of the engine (``u_engine.u_lanes.g_pair[0].g_twiddle.u_rotator``), from a
carry-save register to the rounded output, and the next ones through the
crossbar's gain multiplier. At POINTS = 128 the one failing path ran inside
a twiddle multiplier of the engine, within the placement goal of -0.375 ns.

Synthesis gives every constant pin its own tie cell, and most of them hold
the reset pin of a flip-flop that has no reset. The floorplan stage
therefore shares each tie cell among up to eight pins, the library's fanout
limit, grouped by pin name so that one cell serves neighbouring bits of a
register. At POINTS = 64 this replaces 6,693 tie cells by 838.
