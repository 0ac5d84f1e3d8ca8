Stowe-SCR runs
==============

Each row is one run of the flow in ``build/flow``, or of an ECO in
``build/eco/NAME``. Placement rows are at the
slow corner (slow_1p08V_125C) with the func constraints, ideal clocks and
placement parasitics. Routed rows come from the sign-off tool's timing with
extracted parasitics, worst over both modes; their DRC column gives the
detailed router's remaining markers. The records beside this file give the
cause and the decision of each run.

=================== ====== ========= ======== ======== ======= ======== ======= ==============================================
Run                 POINTS Stage     WNS (ns) TNS (ns) Hold    Overflow DRC     Area
=================== ====== ========= ======== ======== ======= ======== ======= ==============================================
first-synthesis-128 128    synthesis                                            45,684 cells, 849,987 um2 (no buffers or ties)
first-synthesis-64  64     synthesis                                            37,033 cells, 610,387 um2 (no buffers or ties)
trial-placement-128 128    placement -0.065   -0.065   not run not run  not run 62,547 placed cells, 1,169,022 um2
trial-placement-64  64     placement -0.200   -0.481   not run not run  not run 48,952 placed cells, 832,590 um2
gain-split-64       64     placement +0.478   0        not run not run  not run 48,949 placed cells, 831,987 um2
tie-sharing-64      64     placement +0.371   0        not run not run  not run 43,147 placed cells, 792,309 um2
first-pass-64 slow  64     routed    -0.070   -0.129   -0.106  0        2       65.2% of the core, fill aside
first-pass-64 typ   64     routed    passes            -0.119  0        2
first-pass-64 fast  64     routed    passes            -0.176  0        2
routed-eco-1 slow   64     ECO       -0.073   -0.133   passes  0        0
routed-eco-1 fast   64     ECO       passes            -0.020  0        0
second-pass ECO 1   64     ECO       -0.978   -3.016   passes  0        0
second-pass-64 slow 64     routed    +0.037   0        +0.066  0        0       64.2% of the core, fill aside
second-pass-64 typ  64     routed    passes            +0.040  0        0
second-pass-64 fast 64     routed    passes            -0.007  0        0
closure-64 ECO 1    64     ECO       -0.020   -0.020   passes  0        0
closure-64 slow     64     routed    -0.017   -0.017   +0.068  0        0       64.3% of the core, fill aside
closure-64 typ      64     routed    passes            +0.065  0        0
closure-64 fast     64     routed    passes            +0.039  0        0
release-64a place   64     placement +0.243   0        not run not run  not run fenced south band, trial-r2 (same flow)
release-64a GRT     64     global    -0.18    -1.31    +0.02   0        not run scan_en free; +0.21 with scan held (placement RC)
release-64a ECO 1   64     ECO       +0.198            -0.469  0        0       5 slew and 10 load violations
release-64c GRT     64     global    -0.20             +0.03   0        not run scan_en free; 218 input diodes (placement RC)
release-64c routed  64     routed    -0.57             -0.10   0        0       sign-off extraction before the ECO rounds
release-64c ECO 1   64     ECO       +0.017            +0.022  0        0       1 load violation; build lost at ECO 2
release-64d slow    64     routed    +0.027   0        +0.139  0        0       whole sign-off run; clock-pin slew 167 ps at typ
release-64d typ     64     routed    passes            +0.138  0        0
release-64d fast    64     routed    passes            +0.075  0        0
release-64e         64     routed    +0.023   0        +0.074  0        0       whole sign-off run, SIGNOFF PASS
release-1.0         64     routed    +0.023   0        +0.074  0        0       release run on release-64e, SIGNOFF PASS
release-64f         64     routed    +0.023   0        +0.074  0        0       clean rebuild, SIGNOFF PASS and release bars
network-64a tree    64     tree      -0.02    -0.02    +0.04   not run  not run 1.1 network, scan_en free; 127 hold buffers
network-64a GRT     64     global    -0.05    -0.05    +0.06   0        not run scan_en free (placement RC)
network-64a ECO 1   64     ECO       failed                    0        0       24 wide trunk nets left open
network-64a slow    64     routed    +0.126   0        +0.225  0        0       whole sign-off run, SIGNOFF PASS; 63.0%
network-64a typ     64     routed    passes            +0.142  0        0
network-64a fast    64     routed    passes            +0.073  0        0
network-64c         64     routed    +0.126   0        +0.073  0        0       clean build, SIGNOFF PASS, same DEF as 64a
release-1.1         64     routed    +0.126   0        +0.073  0        0       release bars on network-64c, SIGNOFF PASS
network-64d         64     routed    +0.126   0        +0.073  0        0       uninterrupted clean build, SIGNOFF PASS, same DEF
release-1.1b        64     routed    +0.126   0        +0.073  0        0       release bars on network-64d, SIGNOFF PASS
saturation-64a      64     ECO       +0.122   0        +0.072  0        0       release 1.2 ECO, whole run SIGNOFF PASS; 63.1%
saturation-64b      64     ECO       not run                   not run  not run fresh clone, same DEF and netlist as 64a
release-1.1c        64     routed    +0.126   0        +0.073  0        0       release bars on the 1.1 build, SIGNOFF PASS
release-1.2a        64     ECO       +0.122   0        +0.072  0        0       release bars on saturation-64a, SIGNOFF PASS
network-64e         64     routed    +0.126   0        +0.073  0        0       clean make signoff, SIGNOFF PASS, same DEF as 64c
saturation-64c      64     ECO       +0.122   0        +0.072  0        0       same make signoff, SIGNOFF PASS, same DEF as 64a
release-1.1d        64     routed    +0.126   0        +0.073  0        0       release bars on network-64e, SIGNOFF PASS
release-1.2b        64     ECO       +0.122   0        +0.072  0        0       release bars on saturation-64c, SIGNOFF PASS
spares-64a tree     64     tree      +0.06    0        +0.02   not run  not run 1.3 source, 86 spare groups (flow parasitics)
spares-64a GRT      64     global    not run                   637      not run stopped after 100 extra iterations; 637 in 3
spares-64b GRT      64     global    not run                   361      not run 83 groups; scratch route, 3 iterations
spares-64c tree     64     tree      +0.03    0        +0.03   not run  not run halo and strip blockages (flow parasitics)
spares-64c GRT      64     global    +0.02    0        +0.07   0        not run 4 extra iterations; stopped in detailed routing
spares-64d          64     routed    +0.201   0        +0.075  0        0       clean make signoff of d6f9b33, SIGNOFF PASS; 2 own checks fail
spares-64e tree     64     tree      +0.05    0        +0.03   not run  not run branches planned from the registers (flow parasitics)
spares-64e GRT      64     global    -0.12    -0.73    -0.03   0        not run after the repair's legalization (flow parasitics)
spares-64e          64     routed    +0.212   0        +0.066  0        0       clean make signoff of a83ce99, SIGNOFF PASS; 60.31 mW
release-1.3a        64     routed    +0.212   0        +0.066  0        0       release bars on spares-64e, SIGNOFF PASS
spares-64f tree     64     tree      +0.11    0        +0.04   not run  not run leaves sized to their load (flow parasitics)
spares-64f GRT      64     global    +0.01    0        -0.03   0        not run after the repair's legalization (flow parasitics)
spares-64f          64     routed    +0.358   0        +0.067  0        0       clean make signoff of d6a5daf, SIGNOFF PASS; release 1.3
release-1.3b        64     routed    +0.358   0        +0.067  0        0       release bars on spares-64f, SIGNOFF PASS
base-64g            64     routed    not run           not run 0        0       rebuild of release 1.3, fingerprint equal
revision-dev-3      64     metal ECO not run           not run 0        0       209 nets rerouted; Metal1 to Metal5 changed
revision-dev-4      64     metal ECO not run           not run 0        0       fill out while routing; 207 nets rerouted
revision-dev-6      64     metal ECO not run           not run 0        10      other nets held as special wires; router crash
revision-dev-7      64     metal ECO passes            passes  0        0       30 clock trunk nets open; parasitics failed
revision-dev-8      64     metal ECO passes            passes  0        0       equiv failed on ack_rdata[2] and [8]
revision-dev-9      64     metal ECO not run           not run 0        0       equiv, frozen, parasitics pass; 120 nets
revision-64a base   64     routed    +0.358   0        +0.067  0        0       clean make signoff of a97e1f2, base SIGNOFF PASS
revision-64a        64     metal ECO +0.338   0        +0.067  0        0       the change, SIGNOFF PASS; release 1.4
release-1.4a        64     metal ECO +0.338   0        +0.067  0        0       release bars on revision-64a, SIGNOFF PASS
reset-64a base      64     routed    +0.358   0        +0.067  0        0       clean make signoff of f122907, base SIGNOFF PASS
reset-64a           64     metal ECO +0.338   0        +0.067  0        0       the change, SIGNOFF PASS; release 1.4.1
release-1.4.1a      64     metal ECO +0.338   0        +0.067  0        0       release bars on reset-64a, SIGNOFF PASS
=================== ====== ========= ======== ======== ======= ======== ======= ==============================================

``signoff.csv`` is written by ``signoff run --record`` (``make signoff``). Its
``stowe_scr`` rows hold the figures of the whole sign-off run of
spares-64f, the release build of release 1.3, which ended in SIGNOFF PASS.
Its ``stowe_scr_revision`` rows hold the figures of the change's whole run
on revision-64a, the release build of release 1.4, which reset-64a, the
release build of release 1.4.1, wrote again unchanged; the base run of each
``make signoff`` compared the ``stowe_scr`` rows and left them as they were.
Its ``stowe_scr_saturation`` rows hold the figures of the whole sign-off
run of the release 1.2 ECO on saturation-64a; release 1.3 has no
configuration of that name, so no run reads them. Up to release 1.2 the
``stowe_scr`` rows were those of network-64c, the clean build of release
1.1, which network-64a, network-64d and the clean ``make signoff`` of
release 1.2 (network-64e and saturation-64c) wrote byte for byte. Release 1.0's file, from release-64e and
release-64f, is that of commit ``4ca14b4``.

Records:

* ``reset-lengths.rst``: release 1.4.1, the reset lengths in both clocks:
  the handshake and four-state tests with the old and the new minimum, the
  release build reset-64a and the release bars release-1.4.1a.
* ``revision.rst``: release 1.4, the REVISION register as a metal-only
  change: the base fingerprint and base-64g, the trial runs revision-dev-1
  to -9, the release build revision-64a, the release bars release-1.4a and
  a dry run of a second metal change.
* ``spares.rst``: release 1.3, the SATURATION register in the source and
  the spare groups: spares-64a, whose global routing did not converge,
  the scratch routes that traced the overflow to the strip above
  ``u_obuf_even``, spares-64b and spares-64c with the halo and strip
  blockages, the clean ``make signoff`` runs spares-64d, spares-64e and
  spares-64f (the release build), the clock branch and leaf estimates
  between them, and the release bars release-1.3a and release-1.3b.

* ``saturation-eco.rst``: release 1.2, the SATURATION register as a
  functional ECO on release 1.1's final database: the development trials
  of the ECO script, the build saturation-64a, its whole sign-off run and
  own checks, the identical rebuild saturation-64b, the release bars on
  the release 1.1 build (release-1.1c) and on saturation-64a, the clean
  ``make signoff`` of both builds (network-64e, saturation-64c) with the
  release bars after it (release-1.1d, release-1.2b), and the
  before-and-after table against network-64c.

* ``clock-network.rst``: release 1.1, the diagnosis of the 1.0 ``core_clk``
  tree, the tree-stage trials of the new network and the builds made with
  it: network-64a, the clean build network-64c, the release run
  release-1.1 on its build, the uninterrupted clean build network-64d and
  the release run release-1.1b on its build.

* ``release.rst``: clean builds of the flow with the south band fence
  and the second ECO round (release-64a, -64b), then with far-register
  buffers at the tree stage and diodes at the data inputs (release-64c,
  through the first ECO round, and release-64d), with the causes of the
  hold, slew and load misses that each first round left; release-64e,
  which passed sign-off, the release run release-1.0 on its build, the
  clean rebuild release-64f of the release commit and the closure table by
  class.

* ``closure.rst``: the closure pass from a clean clone, class by class:
  the pass-through stages and repeaters, antennas, hold, setup and clocks,
  with the remaining setup miss and its cause.

* ``grt-repeatability.rst``: ten builds of the global-route stage from the
  same tree database, compared step by step, and the settings tried.

* ``second-pass.rst``: the second pass to GDS, with the clock balance
  behind the gates, the SRAM pin buffers, the two routed ECOs, the whole
  sign-off run and the three power results.

* ``first-pass.rst``: the first pass to GDS and the whole sign-off run, with
  its misses, worst paths, own checks and the three power results.
* ``routed-eco-1.rst``: the first scripted ECO on the routed database and
  what it closed.
* ``first-synthesis.rst``: cell counts at both lengths and the choice of
  POINTS = 64.
* ``trial-placement.rst``: the designed floorplan, placed timing and band
  densities at both lengths, the gain multiplier split that closed placed
  setup timing at POINTS = 64, and the shared tie cells.

Pictures: ``img/route_n64_revision.png`` (routed layout of revision-64a,
release 1.4, with the used spares marked), ``img/route_n64_revision_zoom.png``
(the area around them), ``img/route_n64_spares_f.png`` (routed layout of spares-64f,
release 1.3, with the spare groups marked), ``img/route_n64_spares_f_gap.png``
(its west middle-row gap and group), ``img/route_n64_spares_d.png`` (routed layout of spares-64d with
the spare groups marked), ``img/route_n64_spares_d_gap.png`` (the west
middle-row gap and its group), ``img/route_n64_saturation_a.png`` and
``img/route_n64_saturation_a_zoom.png`` (routed layout of saturation-64a,
release 1.2, with every cell that the ECO added marked by a black square,
and the area around them), ``img/route_n64_network_a.png`` (routed layout of network-64a,
release 1.1's network), ``img/clock_network_64a.png`` (its ``core_clk``
network over the floorplan: trunks in red for the engine and blue for the
rest, tap nets in light colours, gates dark red, clones orange, buffers in a
gate's place green, SRAM leaves purple), ``img/route_n64_release_e.png`` (routed layout of release-64e, signed off,
identical to that of release-64f),
``img/route_n64_release_d.png`` (routed layout of release-64d),
``img/place_n64_fence.png`` (placed layout with the south band
fence, release-64a), ``img/route_n64_closure.png`` (routed layout of closure-64),
``img/route_n64_second.png`` (routed layout of second-pass-64),
``img/route_n64.png`` (routed layout of first-pass-64),
``img/place_n64.png`` (placed layout at POINTS = 64),
``img/place_density_n64.png`` (placement density map at POINTS = 64) and
``img/place_n128.png`` (placed layout at POINTS = 128).
