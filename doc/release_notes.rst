Stowe-SCR release notes
=======================

Release 1.4.1
-------------

Release 1.4.1 changes no cell or wire: the chip is release 1.4's, and
REVISION reads 0x0104. Each reset pin must now be low for at least 5 rising
edges of each clock, with both clocks running, and both pins low from the
start at power-up. At release 1.4's minimum, 3 edges of the pin's own clock,
a reset could cut the ring handshake between ``scr_ring_node`` and
``scr_config`` (rows R1 to R4 of ``doc/design_review.rst``). The release is
build reset-64a, a clean ``make signoff THREADS=8`` of commit ``f122907``,
recorded in ``runs/reset-lengths.rst``.

Content
~~~~~~~

============================== ==============================================================
Change                         Where
============================== ==============================================================
Minimum reset lengths          ``doc/plan.rst`` (Clocks and resets), derived from the
                               synchronizers and the handshake; ``doc/integration.rst``
Outcome of an access during    ``doc/interface.rst``: the result from before the reset
a core reset                   when the node takes the acknowledge, before or during it
Crossing reasons, SDC          both sign-off configurations; ``stowe_scr_func.sdc``
comments
Tests                          ``tests/unit/control/handshake_tb.sv`` (acknowledge and
                               request fields watched at the edges that take them, resets
                               swept over the handshake, four clock ratios); the four-state
                               run from power-up with a request held in the ring node; the
                               control unit test at the new minimum
Documents                      the interface document and the specification where they
                               misstated the design (pacing in terms of N, input pair write,
                               gain headroom, ring busy window, response time, STATUS,
                               COMMIT, ENABLE and truncated frames)
============================== ==============================================================

What was run
~~~~~~~~~~~~

* ``make signoff THREADS=8`` in a fresh clone of ``f122907`` with an empty
  build folder (reset-64a), 2 h 43 min, exit 0. The rebuilt release 1.3
  database equalled the committed fingerprint, and its whole sign-off run
  without ``--record`` passed with 31 checks, ``record`` against release
  1.3's figures included. The REVISION change's whole run with ``--record``
  passed with 30 checks (bench 16 of 16, gatesim 24 of 24, equiv 6 of 6,
  rtl 6 of 6, crossings 7 of 7, mutants 27 of 30 and 19 of 20, frozen 10
  of 10, DRC with the kit's extra rule sets in 4,201 s), and wrote the same
  figures to ``runs/signoff.csv`` as revision-64a. Every own check passed on both.
* The release bars on that build (release-1.4.1a, ``signoff run
  signoff/stowe_scr_revision.toml -j 7 --release``) with the
  ``runs/signoff.csv`` that its whole run wrote: SIGNOFF PASS, 31 checks,
  nothing open, ``record`` 18 of 18 items, in 14 minutes.
* The handshake testbench and the four-state run, with the new minimum and
  with the old one (``+old_rule``), on the RTL of ``f122907``.

Figures of reset-64a, equal to those of revision-64a: cells added,
removed, moved and resized 0, 120 nets rerouted; setup +0.338 ns at slow;
hold +0.205, +0.125 and +0.067 ns at slow, typical and fast; mean
``core_clk`` register arrival 1.660, 1.054 and 0.703 ns in the views; full
load 58.842 mW, idle 8.800 mW (14.96%), one pair 23.064 mW (39.2%), gating
97.6% (estimates at typical from the bench's activity).

What was not run
~~~~~~~~~~~~~~~~

* The top-level testbench and its cases are locked and still apply resets
  of 3 edges of the pin's own clock. The tests at the new minimum are the
  unit and four-state benches (``doc/verification.rst`` lists their limits).
* The rest of release 1.4's list below.

Release 1.4
-----------

Release 1.4 adds the read-only REVISION register (0x0005, reads 0x0104) as
the block's first metal-only change: on release 1.3's routed database, in
its spare cells, with no cell created, removed, moved or resized, fill and
diodes included. The release is build revision-64a, a clean ``make signoff
THREADS=8`` of commit ``a97e1f2``, which rebuilt release 1.3's database,
compared it with the committed fingerprint of spares-64f, made the change
on it and signed off both. The run records are in ``runs/revision.rst``, and
the routed layout with the used spares marked in
``runs/img/route_n64_revision.png``.

Content
~~~~~~~

============================== ==============================================================
Change                         Where
============================== ==============================================================
REVISION in the RTL            ``eco/revision/rtl.patch`` (``scr_config``), applied to a copy
                               in ``build/eco/revision/src``; the main RTL is release 1.3's
Tests and interface            ``eco/revision/test.patch`` (model, bench, control unit test)
                               and ``interface.patch`` (``doc/interface.rst``)
Gate-level patch               ``eco/revision/gates.txt``: 35 gates on register taps, made
                               from 38 spares of four groups by ``flow/eco_revision.tcl``
Base check                     ``eco/revision/base_1.3.fingerprint``, written by
                               ``scripts/base_fingerprint.tcl`` from spares-64f
Sign-off                       ``signoff/stowe_scr_revision.toml``: ``[frozen]`` on the
                               rebuilt 1.3 database keeps ports, pins, pin order, outline,
                               base layers and clock tree, and TopVia1 to TopMetal2
Own checks                     ``check-revision-ties`` (each minor bit's tie move by
                               gate-level simulation); ``check-final`` reads the used spares
Review                         rows F1 to F10 in ``doc/design_review.rst``, and row E8 for
                               release 1.3's leaf sizing, which that release left without one
============================== ==============================================================

Interface change
~~~~~~~~~~~~~~~~

REVISION at 0x0005 is the only change. Ports, pin shapes and positions, pin
order, outline, supply grid, scan chains (966, 966, 966, 966, 965, 965, 965
and 64) and the rest of the register map are release 1.3's. Releases 1.0 to
1.3 reject every access to 0x0005 with code 10.

Changed masks
~~~~~~~~~~~~~

Metal1 to Metal5 and Via1 to Via4 changed, so a release 1.4 chip needs
nine new masks. TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer
(each cell's master and place, fill and diodes included) are release 1.3's,
which the frozen check of the whole run held. The counts of nets with
changed shapes on each layer are in ``doc/integration.rst``.

What was run
~~~~~~~~~~~~

* ``make signoff THREADS=8`` in a fresh clone of ``a97e1f2`` with an empty
  build folder (revision-64a), 2 h 18 min, exit 0. The rebuilt release 1.3
  database equalled the committed fingerprint, and its whole sign-off run
  without ``--record`` passed with 31 checks, ``record`` against release
  1.3's figures included. The change's whole run with ``--record`` passed
  with 30 checks (bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, rtl 6 of
  6, mutants 27 of 30 and 19 of 20, frozen 10 of 10, DRC with the kit's
  extra rule sets). Every own check passed on both, nine on the change
  (``check-revision-ties`` among them).
* The release bars on that build (release-1.4a, ``signoff run
  signoff/stowe_scr_revision.toml -j 7 --release``) with the
  ``runs/signoff.csv`` that its whole run wrote: SIGNOFF PASS, 31 checks,
  nothing open, ``record`` 18 of 18 items, in 16 minutes.
* The trial runs revision-dev-1 to -9 on spares-64f's database, the rebuild
  base-64g, and a dry run of a second metal change
  (``runs/revision.rst``).

Figures of revision-64a: cells added, removed, moved and resized 0, 120
nets rerouted (estimate 250, goal at most 500); setup +0.338 ns at slow;
hold +0.205, +0.125 and +0.067 ns at slow, typical and fast; mean
``core_clk`` register arrival 1.660, 1.054 and 0.703 ns in the views; full
load 58.842 mW, idle 8.800 mW (14.96%), one pair 23.064 mW (39.2%), gating
97.6% (estimates at typical from the bench's activity); crossbar latency 5
cycles and transmit rate 12; scan chains unchanged, with the shift
simulation passed. Idle stays 0.04 points under its 15% limit.

What was not run
~~~~~~~~~~~~~~~~

* The chip-level checks and scan test patterns listed under release 1.0.
* The tie moves were simulated in the netlist only, at zero delay; no
  second metal revision has been routed. Its make path was shown by a dry
  run only.
* The power figures rest on the bench's zero-delay activity.
* ``flow/eco_revision.tcl`` has no step that mends a hold miss with a spare
  delay cell. The change had none (hold +0.067 ns at fast), so the step was
  not written, and a later change that misses hold needs it.
* The RTL decode's use of address bit 8 is not caught by the bench (see
  ``doc/verification.rst``).

How to reproduce
~~~~~~~~~~~~~~~~

From a clean checkout with an empty ``build/``::

    make signoff THREADS=8

builds release 1.3's database in ``build/flow`` and signs it off without
``--record``, so that its record check compares it with release 1.3's
figures, builds the change in ``build/eco/revision/flow`` and signs it off
with ``--record``, and runs every own check on each. ``make ECO=revision
views`` writes the release 1.4 views. Releases 1.0 to 1.3 build from their
own commits (``4ca14b4``, ``b93a5b8``, ``6bc778c`` and ``d6a5daf``) with the
same command.

Release 1.3
-----------

Release 1.3 is the block's next base-layer revision. The SATURATION register
of release 1.2 is now in the RTL, and spare cells are placed across the
block so that a later change can be made in Metal1 to Metal5 and their vias
alone. The block is built again from RTL at the same outline, pins and
targets, with ``make signoff`` building ``stowe_scr`` alone. The release is
build spares-64f, a clean ``make signoff THREADS=8`` of commit ``d6a5daf``;
the commits after it change only the README, ``doc/``, ``runs/`` and the
renewed ``runs/signoff.csv``. The run records are in ``runs/spares.rst``,
and the routed layout with the spare groups marked in
``runs/img/route_n64_spares_f.png``.

Content
~~~~~~~

============================== ==============================================================
Change                         Where
============================== ==============================================================
SATURATION in the source       ``eco/saturation/rtl.patch`` and ``test.patch`` applied to
                               ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
                               ``design.json``; function, register map, latency and rate
                               are release 1.2's
Spare groups                   83 groups of 26 cells (31 in a middle-row gap), 2,168 cells
                               and 30,701 um2 in all, placed and fixed by
                               ``flow/spares.tcl``; list in ``stowe_scr_spares.txt``
Spare flip-flops               166, one free-running and one gated in each group, at 8
                               stages on ``core_clk`` (5 on ``ring_clk`` for the ring group),
                               stitched by place into the chains; a gated spare joins a
                               leaf of the registers, and the free spares have branches of
                               their own with ``sg13g2_buf_1`` leaves
Clock leaves                   ``sg13g2_buf_2`` for a leaf of 2 to 8 registers and
                               ``sg13g2_buf_1`` for a single register, in place of
                               ``sg13g2_buf_4`` (``flow/settings.tcl``)
Placement                      blockages over the macro halos and the output buffer strips
                               during global placement (``flow/place_bands.tcl``)
Pins                           placed by the pin placer and checked against the frame of
                               release 1.2 (``constraints/stowe_scr_frame_1.2.def``)
Sign-off                       ``[frozen]`` keeps ports, pins, pin order and outline against
                               that frame
============================== ==============================================================

Interface change
~~~~~~~~~~~~~~~~

None at the pins or in the register map: ports, pin shapes and positions,
pin order, outline and supply grid are those of release 1.2, and every
register, its address and its timing are unchanged. The scan chains are
stitched again with the spare flip-flops, so their lengths change and test
patterns for release 1.2 do not fit release 1.3:

=============== ==== ==== ==== ==== ==== ==== ==== ================
Chain           0    1    2    3    4    5    6    7 (``ring_clk``)
=============== ==== ==== ==== ==== ==== ==== ==== ================
Release 1.2     941  941  953  940  940  940  940  62
Release 1.3     966  966  966  966  965  965  965  64
=============== ==== ==== ==== ==== ==== ==== ==== ================

What was run
~~~~~~~~~~~~

* ``make signoff THREADS=8`` in a fresh clone of ``d6a5daf`` with an empty
  build folder (spares-64f): the build, the whole sign-off run with
  ``--record`` (SIGNOFF PASS, 30 checks, DRC with the kit's extra rule
  sets) and all eight own checks, which passed, in 1 h 39 min.
* The release bars on that build (release-1.3b, ``signoff run
  signoff/stowe_scr.toml -j 7 --release``) with the ``runs/signoff.csv``
  that its whole run wrote: SIGNOFF PASS, 31 checks, nothing open,
  ``record`` 18 of 18 items, in 14 minutes.
* The builds before it: spares-64d (``d6f9b33``; idle 15.2% and a spare
  flip-flop left unfixed), spares-64e (``a83ce99``; every check passed,
  full load 60.31 mW) and the release bars on spares-64e (release-1.3a,
  SIGNOFF PASS).

Figures of spares-64f: setup +0.358 ns at slow; hold +0.205, +0.125 and +0.067 ns at slow,
typical and fast; mean ``core_clk`` register arrival 1.659, 1.054 and
0.703 ns in the views, within 0.014 ns of release 1.2; full load 58.822 mW,
idle 8.796 mW (14.95% of full load), one pair 23.058 mW (39.2%), gating
97.6% with the spares counted (estimates at typical from the bench's
activity). Full load at slow and fast is 49.761 and 72.155 mW, with a static
VDD drop of 0.42% (4.53 mV) and 0.39% (5.12 mV) (estimates).

What was not run
~~~~~~~~~~~~~~~~

* The chip-level checks and scan test patterns listed under release 1.0
  below; a spare cell has not been used in a change yet, so no metal-only
  change has been routed or signed off on this base.
* The SPICE or glitch-aware power: the power figures rest on zero-delay
  activity, and the slow and fast figures reuse the typical activity.
* No review row was written for the leaf sizing (``d6a5daf``), which came
  after the review of the spare plan (rows E1 to E7); its effect on slew,
  arrival and power is in ``runs/spares.rst``.

Idle power stands at 14.95% of full load, 0.05 points under its limit. A
later change that adds free-running logic, or removes gated load, can take
it over.

How to reproduce
~~~~~~~~~~~~~~~~

From a clean checkout with an empty ``build/``::

    make signoff THREADS=8

builds ``stowe_scr`` and runs its sign-off configuration with ``--record``
and every own check. Releases 1.0, 1.1 and 1.2 build from their own commits
(``4ca14b4``, ``b93a5b8`` and ``6bc778c``) in the same way. Release 1.2's
patches in ``eco/saturation/`` no longer apply to the source and stay as its
record.

Release 1.2
-----------

Release 1.2 adds the SATURATION status register (0x0004, RW1C) of
``doc/interface.rst``: four sticky flags for a gained bin of tx0 to tx3 at a
16-bit full-scale code and four for a transmit sample written at a 12-bit
full-scale code. It is made the way a late change is made to a signed-off
hard block. The RTL, testbench, cases, constraints and scripts of release
1.1 stay as they are, so the flow rebuilds release 1.1's final database,
and the change is two patches in ``eco/saturation/`` and a scripted
functional ECO on that database (``flow/eco_diff.py``,
``flow/eco_saturation.tcl``). The run records are in
``runs/saturation-eco.rst``, and the routed layout with the added cells
marked in ``runs/img/route_n64_saturation_a.png``.

The release is built from commit ``6bc778c``, whose ``make signoff`` ran
whole from a clean checkout. The commits after it change only the README,
``doc/`` and ``runs/``.

Content
~~~~~~~

============================== ==============================================================
Change                         Where
============================== ==============================================================
Flags, clear and read path     ``u_config``: ``saturation[7:0]`` on the free-running
                               ``core_clk``, an event wins over a clear, 0x0004 decoded
Gain events                    ``u_crossbar``: the engine source register, qualified by
                               ``src_valid``
Output events                  ``u_output``: the output buffer's write registers, qualified
                               by ``wr_en`` and registered at their source
                               (``output_event[3:0]``)
Scan                           the 12 new flip-flops at the end of chain 2 (953 long)
Layout                         167 cells and 6 antenna diodes added, 20 removed, no start
                               cell moved; 9 repeaters in the middle-row gap
============================== ==============================================================

Interface change
~~~~~~~~~~~~~~~~

Address 0x0004 was rejected with code 10 in releases 1.0 and 1.1, and is
accepted in release 1.2, where a read returns the flags in bits [7:0] and a
write clears the flags whose data bit is 1. A host must not send a clear
twice: after a lost write response it reads SATURATION again and clears only
the bits that the read shows. Chain 2 of the scan chains grows from 941 to
953 flip-flops, so test patterns for release 1.1 do not fit release 1.2.
The ports, pins, pin order, outline and supply grid are those of release
1.1, as the frozen check shows, and the clock arrivals at the block's
registers differ from release 1.1's by at most 0.013 ns (see
``doc/integration.rst``).

What was run
~~~~~~~~~~~~

* The patched testbench and model on the patched RTL (``make test`` runs
  ``function-eco`` in CI): 12 bench runs, the new ``saturation`` and
  ``saturation_reset`` runs with 62 and 9 checks among them, and the
  broken-RTL table of ``doc/verification.rst``.
* Build saturation-64a (``make ECO=saturation gds THREADS=8``, 20 minutes)
  and a run of the ECO's configuration with ``--only
  frozen,goals,equiv,parasitics,slack,clocks,electrical``.
* The whole sign-off run of ``signoff/stowe_scr_saturation.toml`` with
  ``--record`` on saturation-64a: SIGNOFF PASS with 30 checks in 111
  minutes, DRC with the kit's extra rule sets among them; setup +0.122 ns,
  hold +0.224, +0.142 and +0.072 ns at slow, typical and fast; 167 cells
  added, 20 removed, none moved and 564 nets rerouted.
* Build saturation-64b, the same ECO from a fresh clone of ``7c16dc4``,
  which gave a byte-identical DEF, netlist, abstract and scan chain file.
* Every own check of the ECO (``make ECO=saturation own-checks``): all
  passed, with 58.575 mW at full load, 12.6% idle, 37.4% for one pair,
  98.8% gating, chain lengths 941, 941, 953, 940, 940, 940, 940 and 62,
  crossbar latency 5, the views checked against flat timing, and every
  ``core_clk`` register at 8 stages.
* The release bars on the release 1.1 build after these changes (run
  release-1.1c, ``signoff run signoff/stowe_scr.toml --release``): SIGNOFF
  PASS with 30 checks and nothing open.
* The release bars on saturation-64a (run release-1.2a, ``signoff run
  signoff/stowe_scr_saturation.toml --release``): SIGNOFF PASS with 31
  checks and nothing open, every figure within 2% of ``runs/signoff.csv``.
* The release: ``make signoff THREADS=8`` in a fresh clone of commit
  ``6bc778c`` with an empty build folder, 4 h 10 min in all. It rebuilt the
  base (network-64e) with a DEF, netlist and scan chain file byte-identical
  to network-64c's, and the ECO (saturation-64c) with a patch table, DEF,
  netlist, abstract and scan chain file byte-identical to saturation-64a's.
  Both configurations ended in SIGNOFF PASS with ``--record`` (29 and 30
  checks, DRC with the kit's extra rule sets), every own check passed on
  each, and both runs wrote ``runs/signoff.csv`` byte for byte as
  committed.
* The release bars after it, in the same clone: release-1.1d
  (``signoff/stowe_scr.toml --release`` on network-64e) SIGNOFF PASS with 30
  checks, and release-1.2b (``signoff/stowe_scr_saturation.toml --release``
  on saturation-64c) SIGNOFF PASS with 31 checks, nothing open in either.

What was not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The items that releases 1.0 and 1.1 did not run (chip-level checks,
  density, scan capture and patterns, power and drop at the slow and fast
  corners) are not run for release 1.2 either.

Estimates
~~~~~~~~~

Power and static drop are estimates at the typical corner, with activity
from a run without cell delays.

Known weaknesses
~~~~~~~~~~~~~~~~

* The netlist difference finds its candidates from the structure of the
  two flattened RTL versions and proves each one with z3. It handles added
  registers and changed register data inputs only, and stops on anything
  else (a changed clock or reset, a removed register, a changed port).
* The exact-cycle bench checks rest on a SATURATION access taking as many
  cycles from the ring to the core as a COMMIT access; see
  ``doc/verification.rst`` for the other limits of the new tests.
* Release 1.1's weaknesses stand.

How to reproduce
~~~~~~~~~~~~~~~~

From a clean checkout of ``6bc778c`` with an empty ``build/``::

    make signoff THREADS=8

rebuilds both the base and the ECO and runs both sign-off configurations
with ``--record`` and every own check on each (4 h 10 min on 15 cores).
``make ECO=saturation gds THREADS=8`` builds the change alone on the release
1.1 build in ``build/flow``, building that first if it is missing.

Release 1.1
-----------

Release 1.1 keeps the RTL (frozen at ``813e196``), the constraints, the
outline, the macros, the pins and every limit of release 1.0, and rebuilds
the ``core_clk`` network. The tree builder's register tree and the delay
chains behind the clock gates are replaced by a designed network
(``flow/clock_network.tcl``, described in ``doc/floorplan.rst``): every
register is reached over eight stages, ``u_gate_engine`` sits at the root
and drives the engine's own trunk, an H trunk reaches 32 tap tiles at equal
wire length, and the larger gates are cloned so that each clone serves a
local cluster of at most 64 registers. The flow's netlist therefore holds
191 gate clones named ``GATE_clone_N``, each with its original's enable and
test enable. ``ring_clk`` keeps its tree. The new network halves the
insertion delay and lowers the power. It is pictured in
``runs/img/clock_network_64a.png``, and the routed layout of network-64a,
whose DEF and netlist network-64c rebuilt identically, in
``runs/img/route_n64_network_a.png``. The run records are in
``runs/clock-network.rst``.

Content
~~~~~~~

The release is built from the design, flow, constraints and sign-off
configuration of commit ``b93a5b8``, whose ``runs/signoff.csv`` holds the
figures of the whole sign-off run of network-64c. The flow last changed at
``b680b79``, and every stage's inputs are the same from there to
``b93a5b8``. The commits after ``b93a5b8`` and up to ``12dd0ac`` change only
the README, ``doc/`` and ``runs/``, and the release 1.2 commits after them
add the ECO's files and leave every stage input of ``build/flow`` as it is.
The views are those of release 1.0's list (below), rebuilt by
``make views``; the hand-off SDC files are now one per mode and corner with
the port budgets resolved, and read alone (``doc/integration.rst``).
``doc/integration.rst`` describes network-64c's views, with the 1.1 clock
table.

Interface change
~~~~~~~~~~~~~~~~

The mean ``core_clk`` register arrival in the views is 1.649, 1.048 and
0.699 ns at slow, typical and fast, against 3.280, 2.047 and 1.356 ns in
release 1.0. A chip balanced to release 1.0 must balance again to the 1.1
views: with the 1.1 block in its place, every ``core_clk`` output would
reach the chip about 1.6 ns early at slow and miss hold there, and every
input would lose that much setup. A hand-off SDC file of release 1.0 is
wrong for release 1.1 by the same change of arrival. The pins, the LEF
outline, the supply grid, the scan chains and the port budgets of the
specification are unchanged. The ``pt_in_data`` pins load the chip's driver
less (26 fF on average at slow, up to 46 fF, against 44 and 109 fF), since
the block's inputs need fewer hold buffers. ``ring_clk`` keeps its tree;
its arrivals in the hand-off files moved by about 0.01 ns at slow.

Targets and results
~~~~~~~~~~~~~~~~~~~

These are the release's own figures, measured on run network-64c with the
project's scripts or its whole sign-off run, against release-64f measured
the same way. Tree-stage figures are on placement parasitics, the others on
the sign-off parasitics of the final database, and the slow corner is meant
unless another is named. Network-64c's tree-stage database is
byte-identical to network-64a's, on which the tree-stage figures were first
taken, and every other figure below is the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 22 16

   * - Figure (``core_clk`` unless named)
     - Release 1.0 (release-64f)
     - Target
     - Release 1.1 (network-64c)
     - Measured by
   * - Stages from the pin to every register
     - 10 to 20
     - one count, derived in ``doc/floorplan.rst`` (8)
     - 8 for all 6,583, tree stage and final
     - ``scripts/report_clock_groups.sh``
   * - Mean register arrival at slow, views
     - 3.28 ns
     - at most 2.4 ns, within 0.2 ns of the derived figure
     - 1.649 ns; derived 1.624 ns (the first derivation, 1.965 ns, missed
       by 0.316 ns)
     - ``scripts/check_views.sh``,
       ``scripts/clock_insertion_estimate.py``
   * - Earliest to latest register at slow
     - 1.80 ns
     - at most 0.6 ns
     - 0.429 ns (1.534 to 1.963 ns, sign-off parasitics)
     - ``scripts/report_clock_groups.sh``
   * - Delay cells in the clock network
     - about 775 (330 dlygate cells in the final network)
     - at most 100
     - 0
     - ``scripts/report_clock_groups.sh``
   * - Hold buffers inserted at the tree stage
     - 1,273
     - at most 640
     - 127
     - ``5_cts.log``
   * - Ungated network at idle, typical, tree stage
     - 2.251 mW
     - at most 2.751 mW
     - 2.080 mW (estimate, network-64a's tree database)
     - ``scripts/report_clock_power.tcl``
   * - Power at typical, full load
     - 63.27 mW
     - at most 61.4 mW
     - 58.45 mW (estimate)
     - ``scripts/power_workloads.sh``
   * - Idle and one-pair ratios, gating share
     - 13.7%, 36.7%, 99.0%
     - at most 15%, 40%, at least 85%
     - 12.4%, 37.3%, 99.0%
     - ``scripts/power_workloads.sh``, ``scripts/check_gating.tcl``
   * - Setup slack at slow, whole sign-off run
     - +0.023 ns
     - at least +0.05 ns
     - +0.126 ns
     - whole sign-off run of network-64c
   * - Port registers about their mean, clock-pin slew at typical
     - 0.340 ns, 127.1 ps
     - at most 0.5 ns, 150 ps
     - 0.186 ns, 70.7 ps
     - ``scripts/report_clock_groups.sh``

Hold in the whole run of network-64c is +0.225, +0.142 and +0.073 ns at
slow, typical and fast, and the SRAMs lead the earliest register that drives
them by 0.567 to 0.691 ns at slow. 49,170 cells are placed (51,579 in
release 1.0), at 63.0% of the core with the north band at 54.9%. Every limit
of the specification passes in the same run. The rows of release 1.0's
table of targets (below) that come from the whole sign-off run all pass
again, and static drop is 0.35% on VDD and 0.11% on VSS (estimates,
typical).

Every release target of the table above and every limit of the
specification is met, and ``signoff/pending`` is empty. The checks
``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply in the
sign-off runs, since the configuration lists none.

What was run
~~~~~~~~~~~~

Each sign-off run is the machine's ``signoff`` command, version 1.6d, run
as installed.

* Clean build, run network-64c: ``make signoff THREADS=8`` in a fresh clone
  of ``b680b79`` with an empty build folder, every stage by make (114
  minutes to GDS). The end of a machine session stopped its first whole
  sign-off run after 52 minutes; the same command, given again in the same
  checkout (brought to ``07f3577``, documents only), rebuilt nothing and ran
  the whole sign-off run with ``--record``: SIGNOFF PASS, 29 checks passed,
  DRC with the kit's extra rule sets among them. Every own check passed
  after it: final floorplan figures, clock gating, scan shift simulation of
  the final netlist, four-state simulation, the three power workloads,
  crossbar latency, the views with the hand-off SDC files each read alone,
  and the clock report by group, stage and SRAM. Its ``runs/signoff.csv``
  is the committed one.
* Release run, run release-1.1: ``signoff run --release`` with an output
  folder of its own on network-64c's build, at commit ``b93a5b8``: SIGNOFF PASS, 30
  checks passed, nothing open, every figure within its bound of
  ``runs/signoff.csv`` (18 of 18 record items), 20 minutes. DRC ran without
  the kit's extra rule sets, which the command leaves out of a release run
  of over 10,000 cells, and the command notes that density was not checked.
* Uninterrupted clean build, run network-64d: one ``make signoff
  THREADS=8`` in a fresh clone of ``07f3577`` (the same stage inputs) with
  an empty build folder, run to its end without a stop: 88 minutes to GDS,
  the same DEF, netlist and views as network-64c, SIGNOFF PASS with 29
  checks in the whole run with ``--record``, every own check passed, and a
  ``runs/signoff.csv`` byte-identical to the committed one. The release
  bars on its build (run release-1.1b, at ``b93a5b8``): SIGNOFF PASS, 30
  checks passed, nothing open, 17 minutes.
* First build, run network-64a (``make gds`` and ``make signoff`` at
  ``THREADS=8`` in a working build folder): the same DEF and netlist as
  network-64c, SIGNOFF PASS and every own check passing, and the same
  ``runs/signoff.csv``. Its first ECO round had left 24 double-width trunk
  nets open; the fix (``b680b79``) is in every later build.
* The sign-off command's ``equiv`` check passed on the netlist with the 191
  gate clones, on the tree-stage database and in every whole run.
* ``make test`` in CI, passed.

Main figures of network-64c: setup +0.126 ns at slow, hold +0.225, +0.142
and +0.073 ns at slow, typical and fast in both modes, ``core_clk``
registers from 1.534 to 1.963 ns at slow over eight stages each, port
registers within 0.186 ns of their mean at slow, worst clock pin 70.7 ps at
typical, 49,170 placed cells at 63.0% of the core, static drop 0.35% on VDD
and 0.11% on VSS, and 58.45 mW at full load with 7.27 mW (12.4%) idle and
21.83 mW (37.3%) for one beam pair. The release's own targets and the
figures of release-64f beside them are in the table of targets and results
above.

Run times
~~~~~~~~~

In run network-64c the stages to GDS took 114 minutes (detailed routing 36,
the two ECO rounds 32 and 19), the whole sign-off run 88 and the own checks
25. In run network-64d, with network-64c's sign-off run beside it, the
stages to GDS took 88 minutes, the whole sign-off run 88 and the own checks
22. The release bars took 20 minutes in release-1.1 and 17 in
release-1.1b.

What was not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Everything that release 1.0 left out (below) is still left out.
* The kit's extra DRC rule sets in the release run, which the sign-off
  command leaves out of a release run of over 10,000 cells; they passed in
  the whole run of network-64c.

Estimates
~~~~~~~~~

As for release 1.0: the three power results, the static drop and the arc
margin rule of the integration guide are estimates. The ungated network
power at the tree stage (2.080 mW against 2.251 mW) is an estimate at the
typical corner on placement parasitics, and the derived insertion
(1.624 ns at slow) rests on a model of the network's loads
(``doc/floorplan.rst``).

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed are the ``core_clk`` network of one stage count with cloned gates,
the engine's own trunk and the SRAM leads per macro, its derivation, the
clock report by stage, gate and SRAM, the tree-stage power script, the
hand-off SDC files with resolved budgets, every release target, the clean
build network-64c with its whole sign-off run, own checks and renewed
``runs/signoff.csv``, and the release bars on its build (run release-1.1).
Also closed is the uninterrupted clean build network-64d with its whole
sign-off run, own checks and release bars (release-1.1b). Nothing of
release 1.1 is open.

Known weaknesses
~~~~~~~~~~~~~~~~

* The static VDD drop at the east edge is 4.21 mV against 3.50 mV in
  release 1.0, at the same point, although the block draws less; its cause
  was not found (``doc/integration.rst``).
* The SRAM leads over the earliest driving register are 0.567 to 0.691 ns
  at slow against an aim of 0.6 ns; they are set per macro by the quadrant
  node that each SRAM hangs on, with no finer trim.
* The first derivation of the insertion missed the views by 0.316 ns; the
  derivation in ``doc/floorplan.rst`` now rests on the as-built loads.
* The incremental detailed router left double-width trunk nets open, so the
  ECO reroutes them afresh. The trunk rule's width is kept.
* Release 1.0's open items and weaknesses below stand, except that 3 of the
  128 ``pt_in_data`` pins, not 43, load the chip's driver with more than
  40 fF (up to 46 fF), 189 of the 218 input diodes, not 214, stand more than
  50 um from their pins (up to 110 um), and setup is +0.126 ns against
  +0.023 ns.

How to reproduce
~~~~~~~~~~~~~~~~

From a clean checkout of ``b93a5b8`` with an empty ``build/``::

    make signoff THREADS=8

builds every stage to GDS, runs the whole sign-off run with ``--record`` and
then every own check. It rewrites ``runs/signoff.csv``, which network-64a,
network-64c and network-64d wrote byte for byte the same.
``signoff run signoff/stowe_scr.toml -j 8 --release --out
build/signoff/release`` on that build runs the release bars.

Release 1.0
-----------

Release 1.0 hands ``stowe_scr`` over as a hard block in IHP SG13G2: one flat
level of 1,917.60 x 1,198.26 um with seven 256x32 SRAMs, ``core_clk`` at
7.5 ns and ``ring_clk`` at 40 ns. These notes say what was run on it, with
the run that made each result, and what was not run. The run records are in
``runs/release.rst``, and the guide for placing the block in a chip is
``doc/integration.rst``.

Content
~~~~~~~

The release is built from the design, flow, constraints and sign-off
configuration of commit ``4ca14b4``: RTL frozen at commit ``813e196``, flow
of commit ``6833be2``. The commits after ``4ca14b4`` that precede release
1.1's work change only the README, ``doc/`` and ``runs/``.

========================= ====================================================
Item                      Where
========================= ====================================================
RTL                       ``rtl/``, top module ``stowe_scr``
Constraints               ``constraints/stowe_scr_func.sdc``,
                          ``constraints/stowe_scr_shift.sdc``
Sign-off configuration    ``signoff/stowe_scr.toml`` with the specification's
                          limits, ``signoff/pending`` empty
Flow                      ``Makefile`` and ``flow/``, ``make signoff``
Views                     ``make views``: GDS, LEF, netlist with scan, Liberty
                          and SPEF at slow, typical and fast, both SDC files,
                          the pin table and the power table, in
                          ``build/flow/views``
Documents                 specification (``doc/plan.rst``), interface,
                          floorplan, integration guide, verification notes
========================= ====================================================

``make views`` writes ``stowe_scr.gds``, ``stowe_scr.lef``, the netlist
``stowe_scr.v`` with scan, ``stowe_scr_{slow,typ,fast}.lib`` and ``.spef``,
both SDC files, ``stowe_scr_pins.txt`` and ``stowe_scr_power.txt`` into
``build/flow/views`` (the SDC files per mode and corner with resolved
budgets came with release 1.1). The views are built files and are not committed.
``make views`` rebuilds them from the final database, and
``make check-views`` checks them. For release 1.0, ``doc/integration.rst``
described release-64e's views.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures come from run release-64e (RTL of commit ``813e196``, flow of commit
``6833be2``, recorded in ``runs/release.rst``) unless the last column names
another run. "Whole sign-off run" is release-64e's run with ``--record``,
and the release run release-1.0 and the clean rebuild release-64f read the
same figures. Runs closure-64, second-pass-64 and first-pass-64 are the
earlier passes (``runs/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 26 22 30 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Transmit rate, sustained full load
     - exactly 12 cycles per sample
     - 12
     - whole sign-off run, bench run ``workload``
   * - Bench runs on RTL and netlists
     - all pass
     - 14 of 14 bench items, 20 of 20 gate-level items
     - whole sign-off run
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - passes (2 of 2 items)
     - whole sign-off run
   * - RTL line and branch coverage
     - 90%
     - passes (3 of 3 items)
     - whole sign-off run
   * - Equivalence, RTL match, crossings, structure
     - pass
     - pass
     - whole sign-off run
   * - Crossbar latency, bank address to engine input
     - at most 7 cycles
     - 5
     - ``scripts/check_crossbar_latency.sh``
   * - Die area
     - 2,290,000 to 2,300,000 um2
     - 2,297,783 um2 (1,917.60 x 1,198.26 um, fixed)
     - ``scripts/check_floorplan.tcl``
   * - Placed cells, final
     - measured size (``doc/plan.rst``)
     - 51,579, fill aside
     - ``scripts/check_floorplan.tcl`` on ``7_final.odb``
   * - Utilization, floorplan / final
     - 52% at the floorplan
     - 52.2% / 65.0%
     - ``scripts/check_floorplan.tcl``
   * - North band density, final
     - at most 60%
     - 57.6%
     - ``scripts/check_floorplan.tcl`` on ``7_final.odb``
   * - Setup slack, slow corner, routed
     - not negative
     - +0.023 ns
     - whole sign-off run
   * - Hold slack, slow / typical / fast, routed
     - not negative
     - +0.138 / +0.138 / +0.074 ns
     - whole sign-off run
   * - Clock-pin slew at typical
     - at most 150 ps
     - 127.1 ps worst (16 of 16 items pass); 167.49 ps at 4 of 6,645 pins
       in release-64d
     - whole sign-off run, ``scripts/report_clock_groups.sh``
   * - Port-register clock skew to the mean, slow / typical / fast
     - at most 0.5 ns
     - 0.340 / 0.221 / 0.190 ns
     - ``scripts/report_clock_groups.sh``
   * - Port-register clock skew
     - at most 0.5 ns
     - passes
     - whole sign-off run
   * - Slew and capacitance
     - Liberty limits
     - no pin over (worst SRAM output 59.4 of 64 fF)
     - whole sign-off run
   * - Antennas
     - none
     - none
     - whole sign-off run
   * - Static IR drop
     - 3% per rail
     - 0.29% VDD, 0.12% VSS (estimates, typical)
     - whole sign-off run
   * - Routing, LVS
     - clean
     - pass
     - whole sign-off run
   * - DRC (kit deck, extra rule sets included)
     - clean
     - no marker (87 minutes); no marker without the extra sets in
       release-1.0
     - whole sign-off run, release run
   * - Release bars
     - nothing open, figures within 2% of ``runs/signoff.csv``
     - SIGNOFF PASS, 30 checks, every figure equal
     - release run release-1.0
   * - Power at typical: full / idle / one beam pair
     - idle at most 15%, one pair at most 40% of full
     - 63.27 mW / 8.65 mW (13.7%) / 23.22 mW (36.7%) (estimates, typical
       only)
     - ``scripts/power_workloads.sh``
   * - Flip-flops behind clock gates
     - at least 85%
     - 99.0%
     - ``scripts/check_gating.tcl``
   * - Scan shift, 8 chains
     - exact lengths
     - passes
     - ``scripts/scan_shift_sim.sh``
   * - No unknown control output after reset
     - none
     - none
     - ``scripts/sim_four_state.sh``
   * - Hand-off views
     - every view present, arcs within 10 ps of flat timing
     - passes
     - ``scripts/check_views.sh``

Every target of the table above is met, and ``signoff/pending`` is empty.
The checks ``frozen``, ``rebuilt``, ``levels`` and ``faults`` do not apply
in the sign-off runs, since the configuration lists none.

What was run
~~~~~~~~~~~~

The runs below are on the layout of run release-64e, which the clean
rebuild release-64f built again with an identical GDS, DEF and netlist
(``runs/release.rst``). Each sign-off run is the machine's ``signoff``
command, version 1.6d, run as installed.

* Clean rebuild, run release-64f: ``make signoff THREADS=8`` in a fresh
  clone of ``4ca14b4`` with an empty build folder, every stage by make (126
  minutes to GDS). Its whole sign-off run with ``--record`` ended in SIGNOFF
  PASS, 29 checks passed, and wrote a ``runs/signoff.csv`` byte-identical to
  the committed one; every own check passed after it. The release bars on
  its build (``signoff run --release`` with an output folder of its own)
  ended in SIGNOFF PASS, 30 checks passed, nothing open.

* Whole sign-off run with ``--record``, run release-64e
  (``make signoff THREADS=8``): SIGNOFF PASS, 29 checks passed. It covered
  function (bench, coverage, mutants, gate-level runs), equivalence,
  structure, crossings, placement, grid, routing, antennas, power, static IR
  drop, DRC with the kit's extra rule sets, LVS, parasitics, timing in both
  modes at three corners, clocks, slew and load, and the constraints.
* Release run, run release-1.0
  (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``): SIGNOFF PASS, 30
  checks passed, nothing open. The same checks, with the figures compared
  with ``runs/signoff.csv``, and DRC without the kit's extra rule sets, which
  the command leaves out of a release run of over 10,000 cells.
* Own checks after each of the two runs, all passed: final floorplan
  figures, clock gating, scan shift simulation of the final netlist,
  four-state simulation, the three power workloads, crossbar latency, the
  views and the clock report by group.
* ``make test`` in CI, passed: model, unit tests and assertions, four-state
  simulation, bench, coverage and mutants by the sign-off command, and the
  flow to placement with the early sign-off run.

Main figures of release-64e, which the release runs and release-64f read
again: setup
+0.023 ns at the slow corner, hold +0.138, +0.138 and +0.074 ns at slow,
typical and fast in both modes, worst clock pin 127.1 ps at typical against
150 ps, port registers within 0.340 ns of their mean at slow against 0.5 ns,
51,579 placed cells at 65.0% of the core, static drop 0.29% on VDD, and
63.27 mW at full load with 8.65 mW (13.7%) idle and 23.22 mW (36.7%) for one
beam pair.

Run times
~~~~~~~~~

In run closure-64 at ``THREADS=8`` the stages to GDS took about 115 minutes
(detailed routing 42, the ECO 37), the whole sign-off run about 110 minutes
and the own checks about 20 more. In run release-64a, with a second build
beside it on the same machine, detailed routing took 53 minutes and the
first ECO round 98, most of it in three antenna rounds. In run release-64c,
alone on its machine, they took 51 and 48 minutes. In run release-64d the
stages to GDS took 145 minutes, the whole sign-off run 122 (its DRC 121)
and the own checks 22 on this machine. In run release-64f the stages to GDS
took 126 minutes and the whole sign-off run 133, with the release bars run
beside it. The release run release-1.0 took 19 minutes, since the sign-off
command leaves the kit's extra DRC rule sets out of a release run of this
size.

What was not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Any chip-level check with the views: placement, routing, timing, the
  antenna check of chip wires into the block's pins, and the LEF and GDS
  together.
* Metal and active density. The block's GDS has filler cells and no fill
  shapes, and no run checked density.
* The capture mode of scan (``scan_mode`` at 1 and ``scan_en`` at 0), which
  no constraint file times, and test patterns, of which none were generated.
* Power and static drop at the slow and fast corners, dynamic or peak drop,
  and glitch power.
* Flat timing of every port against the views: seven ports are compared at
  each corner.
* The flow's own LVS target (``make lvs``), which fails as installed; LVS is
  the sign-off command's.

Estimates
~~~~~~~~~

These figures rest on typical-only or abstract models and are estimates:
the three power results (typical corner, activity from a simulation without
cell delays), the static drop (typical corner, ideal supplies at the
TopMetal1 straps), and the arc margin rule of the integration guide for
inputs captured on the latest branch.

What is closed and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Closed are:

* the specification (``doc/plan.rst``), the interface
  (``doc/interface.rst``), the review table (``doc/design_review.rst``) and
  the bit-exact reference model
* the RTL (frozen at ``813e196``), the testbench, coverage and mutants in
  CI, unit assertions on the clock gate enables and multiplier operands
  (``tests/unit/gating``) and the four-state simulation in CI
* the constraints for the ``func`` and ``shift`` modes, and the fixed
  outline
* the flow from synthesis to GDS, described below
* the hand-off views with SPEF, the integration guide
  (``doc/integration.rst``) on release-64e's views and these release notes
* release-64e and the clean rebuild release-64f, which passed the whole
  sign-off run and the release bars

The flow places the pass-through stages at their edges with designed
repeaters (``flow/pass_through.tcl``). It stitches scan, puts buffers beside
the SRAM pins, builds the register tree with its balancing delay behind the
clock gates and the SRAM tree, repairs at both corners and routes on Metal2
to Metal5. A fence keeps the north band's logic out of the south band in
global placement. The tree stage adds far-register clock buffers, and a
diode is placed beside each data input. A routed ECO in two rounds on the
sign-off command's parasitics trims the port registers, adds far-sink clock
buffers, repairs slew, setup and hold with margins, and repairs antennas on
the final wires. The second round repairs only a figure under 0.03 ns,
spaces an SRAM output net over its load limit and strengthens the driver of
a register clock pin over 140 ps at typical.

Open are the items below, none of them a target of the specification.
Not built were designed repeaters in the middle-row gaps for the nets
between the engine and the output reorder, separate leaf buffers for the
port registers of each edge, and a change of the scan stitching order
between gated branches. Not run were any chip-level check with the views, a
density check (the block has no metal fill), scan capture mode and test
patterns, and power or drop at the slow and fast corners, as listed under
"What was not run or not judged" above. The weaknesses follow.

Known weaknesses
~~~~~~~~~~~~~~~~

* The global-route stage does not repeat bit for bit at 8 threads (its
  pin-access records differ between builds), although every stage has given
  the same figures in each clean build (``runs/grt-repeatability.rst``,
  ``runs/release.rst``).
* An ECO round's estimate of the nets that it changes is not trusted where
  they cross the middle row. A trial of the second round on closure-64's
  database estimated +0.084 ns where sign-off then read -0.004 ns.
* The tree stage hangs far-register buffers on a tree buffer with long wires;
  the second ECO round repairs the clock pins that this slows, but the tree
  stage does not size that buffer for its load.
* The nets between the engine and the output reorder cross the middle row in
  its two gaps and are left to repair, without designed repeaters.
* The engine's worst setup path closes only by the ECO's pin swap, at
  +0.023 ns.
* Separate leaf buffers for the port registers of each edge and a scan
  stitching order between gated branches were not built.
* 43 of the 128 ``pt_in_data`` pins load the chip's driver with more than
  40 fF (up to 109 fF), and 214 of the 218 input diodes stand more than
  50 um from their pins.
* The views are nominal at each corner (no derates) and their setup and hold
  do not follow the input slew (``doc/integration.rst``).
* Icarus 13 cannot read three engine files, so the four-state simulation
  runs a Yosys translation of the engine (``doc/verification.rst``).

How to reproduce
~~~~~~~~~~~~~~~~

From a clean checkout with an empty ``build/``::

    make signoff THREADS=8

builds every stage to GDS, runs the whole sign-off run with ``--record`` and
every own check, the views among them (``make views`` writes them and
``make check-views`` checks them). Keep ``THREADS``
the same between calls. The run times are given above.
