Release 1.3: spare cells and the source change
==============================================

These runs build release 1.3 from RTL: the SATURATION register in the
source, and the spare groups of the specification. Every run is at
POINTS = 64 and ``THREADS=8`` in ``build/flow``, on the netlist ``1_synth.v``
with SHA-256 prefix ``762ed0c3``, which is byte-identical to the synthesis
of release 1.2's ECO (saturation-64a). The bench, coverage and mutants on
the new source passed in run function-13a (mutants 27 of 30 and 19 of 20,
as in release 1.2).

spares-64a: groups placed, global routing did not converge
----------------------------------------------------------

The first build placed 86 groups (2,246 cells, 31,806 um2) and passed the
floorplan check. The clock tree stage ended at +0.06 ns setup and +0.02 ns
hold on the flow's parasitics. Global routing then ran two series of 50
extra iterations without clearing its overflow and was stopped. A scratch
global route of the same tree database with three congestion iterations
gave 637 overflows, against 2 for release 1.1's tree database
(network-64e) with the same settings::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          281604        100267           35.61%             0 /  3 / 204
    Metal3          374315        180959           48.34%             3 /  0 / 150
    Metal4          385745         21983            5.70%             0 /  4 / 130
    Metal5          445268         64904           14.58%             3 /  0 / 153

Most overflow lay along the pin edge of ``u_obuf_even``, in the strip
between it and the middle row, and at the south mouth of the west gap. Two
groups stood in each middle-row gap (a grid group and a gap group), and
three groups stood in the lowest rows of the strip, where the SRAM pin
buffers go.

spares-64b: fewer groups in the gaps and the pin rows, overflow remained
------------------------------------------------------------------------

The grid group within half a pitch of a gap or ring group was dropped, and
the first three rows beyond each SRAM pin edge's halo were kept free of
groups (83 groups). The scratch global route still gave 361 overflows, and
three more scratch routes found the cause elsewhere:

=========================================================== =========
Tree database                                               Overflow
=========================================================== =========
release 1.1 (network-64e)                                   2
spares-64a                                                  637
spares-64b                                                  361
spares-64b, strip groups removed before routing             312
spares-64b, every spare cell removed before routing         369
release 1.3 netlist placed without spares                   396
=========================================================== =========

The new netlist alone overflowed. Its placement packed the strip above
``u_obuf_even`` to 82.1% after placement and 92.2% after the clock tree,
against 79.2% for release 1.1, and the west gap to 82.2% against 69.9%,
while the south band's centre stayed at 22%. After global placement the
strip was only 57.6% dense: the global placer spreads cells over the macro
halos, which hold no rows, and legalization then moves them into the strip
(up to 186 um, against 84 um in release 1.1). The SATURATION compares add
their cells beside the write registers in that strip.

spares-64c: halo and strip blockages during global placement
------------------------------------------------------------

``flow/place_bands.tcl`` now puts blockages over every macro halo and a
blockage of at most 40% density over each strip above an output buffer,
and takes them away after global placement. A test placement with the halo
blockages alone gave 65.9% in the strip and 43.6% in the west gap after
legalization, with moves of 57 um at most. The build with both:

=============================== ================ ================ ================
Figure                          network-64e      spares-64b       spares-64c
=============================== ================ ================ ================
Strip above u_obuf_even, placed not measured     97.6% (tree)     74.7%
Largest legalization move       84 um            193 um           86 um
North band density, placed      not measured     53.4%            53.0%
Setup / hold after the tree     -0.02 / +0.04 ns +0.05 / +0.04 ns +0.03 / +0.03 ns
Global route extra iterations   7                over 100         4
Overflow after global route     0                not reached      0
=============================== ================ ================ ================

spares-64c was stopped in detailed routing to give its cores to the clean
build below, which runs the same flow from the same commit's sources.

Floorplan check and pins
------------------------

The floorplan check of spares-64c's placed database passed: 83 groups
(4 query, 4 edge, 72 grid, 1 ring, 2 gap) with no faults, a gap group in
both middle-row gaps, and the worst of 880,477 row sites 126.5 um from a
group's centre, at (844.56, 326.97) um. With ``spare_query_0`` removed in
the check's session the worst site was 180.2 um away, at (543.12, 164.43)
um, and the check failed::

    FAIL  spare reach            880477 row sites, the worst at (543.12, 164.43) is 180.2 um from a group centre, at most 150 um

The floorplan stage reported ``place_pins put 0 of 466 pins elsewhere than
constraints/stowe_scr_frame_1.2.def``. In a scratch session that moved
``core_clk`` by 4.8 um and ``pt_in_data[0]`` by 4.2 um after the pin
placer, the stage put both back from the frame, and with ``scan_en``
renamed in the netlist it stopped on the port difference. The frozen check
passed with this frame as its start on release 1.2's final database
(saturation-64c) and on release 1.1's (network-64e), 4 of 4 items each. A
frame without the macros was refused by the check (``start.v holds no cell
in stowe_scr``), so the frame holds the seven SRAMs as well.

Equivalence with the spares in
------------------------------

A run of ``--only equiv,rtl,structure,crossings,gatesim`` on a copy of
spares-64a's tree database (scan stitched, spares connected) passed
structure (6 of 6), equiv (6 of 6), crossings (7 of 7), rtl (6 of 6) and
gatesim (24 of 24), before any layout check ran on that build.

spares-64d: clean make signoff of the spare flow
-------------------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit ``d6f9b33`` with
an empty build folder. It built the same placement, tree and global route as
spares-64c (4 extra iterations, no overflow, +0.02 ns setup and +0.07 ns
hold after repair at global route), and the final database in 1 h 37 min
(15:05 to 16:42). Detailed routing ended with no marker and 20 antenna
violations, which the first ECO round mended with 54 diodes in two rounds;
that round started at +0.01 ns setup and +0.06 ns hold on the sign-off
parasitics, and the second round found +0.201 ns setup and +0.077 ns hold
and resized three clock tap buffers for clock-pin slew.

The final database holds the 83 groups and 2,168 spare cells, with all 166
spare flip-flops stitched: chains of 966, 966, 966, 966, 965, 965, 965 and
64 flip-flops, and the scan shift simulation passed on all eight. The gating
check counted 6,661 of 6,823 flip-flops behind a gate (97.6%), the 166
spares among them, 83 of those gated. An excerpt of the spare list
(``build/flow/spare_list.txt``, written by ``flow/spare_list.tcl``)::

    # flop NAME MASTER GROUP X Y CLOCK STAGES GATE ENABLE CHAIN POSITION
    group spare_gap_0 gap 700.32 253.26
    group spare_ring_0 ring 814.08 449.82
    cell spare_gap_0_buf_1 sg13g2_buf_4 spare_gap_0 694.56 253.26
    cell spare_gap_0_delay sg13g2_dlygate4sd3_1 spare_gap_0 690.24 253.26
    cell spare_gap_0_diode_0 sg13g2_antennanp spare_gap_0 709.92 253.26
    flop spare_gap_0_flop_free sg13g2_sdfrbpq_1 spare_gap_0 671.04 249.48 core_clk 8 none none 2 920
    flop spare_gap_0_flop_gated sg13g2_sdfrbpq_1 spare_gap_0 687.84 249.48 core_clk 8 u_engine.u_gate_port.u_cell_clone_2 net12176 2 923
    cell spare_gap_0_tie_high sg13g2_tiehi spare_gap_0 725.28 253.26

The routed layout with the groups marked is ``img/route_n64_spares_d.png``,
and the west middle-row gap with its group ``img/route_n64_spares_d_gap.png``.

Two own checks failed on this build:

* ``check-final``: the floorplan check found ``spare_grid_2_flop_free``
  PLACED instead of FIRM in the final database. It stood where placement
  had put it and kept its master, but its status had changed during repair
  at global route, so a later legalization could have moved it. The flow
  now fixes the spare cells again before every legalization and at the end
  of the tree, global-route and ECO stages (``flow/spare_fix.tcl``, commit
  ``9c76b7f``).
* ``power``: full load 60.561 mW against the 60.0 mW target of the
  release, and idle 9.195 mW, 15.2% of full load, over the limit of 15%.
  One pair took 23.801 mW (39.3%). Against release 1.2 (saturation-64a) idle
  rose by 1.84 mW, and the instances of the power report put it on the
  spares' clocking:

  ======================== ============= ============= ==========================
  Instances                1.2 idle (mW) 1.3 idle (mW) Cells, 1.2 and 1.3
  ======================== ============= ============= ==========================
  clock leaf buffers       0.511         1.015         1,105 and 1,229
  clock drive buffers      0.306         0.770         358 and 393
  clock tap buffers        0.637         0.811         69 and 77
  spare flip-flops         not present   0.495         166 in 1.3
  gate clones              0.111         0.200         191 and 225
  ======================== ============= ============= ==========================

  The 83 leaves, 9 drives and 9 heads that reach only spare flip-flops took
  0.747 mW at idle, 0.366 mW of it the internal power of the
  ``sg13g2_buf_4`` leaves, each of which drives one free-running spare.
  Those leaves are now ``sg13g2_buf_1`` and those drives ``sg13g2_buf_4``
  (commit ``c5070a9``). The change was checked through the tree stage
  (83 ``sg13g2_buf_1`` leaves and 9 ``sg13g2_buf_4`` drives, setup and
  hold +0.03 ns as before). To estimate its effect, the masters of those
  92 cells were swapped in a scratch copy of spares-64d's final database,
  and both databases were timed in OpenSTA with the sign-off run's typical
  SPEF, port constraints and activity of the idle and full-load runs. The
  unchanged database gave the sign-off figures exactly (9.1953 and
  60.5607 mW), and the swapped one 8.8416 and 60.1978 mW: idle 14.7% of
  full load, within the limit, and full load still 0.20 mW over the
  target. These are estimates on unchanged wires; a build of the changed
  flow has not run.

The whole sign-off run (``--record``, ``-j 7``) ran from 16:42 to 18:23
beside the own checks and ended in SIGNOFF PASS with 30 checks, among them
frozen (4 of 4), equiv and rtl (6 of 6 each), gatesim (24 of 24), mutants
(27 of 30 and 19 of 20, the same survivors as release 1.2), slack (39 of
39), clocks, electrical, routing, antenna, grid, power, ir, lvs and DRC
with the kit's extra rule sets (6,058 s, no item). Its ``--record`` rewrote
``runs/signoff.csv`` in the clone; that file is not committed, since two
own checks failed and the flow has changed since, so the committed file
stays release 1.2's. The sign-off timing and the own checks gave:

==================================== ============================ ============================
Figure                               Release 1.2 (saturation-64a) Release 1.3 (spares-64d)
==================================== ============================ ============================
Setup slack at slow, func            +0.122 ns                    +0.201 ns
Hold slack at slow, typ, fast        +0.224, +0.142, +0.072 ns    +0.228, +0.129, +0.075 ns
``core_clk`` registers at 8 stages   6,595                        6,759 (164 spares)
``core_clk`` mean arrival, views     1.645, 1.043, 0.695 ns       1.655, 1.053, 0.704 ns
Power at typical, full load          58.575 mW                    60.561 mW
Idle, one pair (shares of full)      12.6%, 37.4%                 15.2%, 39.3%
Gating share                         98.8%                        97.6%
Full load at slow, fast              not run                      51.139, 74.192 mW
VDD drop at slow, fast               not run                      0.37%, 0.34%
Scan chains                          941, 941, 953, 940 x 4, 62   966 x 4, 965 x 3, 64
Crossbar latency                     5 cycles                     5 cycles
Own checks                           8 of 8                       6 of 8 (check-final, power
                                                                  failed)
==================================== ============================ ============================

The corner power and drop figures are estimates (typical activity without
cell delays, drop fed over every supply pin). The view check passed and,
with ``ARRIVAL_REFERENCE`` 0.2 ns below release 1.2's, failed at every
corner. The clock report was run on this build's sign-off parasitics by
hand at 17:53, ahead of the ``make signoff`` step that runs it after the
sign-off run, and that step passed too: every ``core_clk`` register, the
164 spares included, is 8 stages from the pin, and the two ring group
flip-flops are 5 stages from ``ring_clk``. ``make signoff`` took 3 h 16 min
in all and exited with status 2, for the two failed own checks.

spares-64e-tree: the spare flip-flops out of the registers' branches
--------------------------------------------------------------------

The estimate above left full load 0.20 mW over its target, and the power
report of spares-64d showed where the rest of the rise from release 1.2
lay: in the sign-off power reports the clock network took 12.95 mW against
11.58 mW for saturation-64a (leaves, drives, taps and gate clones), the
spare flip-flops 0.75 mW, and the other logic
and registers 0.16 mW less. The gate clones rose from 191 to 225 and the
leaves from 1,098 to 1,222, because the clock network split each gate's
registers into branches together with the spare flip-flops on that gate,
and the free spares, 150 um apart, into branches with the free registers.
Of the gates that gained clones, 15 clones were on gates that hold a gated
spare. The free spares stand 257 um (median) from the nearest leaf of a
free register, so they keep branches of their own.

``flow/clock_network.tcl`` now plans each gate's branches from its
registers alone and joins each gated spare to a leaf that has room, and
gives the free spares a group of their own. Each variant was run through
the tree stage in a scratch build folder on spares-64d's synthesis and
placement (``make cts THREADS=8``), and the clock network's power was
estimated in OpenSTA with placement parasitics, the typical library and
spares-64d's full-load activity, with the same script for every database:

=========================================================== ====== ====== ========== ===============
Tree stage                                                  Clones Leaves Clock (mW) Outcome
=========================================================== ====== ====== ========== ===============
spares-64d (spares split with the registers)                225    1,222  13.57      built
Gated spares on the nearest leaf of their gate              211    1,199  12.94      24 leaves at 9
Only a leaf of the own gate with fewer than 8 registers     --     --     not run    stopped
Own gate's leaf with room, else split with the gate         218    1,216  not run    one 433 um away
Own gate's leaf with room within 80 um, else split          222    1,222  not run    46 split
Own gate within 80 um, any gate within 80 um, else split    221    1,220  13.37      14 split
Own gate within 80 um, any gate within 80 um, else nearest  211    1,199  12.95      kept
=========================================================== ====== ====== ========== ===============

The third variant stopped because the 16 leaves of a pass-through stage's
gate each hold 8 of its 128 registers. A leaf with 9 registers is over the
kit's fanout limit of 8.

In the kept variant (commit ``ca8b024``) all 81 gated ``core_clk`` spares
joined a leaf, 17 of them a leaf of another gate, the farthest 79 um from
its leaf within the 80 um reach and 345 um beyond it; no leaf drives more
than 8 registers, and the tree stage ended at +0.05 ns setup and +0.03 ns
hold on the flow's parasitics. The fanout repair found the same 28 fanout,
4 slew and 1 capacitance violations on data nets as spares-64d's. The
estimate's total for the database was 59.24 mW against 59.88 mW for
spares-64d's tree database; both are estimates on placement parasitics,
not the sign-off figure.

spares-64e: clean ``make signoff`` with the branches planned from the registers
-------------------------------------------------------------------------------

Spares-64e is ``make signoff THREADS=8`` in a fresh clone of ``a83ce99``
(the flow of ``ca8b024``) with an empty build folder, on a host where the
stages ran faster than for spares-64d. It took 1 h 38 min and exited with
status 0: the build 52 min (synthesis 32 s, placement 74 s, tree 91 s,
global route 292 s, detailed route 1,001 s, the two ECO rounds 872 s and
622 s), the sign-off run beside the own checks 45 min, the clock report
1 min.

* Tree stage: 211 gate clones and 1,199 leaves, all 81 joined gated spares
  on a leaf (17 of another gate, the farthest 345 um away), none split, as
  in the trial above; setup +0.05 and hold +0.03 ns on the flow's
  parasitics.
* Global route: the repair ended at +0.038 ns with 4 endpoints left, and
  its legalization (largest move 108.7 um) left setup at -0.12 ns and hold
  at -0.03 ns on the flow's parasitics; the repair's first worst endpoint
  was the SCE pin of ``spare_grid_71_flop_gated``. Spares-64d ended this
  stage at +0.02 and +0.07 ns.
* ECO rounds on the sign-off extraction: setup +0.210 ns and hold +0.073
  ns before the last round, two tap buffers raised from ``sg13g2_buf_4``
  to ``sg13g2_buf_8`` for 14 clock pins over 140 ps at typical, and one
  antenna round of 5 diodes.
* Whole sign-off run (``--record``): SIGNOFF PASS, 30 checks passed, not
  applicable rebuilt, levels, faults and record; setup +0.212 ns at slow
  (func), hold +0.220, +0.137 and +0.066 ns at slow, typical and fast;
  worst clock-pin slew 79 ps at typical; DRC 0 markers in 2,701 s, the kit's
  extra rule sets included (the command noted that density was not
  checked); ``frozen`` 4 of 4.
* Own checks: all eight passed. The floorplan check of ``check-final``
  passed with every spare cell fixed; gating 6,661 of 6,823 flip-flops
  (97.6%), 166 spares counted; the scan shift simulation passed on chains
  of 966, 966, 966, 966, 965, 965, 965 and 64; the view check gave a mean
  ``core_clk`` register arrival of 1.661, 1.056 and 0.705 ns against
  release 1.2's 1.645, 1.043 and 0.695 ns; the clock report put all 6,759
  ``core_clk`` registers at 8 stages and the two ring spares at 5.
* Power at typical: full load 60.312 mW, idle 8.951 mW (14.8%), one pair
  23.572 mW (39.1%); full load at slow and fast 50.951 and 73.870 mW with
  a static VDD drop of 0.38% (4.13 mV) and 0.35% (4.67 mV), estimates.

Idle thus passes its limit, and full load is 0.25 mW below spares-64d's but
still 0.31 mW over the release's 60.0 mW target; the tree estimate had
promised 0.64 mW. In the sign-off power report (``instances.tsv``) the
registers took 29.37 mW, the SRAMs 5.28 mW, the
1,116 ``sg13g2_buf_4`` leaves 5.63 mW (2.60 mW of it internal), the 380
``sg13g2_buf_8`` drives 2.26 mW, the taps 1.51 mW, the 364 clock gates and
clones 1.26 mW, the trunks 1.12 mW and the spare flip-flops 0.74 mW; the
other logic took 12.21 mW.

Leaf buffers sized to their load
--------------------------------

The leaves are the largest part of the clock network, and a leaf drives at
most 8 registers within 80 um. ``scripts/estimate_leaf_swap.tcl`` reads a
power workload of spares-64e (its final database, typical sign-off SPEF,
port constraints and activity) and gives the total power with the leaves
swapped; the wires stay as extracted, so these are estimates. The as-built
rows equal the sign-off figures. The rows for leaves of up to 3 and 5
registers, every leaf on ``buf_2`` and the last two rows came from an
uncommitted variant of the same script that also swaps the other cells:

================================================ ========== ========== ======= ======================
Cells swapped (spares-64e, typical)               Full (mW)  Idle (mW)  Idle    Worst slew
================================================ ========== ========== ======= ======================
None (as built)                                  60.312     8.952      14.8%   79 ps (sign-off)
Leaves of up to 3 registers to ``buf_2``         60.132     not run            not run
Leaves of up to 5 registers to ``buf_2``         59.967     not run            not run
Every leaf to ``buf_2``                          58.858     8.809      15.0%   128 ps
Every leaf to ``buf_2``, one register ``buf_1``  58.814     8.785      14.9%   128 ps
The same and the spare-only drives to ``buf_2``  58.761     8.735      14.9%   535 ps at a leaf input
The same and the rest trunk's taps to ``buf_2``  58.644     8.618      14.7%   242 ps at a gate clone
================================================ ========== ========== ======= ======================

One pair came to 23.050 mW (39.2%) with every leaf on ``buf_2`` and a
single register's leaf on ``buf_1``. The idle share rises, because most
leaves sit behind gates that are closed at idle, so their saving falls on
full load alone. Smaller spare-only drives and taps would lower idle too,
but their slews rule them out. The flow now sizes the leaves so
(``d6a5daf``): ``sg13g2_buf_2`` for a leaf of 2 to 8 registers and
``sg13g2_buf_1`` for a single register, which the tree stage on the same
placement gave to 103 leaves, with setup +0.11 and hold +0.04 ns on the
flow's parasitics (scratch build, not recorded further).

Release bars on spares-64e (release-1.3a)
-----------------------------------------

Release-1.3a is ``signoff run signoff/stowe_scr.toml -j 7 --release --out
build/signoff/release-1.3a`` in spares-64e's checkout, with the
``runs/signoff.csv`` that its whole run had just written: SIGNOFF PASS, 31
checks passed, nothing open, ``record`` 18 of 18 items, in 13 minutes. As
in earlier release runs, the command left the kit's extra DRC rule sets out
of this release run of over 10,000 cells; they passed in spares-64e's whole
run.

spares-64f: the release build, leaves sized to their load
---------------------------------------------------------

Spares-64f is ``make signoff THREADS=8`` in a fresh clone of ``d6a5daf``
with an empty build folder, started beside the release bars on spares-64e.
It took 1 h 39 min and exited with status 0: the build 48 min (tree 108 s,
global route 334 s, detailed route 1,069 s, the ECO rounds 666 s and
400 s), then the sign-off run beside the own checks, then the clock report.

* Tree stage: 211 gate clones and 1,199 leaves as in spares-64e, 103 of
  them for a single register on ``sg13g2_buf_1``; setup +0.11 and hold
  +0.04 ns on the flow's parasitics.
* Global route: +0.01 ns setup and -0.03 ns hold after the repair's
  legalization on the flow's parasitics, against -0.12 and -0.03 ns in
  spares-64e.
* ECO rounds on the sign-off extraction: setup +0.362 ns and hold +0.067
  ns before the last round, the same two tap buffers raised to
  ``sg13g2_buf_8`` for clock pins over 140 ps at typical, no antenna round.
* Whole sign-off run (``--record``): SIGNOFF PASS, 30 checks passed, not applicable rebuilt, levels, faults and record; setup +0.358 ns at slow
  (func), hold +0.205, +0.125 and +0.067 ns at slow, typical and fast; worst clock-pin slew
  128 ps at typical; DRC 0 markers in 3,042 s, the kit's extra rule sets included (the command noted that density was not checked); ``frozen`` 4 of 4.
* Own checks: all eight passed. The floorplan check passed with every spare
  fixed (83 groups, worst row site 126.5 um from a group); gating 6,661 of
  6,823 flip-flops (97.6%), 166 spares counted; the scan shift simulation
  passed on the same chain lengths as spares-64e; the view check gave a
  mean ``core_clk`` register arrival of 1.659, 1.054 and 0.703 ns (+0.014,
  +0.011 and +0.008 ns against release 1.2); the clock report put all
  6,759 ``core_clk`` registers at 8 stages and the two ring spares at 5.
* Power at typical: full load 58.822 mW, idle 8.796 mW (14.95%), one pair
  23.058 mW (39.2%); full load at slow and fast 49.761 and 72.155 mW with
  a static VDD drop of 0.42% (4.53 mV) and 0.39% (5.12 mV), estimates. The
  leaves took 4.64 mW at full load against 5.83 mW in spares-64e, and the
  estimate on spares-64e's database (58.814 mW, 14.9%) held within
  0.01 mW.

The placement report (``make place THREADS=8`` in the same build folder
after ``make signoff``, which ran only the report) gave a north band
density of 53.0% and a worst placed setup slack of +0.440 ns.

Release-1.3b is ``signoff run signoff/stowe_scr.toml -j 7 --release --out
build/signoff/release-1.3b`` in spares-64f's checkout, with the
``runs/signoff.csv`` that its whole run had written: SIGNOFF PASS, 31
checks passed, nothing open, ``record`` 18 of 18 items, in 14 minutes. The
command left the kit's extra DRC rule sets out of this release run, as in
release-1.3a; they passed in spares-64f's whole run. This file is the
committed ``runs/signoff.csv`` of release 1.3.

The spare list excerpt, from ``build/flow/spare_list.txt`` of spares-64f
(the ring group's flip-flops and the gated flip-flop whose leaf has the
slowest clock pin in the leaf estimate)::

    flop spare_ring_0_flop_free sg13g2_sdfrbpq_1 spare_ring_0 789.60 446.04 ring_clk 5 none none 7 14
    flop spare_ring_0_flop_gated sg13g2_sdfrbpq_1 spare_ring_0 806.40 446.04 ring_clk 5 u_ring.u_addr_high_gate.u_cell u_ring.u_addr_high_gate.enable 7 48
    flop spare_grid_4_flop_free sg13g2_sdfrbpq_1 spare_grid_4 1808.16 230.58 core_clk 8 none none 6 834
    flop spare_grid_4_flop_gated sg13g2_sdfrbpq_1 spare_grid_4 1824.96 230.58 core_clk 8 u_engine.u_lanes.g_pair\[1\].g_twiddle.u_rotator.u_gate_product.u_cell_clone_7 u_engine.u_lanes.g_pair\[1\].g_twiddle.u_rotator.in_valid 6 833

The routed layout with the groups marked is ``img/route_n64_spares_f.png``,
and the west middle-row gap with its group ``img/route_n64_spares_f_gap.png``.

Before and after against release 1.2
------------------------------------

========================================== ======================= ======================= =======================
Figure                                     saturation-64a (1.2)    spares-64e              spares-64f (1.3)
========================================== ======================= ======================= =======================
Commit                                     ``6bc778c``             ``a83ce99``             ``d6a5daf``
Synthesised cells                          53,200                  53,200                  53,200
Cell area                                  861,671 um2             892,217 um2             885,839 um2
Setup at slow, whole run                   +0.122 ns               +0.212 ns               +0.358 ns
Hold at slow, typical, fast                +0.224, +0.142, +0.072  +0.220, +0.137, +0.066  +0.205, +0.125, +0.067
Mean core_clk arrival, slow, typ, fast     1.645, 1.043, 0.695 ns  1.661, 1.056, 0.705 ns  1.659, 1.054, 0.703 ns
Gate clones, leaves                        191, 1,098              211, 1,199              211, 1,199
Full load, idle, one pair (mW)             58.575, 7.358, 21.928   60.312, 8.951, 23.572   58.822, 8.796, 23.058
Idle, one pair of full load                12.6%, 37.4%            14.8%, 39.1%            14.95%, 39.2%
Gating                                     98.8%                   97.6%                   97.6%
Scan chains                                941 to 953, 62          965 to 966, 64          965 to 966, 64
Spare groups                               none                    83                      83
Sign-off, own checks                       SIGNOFF PASS, all       SIGNOFF PASS, 8 of 8    SIGNOFF PASS, 8 of 8
Release bars                               release-1.2a, pass      release-1.3a, pass      release-1.3b, pass
========================================== ======================= ======================= =======================
