Release 1.2: the saturation ECO
===============================

Release 1.2 adds the SATURATION register (0x0004) as a functional ECO on the
routed database of release 1.1. The base is the final database of
``build/flow``, which the release 1.1 flow rebuilds unchanged (network-64a's
build, the same DEF and netlist as network-64c). The patches are in
``eco/saturation/``, the netlist difference in ``flow/eco_diff.py``, the
physical change in ``flow/eco_saturation.tcl`` and the sign-off
configuration in ``signoff/stowe_scr_saturation.toml``. Every figure below
is at POINTS = 64 and ``THREADS=8``.

Development trials
------------------

Three trials of the ECO script ran on the base database before the build
below, in scratch folders outside ``build/``, with the patch table of the
same netlist difference.

* eco-trial-1, four starts in one folder. The first stopped at the first
  new net, whose synthesized name already existed in the database. The
  second had given the new registers' reset pins a copy of the reset bypass
  mux, because the netlist difference left their reset net out of its
  matching, and ``repair_design`` on the touched nets stopped (RSZ-3006)
  because their loads were held. The third, with the reset net reused and
  fanout kept under 8 by choosing buffered copies with room in place of
  ``repair_design``, routed to no violations and stopped at the antenna
  round on a name clash of its own procedures. Its gain flags lay between
  the crossbar and ``u_config``, on a leaf up to 279 um away, and two output
  event registers lay across the middle row from their logic.
* eco-trial-2, three starts. New cells now stay in the band of the register
  that they feed. After a fix to that code, the script routed to no
  violations twice and stopped in the antenna round, because the diode
  names of the release 1.1 ECO (``eco_diode_N``) were taken. The ECO's
  cells are now named ``saturation_*``, and a name that exists stops the
  script.
* eco-trial-3 ran to the end (173 cells added, 20 removed, none moved, one
  antenna round with 6 diodes). The script was edited while it ran, so its
  outputs were not used.

The plan's estimate (180 cells added, 20 removed, 400 nets rerouted) was
written from the netlist difference alone before the build below.

Build saturation-64a
--------------------

``make ECO=saturation gds THREADS=8`` on commit ``f0e0451`` in the
repository's build folder, beside the release 1.1 build that it starts
from. It took 20 minutes: synthesis of the patched RTL 80 s, the netlist
difference 17 s, the ECO stage 1,106 s (its detailed route and one antenna
round most of it) and the GDS 13 s.

The netlist difference found 12 new registers and 9 register inputs whose
function changed (``u_config.ack_rdata[7:0]`` and ``ack_code[1]``; the
structurally changed ``ack_rdata[11:8]`` were proven unchanged, and
``ack_rdata[15:12]`` and ``ack_code[0]`` are constant in both netlists). Of
the 393 nets of the new cones, 210 were proven equal to nets of the routed
netlist, so the patch holds 146 logic cells and loads 144 existing nets.

::

   eco: 20 cells of the old cones removed, 340 kept for other loads
   eco: u_config.saturation[0]_reg on clock_leaf_1071, 38.4 um away
   eco: u_output.output_event[0]_reg on clock_leaf_1067, 46.3 um away
   eco: 12 registers appended to chain 2 after u_output.g_pacer[1].read_position[1]_reg
   eco: 9 repeaters in the middle-row gaps
   eco: 48763 start cells held in place while legalizing
   eco: antenna round 1, 3 nets, 6 diodes
   eco: 173 cells added, 20 removed, 0 start cells moved, 343 nets with new or changed pins

The flags hang on three free leaves near ``u_config`` (four, three and one
flags) and the output event registers on two in the south band, each
register at most 62 um from its leaf. The nine
repeaters stand in the gap between ``u_spec_even`` and ``u_gain``: one on
each output event, one on each of the two shift connections of chain 2, and
three on buffered copies of the scan enable and reset that reach registers
across the row. ``runs/img/route_n64_saturation_a.png`` shows the routed
layout with every added cell marked by a black square, and
``runs/img/route_n64_saturation_a_zoom.png`` the area around them.

Checks on saturation-64a
------------------------

A run of the ECO's configuration with ``--only
frozen,goals,equiv,parasitics,slack,clocks,electrical`` (4.5 minutes, out
folder ``build/signoff/sat_quick``) passed every check but goals, which
lacked the bench and outline figures that such a run does not measure.

The whole sign-off run of ``signoff/stowe_scr_saturation.toml`` with
``--record`` (``-j 8``, 111 minutes, most of it the DRC with the kit's extra
rule sets) ended in SIGNOFF PASS with 30 checks; ``rebuilt``, ``levels``,
``faults`` and ``record`` did not apply, and the run wrote
``stowe_scr_saturation``'s 16 figures into ``runs/signoff.csv`` beside
``stowe_scr``'s, which it left as they were. Its first start was stopped
after 3 minutes, because ``power`` and ``ir`` could not find the workload
run, whose name the ``+cases`` plusarg had changed. Only the two new runs
take that plusarg now, and the run was started again.

::

   PASS  frozen       7 of 7 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  gatesim      24 of 24 items passed, 897 s
   PASS  rtl          6 of 6 items passed, 1013 s
   PASS  mutants      2 of 2 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 6672 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... power_mw=58.575 period_ns=7.5 setup_slack_ns=0.12172 hold_slack_ns=0.072055 ...
   SIGNOFF PASS stowe_scr_saturation: 30 passed; not applicable: rebuilt, levels, faults, record

Its goals read 167 cells added (at most 360), 20 removed (at most 40), 0
moved and 564 nets rerouted (at most 800). Static drop is 0.35% on VDD
(4.21 mV) and 0.11% on VSS, as in release 1.1, and the worst clock-pin slew
at typical 70.65 ps (estimates, typical).

The release bars of release 1.1 were run again on its build after these
changes (run release-1.1c, ``signoff run signoff/stowe_scr.toml --release``,
28 minutes beside the ECO's whole run): SIGNOFF PASS with 30 checks and
nothing open. The release bars on saturation-64a itself (run release-1.2a,
``signoff run signoff/stowe_scr_saturation.toml -j 8 --release``, 22
minutes) ended in SIGNOFF PASS with 31 checks, nothing open and every
figure within 2% of the rows that the whole run had recorded. The kit's
extra DRC rule sets are left out of a release run of this size, as in
release 1.1's.

The clean ``make signoff`` of both builds and the release bars after it are
in the section "Clean make signoff" below.

Own checks (``make ECO=saturation own-checks THREADS=8``, 25 minutes, beside
the whole run): every one passed.

==================== ============================================================================
Check                Result
==================== ============================================================================
check-final          49,323 placed cells, 63.1% of the core, north band 55.0% (at most 60%)
check-gating         6,578 of 6,657 flip-flops behind a clock gate, 98.8%
scan-sim             8 chains shifted with exact lengths: 941, 941, 953, 940, 940, 940, 940, 62
four-state           no data output with X bits on the patched RTL
power                58.575 mW full load; idle 7.358 mW (12.6%), one pair 21.928 mW (37.4%)
crossbar-latency     5 cycles on all 8 bins of the patched RTL
check-views          every view present, flat arcs matched; mean register arrival 1.645, 1.043
                     and 0.695 ns at slow, typical and fast
clock-report         all 6,595 ``core_clk`` registers at 8 stages; 1.534 to 1.964 ns at slow
                     (0.430 ns); worst clock-pin slew 70.7 ps at typical
==================== ============================================================================

Power is an estimate at the typical corner, from activity without cell
delays.

Build saturation-64b
--------------------

``make ECO=saturation gds THREADS=8`` in a fresh clone of commit
``7c16dc4``, with the release 1.1 build linked into its build folder, on the
other seven cores while the whole run below was in its DRC. It took 33
minutes (the ECO stage 1,837 s beside the DRC, against 1,106 s alone). Its
patch table, DEF, netlist, abstract and scan chains are byte-identical to
those of saturation-64a, so the ECO rebuilds exactly from committed files.

Clean make signoff: network-64e and saturation-64c
--------------------------------------------------

``make signoff THREADS=8`` in a fresh clone of commit ``6bc778c`` with an
empty build folder, on the whole machine (15 cores). It rebuilt the release
1.1 base (network-64e) and the ECO on it (saturation-64c), ran both
configurations with ``--record`` and every own check on each, and ended
with exit status 0 after 4 h 10 min in all::

   stowe_scr
   SIGNOFF PASS stowe_scr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     PASS check-final ... PASS clock-report (8 of 8)
   stowe_scr_saturation
   SIGNOFF PASS stowe_scr_saturation: 30 passed; not applicable: rebuilt, levels, faults, record
     PASS check-final ... PASS clock-report (8 of 8)
   signoff: 4 h 10 min in all

=============================== ============= ==================================================
Step                            Time (UTC)    Result
=============================== ============= ==================================================
Base build, network-64e         07:57 - 09:27 89 minutes; DEF, netlist and scan chain file
                                              byte-identical to the release 1.1 build
Base sign-off run, ``--record`` 09:27 - 11:00 SIGNOFF PASS, 29 checks, 93 minutes (DRC 5,576 s),
                                              beside the ECO's build and then its run
ECO build, saturation-64c       09:27 - 09:48 21 minutes; patch table, DEF, netlist, abstract and
                                              scan chain file byte-identical to saturation-64a's
ECO sign-off run, ``--record``  09:48 - 11:38 SIGNOFF PASS, 30 checks, 110 minutes (DRC 6,604 s)
Base own checks                 11:00 - 11:28 8 of 8 passed
ECO own checks                  11:38 - 12:07 8 of 8 passed
=============================== ============= ==================================================

Both runs wrote ``runs/signoff.csv`` byte for byte as committed, so the
figures of network-64e equal those of network-64c and the figures of
saturation-64c those of saturation-64a: setup +0.126 and +0.122 ns, hold
at fast +0.073 and +0.072 ns, 58.454 and 58.575 mW. The ECO's frozen
check read 167 cells added, 20 removed, 0 moved and 564 nets rerouted, and
its static drop 0.35% on VDD (4.21 mV). The own checks gave the figures of
the table under "Checks on saturation-64a" for the ECO, and those of
network-64c for the base (49,170 placed cells, gating 99.0%, 58.454 mW,
idle 12.4%, one pair 37.3%, chains of 941 and 940 flip-flops and 62).

The release bars then ran in the same clone, each with ``signoff run
CONFIG -j 7 --release`` and its own out folder: the base's from 11:28, once
its own checks had ended, beside the end of the ECO's run and then the
ECO's own checks, and the ECO's from 11:49, after the base's:

* release-1.1d, ``signoff/stowe_scr.toml`` on network-64e: SIGNOFF PASS
  with 30 checks, nothing open, and ``record`` 18 of 18 against
  ``runs/signoff.csv``; 21 minutes.
* release-1.2b, ``signoff/stowe_scr_saturation.toml`` on saturation-64c:
  SIGNOFF PASS with 31 checks, nothing open, and ``record`` 18 of 18
  against ``runs/signoff.csv``; 26 minutes.

A release run of over 10,000 cells leaves out the kit's extra DRC rule
sets, which both ``--record`` runs ran.

Before and after
----------------

=================================================== ============================= =============================
Figure                                              Release 1.1 (network-64c)     Release 1.2 (saturation-64a)
=================================================== ============================= =============================
Cells added, removed, start cells moved              none                          167, 20, 0 (frozen check;
                                                                                   173 with the 6 diodes)
Nets rerouted (frozen check)                        none                          564
Placed cells                                        49,170                        49,323
Flip-flops, ungated                                 6,645, 67                     6,657, 79
Stages from the pin to every register               8 (6,583)                     8 (6,595)
Setup slack at slow                                 +0.126 ns                     +0.122 ns
Hold at slow, typical, fast                         +0.225, +0.142, +0.073 ns     +0.224, +0.142, +0.072 ns
Earliest to latest register at slow                 0.429 ns                      0.430 ns
Mean register arrival at slow, typical, fast        1.649, 1.048, 0.699 ns        1.645, 1.043, 0.695 ns
Power at typical, full load (estimate)              58.45 mW                      58.575 mW
Idle, one pair, gating                              12.4%, 37.3%, 99.0%           12.6%, 37.4%, 98.8%
Scan chain 2                                        941                           953
Crossbar latency, transmit rate                     5, 12                         5, 12
ECO stage time                                      none                          18 minutes
=================================================== ============================= =============================

The saturation-64a column comes from its whole sign-off run and own checks.
