Release 1.1 clock network
=========================

Release 1.1 rebuilds the ``core_clk`` network of release 1.0 with the RTL,
constraints, outline, macros and pins unchanged. This record holds the
diagnosis of the 1.0 network, the tree-stage trials that set the new one, and
the builds made with it. Figures at the tree stage come from
``scripts/report_clock_groups.sh --placement`` (placement parasitics, slow
corner unless named) and ``scripts/report_clock_power.tcl`` (typical corner).

Diagnosis of the 1.0 network
----------------------------

The diagnosis was made on ``5_1_tree.odb`` of run release-64f, a clean
rebuild of the 1.0 commit ``4ca14b4``, which is the database after the tree
and before timing repair. The tree builder put a tree of sg13g2_buf_8 cells
under a root at the centre of the north band, passed through the nested
gates, and grew a second tree of up to four levels behind each large gate.
``flow/clock_balance.tcl`` then padded every branch to the latest register
with chains behind the gates. The stage count from the pin therefore ran
from 10 to 20:

====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Stages 10    11    12    13    14    15    16    17    18    19    20
====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Flops  15    0     35    280   499   272   1,356 2,102 1,549 461   14
====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The network held 2,080 buffers (100 ahead of the gates, 1,980 behind) and
330 sg13g2_dlygate4sd3_1 delay cells (3 ahead, 327 behind), with 145 gates
on ``core_clk``. Register arrivals ran from 2.224 to 3.811 ns (mean
3.609 ns). The earliest registers are the 15 that ``u_engine.u_gate_engine``
drives directly, 10 stages from the pin. The two largest groups sit behind
16 and 17 stages:

================================================== ========= ====== =====================
Gate                                               Registers Stages Arrival min/mean/max
================================================== ========= ====== =====================
``u_engine.u_lanes.g_pair[0].u_first.u_gate_line`` 1,104     16     3.585 / 3.609 / 3.642
``u_engine.u_stage1.u_gate_line``                  1,056     17     3.542 / 3.556 / 3.569
``u_engine.u_gate_engine`` (its own registers)     15        10     2.224 / 2.242 / 2.264
================================================== ========= ====== =====================

A register of the largest group is reached over six tree buffers to
``u_gate_engine``, three more to its own gate (one a far-register buffer at
815 um of net), and four levels of the second tree below the gate (net
bounding boxes up to 1,010 um on the upper levels). The latest register,
``u_output.g_pacer[3].sending_reg``, is 6 tree levels to a gate of 24
registers, then four sg13g2_buf_4, three delay cells and a closing buffer
(``clock_balance_522`` to ``clock_balance_11``), 2.38 ns of padding behind
the gate. The cause is thus the depth below the gates: a large group needs
three or four buffer levels behind its gate, a small one none, and the
padding that matches them costs the insertion, the delay cells and the hold
buffers (1,273 at the tree stage of release-64f).

Tree-stage trials
-----------------

Each trial below is ``flow/cts.tcl`` with ``STOP_AFTER_TREE`` on
release-64f's ``4_place.odb``, which release 1.1 leaves unchanged, at
THREADS=8. Every trial reaches every register over one stage count.

.. list-table::
   :header-rows: 1

   * - Trial
     - Stages
     - Mean (ns)
     - Spread (ns)
     - Ungated at idle (mW)
     - Next change
   * - tree-1.1a: 16 taps, each gate drives its leaves
     - 6
     - not timed
     - not timed
     - not run
     - 32 taps
   * - tree-1.1b: 32 taps, each gate drives its leaves
     - 7
     - 1.955
     - 0.948
     - not run
     - a driver behind each gate
   * - tree-1.1c: a driver behind each gate, SRAM tree of its own
     - 8
     - 1.863
     - 0.320
     - 2.691
     - smaller taps and pair nodes, SRAMs on the trunk
   * - tree-1.1d: as built
     - 8
     - 1.926
     - 0.378
     - 2.080
     - none (build network-64a)

In tree-1.1a, with a 4 x 4 grid of taps and at most 16 heads a tile, 369
heads (gates, clones and buffers in a gate's place) did not fit, and the
overflow hung heads on taps up to 1,055 um away, so the trial was not timed.
In tree-1.1b each gate or clone drove its leaf buffers directly. The
sg13g2_slgcp_1 output (about 4.4 ns/pF at slow against 0.6 for
sg13g2_buf_8) took 0.625 ns into eight leaves, and its slew slowed the
leaves to 0.39 ns, while a buffer in a gate's place with one leaf took
0.23 ns for both. Registers then spread from 1.450 to 2.398 ns. In
tree-1.1c every gate drives one sg13g2_buf_8 beside it, so that each gate
sees the same light load, and the spread fell to 0.320 ns at one stage
more. The ungated network of tree-1.1c drew 2.691 mW, 0.44 mW above 1.0's
2.251 mW, most of it in the 36 sg13g2_buf_8 taps (0.775 mW) and the 19
sg13g2_buf_16 trunk cells (0.740 mW). Tree-1.1d takes sg13g2_buf_4 for the
taps, sg13g2_buf_8 for the pair nodes, widens the span of a cluster of
ungated registers to 400 um, and hangs each SRAM leaf on the nearest
quadrant node of the trunk in place of its own root and branch buffers. The
ungated network then draws 2.080 mW and the SRAMs lead without a delay cell.

Build network-64a
-----------------

Network-64a is ``make gds THREADS=8`` in ``build/flow`` at commit
``81c6c8f``, pinned to cores 0 to 7, from synthesis on (the settings file
changed, so every stage ran again; the placed database is that of
release-64f in content).

==================================== ================= =================
Figure (tree stage, slow)            Release-64f       Network-64a
==================================== ================= =================
Stages from the pin to every flop    10 to 20          8
Register arrival min/mean/max (ns)   2.224/3.609/3.811 1.648/1.926/2.027
Spread (ns)                          1.587             0.378
Port registers about their mean (ns) -0.335/+0.197     -0.200/+0.046
Clock-pin slew, worst (ps)           232.2             106.6
Delay cells in the network           330               0
Buffers in the network               2,080             1,594
Gates and clones                     145               336
Hold buffers at the tree stage       1,273             127
Ungated network at idle, typ (mW)    2.251             2.080
Whole network, gates open, typ (mW)  33.92             21.36
Tree stage run time                  563 s             207 s
==================================== ================= =================

The SRAM leads at slow, against the earliest register that drives each
macro, are 0.554 to 0.698 ns with no delay cell (target 0.6 ns; u_ibuf1 is
the least at 0.554 ns), and every SRAM input meets hold at the tree stage
after repair. Setup after the tree stage's repair is -0.02 ns on the flow
constraints, on ``scan_en`` into the SCE pin of ``u_gate_engine``, a path
that neither sign-off mode times (func holds ``scan_en`` at 0, shift runs at
40 ns). The 191 clones passed the sign-off command's ``equiv`` check on the
trial database (``signoff run --only equiv``, 6 of 6 items).

On the func constraints alone (a separate OpenROAD session on
``5_cts.odb``, slow corner, placement parasitics) setup is +0.145 ns and hold
+0.080 ns. The enable of ``u_gate_engine``, whose clock now arrives at
0.178 ns, keeps +0.563 ns.

At global route there is no overflow. Setup is -0.73 ns before repair and
-0.05 ns after it, again on ``scan_en`` into ``u_gate_engine``; hold is
+0.06 ns, and hold repair added no buffer (release-64f: 447).

Detailed routing took 27 minutes and ended with no violation (2,223 after
the first pass, none after the fifth).

The first ECO round then failed. The sign-off command's extraction of its
database (``6_4_parasitics``) found 24 of 49,241 loaded nets without full
parasitics, all of them trunk nets::

    FAIL  parasitics   0 of 3 items passed, 131 s
        fail slow_1p08V_125C: 24 of 49241 loaded nets have no or partial
        parasitics (unrouted or open?): clock_trunk_rest_2_4_3_clk,
        clock_trunk_rest_1_4_2_clk, clock_trunk_rest_2_6_0_clk, ...

The same nets had extracted in full from the routed database before the
ECO. In ``clock_trunk_rest_2_4_3_clk`` the ECO's incremental detailed route
had reworked the wire at the driver's pin and left the Metal3 run towards
two of its three taps without its last segment, so two tap inputs were
open. The trunk rule doubles the width as well as the spacing, while the
tree builder's rules of release 1.0, which went through both ECO rounds
unharmed, double only the spacing. Every ECO reroute, antenna rounds
included, now destroys the wires of the nets that carry a rule, so that the
router routes them afresh as it did in the main route (commit ``b680b79``).
The make of this build was then stopped by mistake during the second
round; that round's OpenROAD session ran on to its end and wrote
``6_5_eco.odb``, its log was checked for unmatched queries as make does,
and make went on from there (its stage time, 1,229 s, is missing from
``stage_times.txt``).

.. list-table::
   :header-rows: 1

   * - Stage of network-64a
     - Result
   * - Detailed route
     - 27 minutes, no violation
   * - First ECO round (second attempt)
     - 34 hold buffers, 136 nets rerouted, 56 diodes in two antenna rounds, 30 minutes
   * - Sign-off extraction after it
     - every loaded net annotated at all three corners
   * - Second ECO round, before repair
     - setup +0.128 ns, hold +0.077 ns, no slew or load violation
   * - Second ECO round
     - two engine taps to sg13g2_buf_8 (gate clock pins at 148.4 to 149.1 ps at typical against the round's 140 ps), 61 nets rerouted, 20 minutes

Whole sign-off run of network-64a
---------------------------------

``make signoff THREADS=8`` (pinned to cores 0 to 7) ran the whole sign-off
run with ``--record`` on the final database: SIGNOFF PASS, 29 checks passed
(N/A: frozen, rebuilt, levels, faults, record), DRC with the kit's extra rule
sets in 6,693 s. Every own check passed after it. The power workloads, the
views and the clock report had also been run once beside the sign-off run.
While the sign-off run was going, a make started by mistake with
``THREADS=4`` changed the stage hashes, and it and a second make at
``THREADS=8`` rebuilt stages 1 to 5 in the same folder until both were
stopped in the global route stage. They wrote byte-identical synthesis, placement and
tree databases and left the final database, DEF, netlist and GDS untouched
(file times before the sign-off run began); the global route stage's log of
this build is theirs. The ``runs/signoff.csv`` that this run wrote is kept
out of the repository until the clean rebuild writes its own.

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off run or own check)
     - Release-64f
     - Network-64a
   * - Setup slack, slow
     - +0.023 ns
     - +0.126 ns
   * - Hold slack, slow / typ / fast
     - +0.138 / +0.138 / +0.074 ns
     - +0.225 / +0.142 / +0.073 ns
   * - core_clk register arrivals, slow, sign-off
     - 2.035 to 3.834 ns, mean 3.469 ns
     - 1.534 to 1.963 ns, mean 1.823 ns
   * - Mean register arrival in the views, slow / typ / fast
     - 3.280 / 2.047 / 1.356 ns
     - 1.649 / 1.048 / 0.699 ns
   * - Port registers about their mean, slow
     - -0.311 / +0.340 ns
     - -0.186 / +0.063 ns
   * - Worst clock-pin slew, typical
     - 127.1 ps
     - 70.7 ps
   * - SRAM lead over the earliest driving register, slow
     - 0.236 to 0.515 ns (measured after the fact)
     - 0.567 to 0.691 ns
   * - Delay cells, buffers, gates in the network
     - 330, 2,081, 145
     - 0, 1,594, 336
   * - Power, full / idle / one pair (typical, estimates)
     - 63.27 / 8.65 (13.7%) / 23.22 (36.7%) mW
     - 58.45 / 7.27 (12.4%) / 21.83 (37.3%) mW
   * - Ungated network in the idle power report
     - 2.449 mW
     - 2.114 mW
   * - Placed cells, utilization, north band
     - 51,579, 65.0%, 57.6%
     - 49,170, 63.0%, 54.9%
   * - Cell area, wire length
     - 904,331 um2, 2.726 m
     - 859,576 um2, 2.591 m
   * - Stages to GDS, 8 threads
     - 126 min
     - 103 min for the stages kept, 136 min with the failed first ECO
       round

The ungated-network rows sum the sign-off power report's instances over the
list that ``scripts/report_clock_groups.sh`` writes
(``scripts/clock_network_power.py``). The idle share falls because the
ungated network draws less, the engine's trunk stops with
``u_gate_engine``, and no delay chains sit behind the gates that are open at
idle.

Not run on network-64a: the release bars (``signoff run --release``), which
compare with the committed ``runs/signoff.csv`` and belong to the clean
rebuild.

Clean build network-64c
-----------------------

Network-64c is ``make signoff THREADS=8`` in a fresh clone of ``b680b79``
with an empty build folder under ``/var/cache``, pinned to cores 8 to 14.
The clone was brought to ``c5a7456`` before its own checks; the commits
between change only scripts of the own checks and documents, so every
stage's inputs, and with them its hash, are those of ``b680b79``. Make ran
every stage from synthesis to GDS in 114 minutes (19:58 to 21:52; detailed
routing 36, the two ECO rounds 32 and 19, global routing 14). The
synthesis, placement and tree databases are byte-identical to those of
network-64a, and the final DEF and netlist are identical to network-64a's
(the GDS files differ only in their time stamps).

The machine's session ended 52 minutes into the whole sign-off run, after
its ``ir`` check had passed, and stopped the run. The checkout was then
brought to ``07f3577`` (documents only) and the same command,
``make signoff THREADS=8`` pinned to cores 8 to 14, was given again: make
found every stage's hash unchanged and rebuilt nothing, and went straight to
the whole sign-off run with ``--record``.

* Whole sign-off run: SIGNOFF PASS, 29 checks passed (N/A: frozen, rebuilt,
  levels, faults, record), DRC with the kit's extra rule sets among them;
  the run took 88 minutes (5,307 s), DRC being the last check to end. The
  ``runs/signoff.csv`` that it wrote is byte-identical to network-64a's,
  and is the one committed for release 1.1.
* Own checks after it: all eight passed (final floorplan, clock gating,
  scan shift simulation, four-state simulation, the three power workloads,
  crossbar latency, the views with the hand-off SDC files read alone, and
  the clock report by group, stage and SRAM), and make ended with SIGNOFF
  PASS as its last line. The views are byte-identical to network-64a's
  (the SPEF files apart from their date line), and the clock report gives
  the same figures to the last digit.
* Every figure of the before-and-after table of network-64a above is
  network-64c's too, but the run time: the ``runs/signoff.csv``, the views
  with their power table, the clock report, the final floorplan check and
  ``scripts/clock_network_power.py`` on the idle power report (2.114 mW)
  were compared.

Build network-64d
-----------------

Network-64d is the strict form of the release's clean build: one
``make signoff THREADS=8`` in a fresh clone of ``07f3577`` with an empty
build folder, pinned to cores 0 to 7, with network-64c's sign-off run on
the other cores beside it. Make ran every stage to GDS in 88 minutes (22:57
to 00:25). The synthesis, placement and tree databases are
byte-identical to network-64c's; the global-route and routed databases
differ (the global-route stage does not repeat bit for bit,
``runs/grt-repeatability.rst``), and the final DEF and netlist are identical
to network-64c's. The same command then ran the whole sign-off run with
``--record``: SIGNOFF PASS, 29 checks passed, DRC with the kit's extra rule
sets among them, in 88 minutes (5,292 s), and every own check passed after
it in 22 minutes, with SIGNOFF PASS as make's last line. The
``runs/signoff.csv`` that it wrote is byte-identical to network-64c's, the
views are byte-identical to network-64c's (the SPEF files apart from their
date line), and the view check and the clock report give the same figures.

Release-1.1b is the release bars on network-64d's build, run as release-1.1
was (``signoff run signoff/stowe_scr.toml -j 8 --release --out
build/signoff/release-11d``, its checkout brought to ``b93a5b8``, whose
``runs/signoff.csv`` equals the one that network-64d wrote): SIGNOFF PASS,
30 checks passed, nothing open, ``record`` 18 of 18 items, in 17 minutes.
Release 1.1 thus passed both its whole sign-off run and its release bars on
one uninterrupted ``make signoff THREADS=8`` of a clean checkout.

Release run release-1.1
-----------------------

Release-1.1 is ``signoff run signoff/stowe_scr.toml -j 8 --release --out
build/signoff/release-11`` in network-64c's checkout at ``b93a5b8``, whose
committed ``runs/signoff.csv`` is the one that network-64c's whole run
wrote, pinned to cores 8 to 14 beside network-64d. It ended in SIGNOFF
PASS, 30 checks passed (N/A: frozen, rebuilt, levels, faults), nothing
open, in 20 minutes; ``record`` passed 18 of 18 items, every figure equal
to the committed one. As in release-1.0, the command left the kit's extra
DRC rule sets out of this release run of over 10,000 cells and noted that
density was not checked; the extra rule sets passed in network-64c's whole
run.
