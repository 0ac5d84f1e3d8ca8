Stowe-SCR release notes
=======================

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
test enable. ``ring_clk`` keeps its tree. The run records are in
``runs/clock-network.rst``.

Content
~~~~~~~

The release is built from the design, flow, constraints and sign-off
configuration of commit ``b93a5b8``, whose ``runs/signoff.csv`` holds the
figures of the whole sign-off run of network-64c. The flow last changed at
``b680b79``, and every stage's inputs are the same from there to
``b93a5b8``. Commits after ``b93a5b8`` change only the README, ``doc/`` and
``runs/``. The views are those of release 1.0's list (below), rebuilt by
``make views``; the hand-off SDC files are now one per mode and corner with
the port budgets resolved, and read alone (``doc/integration.rst``).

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
figures of release-64f beside them are in the README.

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
* Release 1.0's weaknesses below stand, except that 3 of the 128
  ``pt_in_data`` pins, not 43, load the chip's driver with more than 40 fF,
  189 of the 218 input diodes, not 214, stand more than 50 um from their
  pins (up to 110 um), and setup is +0.126 ns against +0.023 ns.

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
of commit ``6833be2``. Commits after ``4ca14b4`` change only the README,
``doc/`` and ``runs/``.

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

The views are built files and are not committed. ``make views`` rebuilds
them from the final database, and ``make check-views`` checks them.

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

Known weaknesses
~~~~~~~~~~~~~~~~

* The global-route stage does not repeat bit for bit at 8 threads (its
  pin-access records differ between builds), although every stage has given
  the same figures in each clean build (``runs/grt-repeatability.rst``).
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
the same between calls. In release-64d the stages to GDS took 145 minutes,
the whole sign-off run 122 and the own checks 22 on this machine.
