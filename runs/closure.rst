Closure pass
============

Run closure-64 took the RTL of commit ``813e196`` from a clean clone of
the repository, with an empty build folder, through ``make signoff
THREADS=8``. It answers the misses of run second-pass-64
(``second-pass.rst``) class by class: the pass-through wiring, the antennas
behind it, the slew and load misses, the routed hold and setup margins, and
the clock-pin slew and port-register skew.

How it ran
----------

``make signoff THREADS=8`` started in a clean clone of commit ``c0287ea``
and ran synthesis, floorplan, grid, placement, the clock tree stage, global
and detailed routing and the sign-off parasitics. While detailed routing
ran, a trial of the new ECO on the routed database of second-pass-64 stopped
with DRT-0352 after ``repair_antennas`` on detailed wires, so the ECO's
antenna repair was rewritten (commit ``5df971c``) and the clone was brought
to that commit before make reached the ECO. That first ECO's whole sign-off
run found one setup miss and six clock pins over the slew limit, so the run
was stopped, the ECO was changed again (commit ``85aaff5``), the clone was
brought to that commit, and ``make signoff THREADS=8`` ran again. Make reran
only the stages whose inputs had changed in content, the ECO and the stages
after it. Every stage was run by make, and no stage was run by hand.

==================== ============================================================
Stage                Result
==================== ============================================================
Synthesis            the same netlist as second-pass-64
Floorplan            1,917.60 x 1,198.26 um, the fixed outline; 52.2%
                     utilization
Placement            the pass-through stages and 387 repeaters fixed ahead of
                     global placement; +0.276 ns setup with ideal clocks and
                     placement parasitics (``place_worst.txt``)
Clock tree stage     239 delay buffers of the tree builder removed and 812
                     delay cells put behind the gates; register arrivals at
                     slow 3.18 / 3.23 / 3.35 / 3.50 ns at 10% / 50% / 90% /
                     max; 1,003 hold buffers; +0.01 ns setup and +0.04 ns hold
                     (flow SDC, placement parasitics)
Global route         no overflow; -1.00 ns before repair and -0.03 ns after;
                     antenna repair to none in 5 rounds
Detailed route       15,876 violations after the first pass, none after the
                     seventh; 42 minutes
ECO parasitics       the sign-off command's extraction of ``6_route.odb``:
                     -0.35 ns setup and -0.05 ns hold
Second ECO           41 buffers below far tree buffers; 8 delay cells moved
                     ahead of 2 clock gates; no port-register trim needed; 7
                     cells resized for setup (+0.092 ns on the flow SDC); 410
                     hold buffers (+0.080 ns); 922 nets rerouted; one antenna
                     round, 18 nets and 41 diodes, none left; 37 minutes
==================== ============================================================

Second-pass-64 against closure-64 at the stages before routing:

========================== ================ ================
Figure                     second-pass-64   closure-64
========================== ================ ================
Setup after the tree stage -0.25 ns         +0.01 ns
Setup after global route   -0.09 ns         -0.03 ns
Register arrivals, max     3.70 ns          3.50 ns
Balancing delay cells      761              812
Placed cells, fill aside   49,298           49,931
========================== ================ ================

Pass-through wiring, slew and load
----------------------------------

Second-pass-64 reported::

    capacitance/func/slow_1p08V_125C  1 pins over; worst u_pass.stage1_data[74]_reg/Q 336.9 fF (at most 300)
    slew/func/slow_1p08V_125C         2 pins over; worst u_output.wr_data_even[18]_reg/D 2.556 ns (at most 2.507)

The placer had put both pass-through stages in the east half (x 1,114 to
1,888 um), so the ``pt_in`` wires crossed the die from the west pins with
repair and hold buffers on them, the stage-1 registers spread over 700 um
below one clock gate, and one stage-1 output drove its second stage and a
scan port over long wires. ``flow/pass_through.tcl`` now fixes the first
stage beside the ``pt_in`` pins and the second beside the ``pt_out`` pins
and inserts three columns of ``sg13g2_buf_4`` repeaters, one beside the
first stage and two at the open ends of the south band, with the longest
segment 628 um against the 650 um that the wire's RC allows
(``doc/floorplan.rst``). The slew miss at ``u_output.wr_data_even[18]`` was
a weak ``o21ai_1`` that drove 151 um of wire after the ECO's reroute, not a
bus across the die, so the ECO now repairs slew and load with a 15% margin
on the sign-off parasitics.

The electrical check of closure-64 passes at every corner with no pin over
its limit.

Antennas
--------

Second-pass-64 reported::

    2 nets break an antenna rule: pt_in_data[28] on Metal3 at hold15203/A (ratio 666.13, at most 200.00),
    pt_in_data[96] on Metal3 at hold15194/A (ratio 258.24, at most 200.00)

The ECO had put its diodes in ahead of its reroute, and two hold buffers on
the long ``pt_in`` wires were routed afterwards. The ``pt_in`` wires are now
short, since the first stage stands beside the pins. The ECO inserts its hold
buffers, reroutes, and then checks the final wires: each round puts a diode
beside every gate of a net over the ratio, legalizes only the diodes and
reroutes those nets. ``repair_antennas`` on detailed wires was tried first,
and the detailed router then stopped with DRT-0352 (input route guides are
congested). The second ECO needed one round (18 nets, 41 diodes), and the
antenna check of closure-64 passes.

Hold
----

Second-pass-64 missed hold by 0.007 ns at the fast corner on one shift path
(``u_engine.out_odd_re[11]_reg/Q`` to ``u_gain_ctl.sram_addr[4]_reg/SCD``),
with an ECO hold margin of 0.03 ns. The ECO's own reroute had taken 0.037 ns
of it. The ECO now repairs hold to 0.08 ns on the sign-off command's
parasitics at the fast corner, with ``scan_en`` and ``scan_mode`` free, so
that the shift paths of both modes are repaired. The stitching order between
gated branches was not changed. Hold passes at every corner in both modes in
closure-64.

Setup
-----

The worst paths remain in the engine's complex multipliers. Closure-64
reaches global route at -0.03 ns (second-pass-64: -0.09 ns), and the
sign-off extraction of the routed database read -0.35 ns, of which the
clock gate enables (-0.353 ns at ``u_spectrum.u_even_address_gate``) were
repaired by moving delay cells ahead of the gates. The guard band of the
ECO's setup repair is 0.08 ns on the sign-off parasitics, above the 0.017 ns
that the reroute moved setup in second-pass-64 and the few tens of ps that a
rebuild moves it.

The first ECO reached only +0.030 ns with that guard band, because its
repair stopped on a ``scan_en`` path to an SE pin, which neither sign-off
mode times, and the sign-off run then read::

    setup/func/slow_1p08V_125C: -0.019893 ns (at least 0), u_engine.u_lanes.g_pair[1].g_twiddle.u_rotator.cosine[2]_reg/Q
    to ...g_lane[1].u_cmul.re_sum[8]_reg/D; 1 of 13769 endpoints miss

The second ECO holds the scan controls off during setup repair and reports
+0.092 ns at that endpoint, but sign-off still reads::

    setup/func/slow_1p08V_125C: -0.017373 ns (at least 0), u_engine.u_lanes.g_pair[1].g_twiddle.u_rotator.cosine[2]_reg/Q
    to ...g_lane[1].u_cmul.re_sum[8]_reg/D; 1 of 13769 endpoints miss, by 0.01737 ns in all

The path's last cell, an ``xnor2_1`` at (997, 333) um above the gain SRAM,
drives 163 fF with 2.08 ns of slew to ``re_sum[8]_reg`` at (884, 178) um,
below the SRAM. At placement, 192 engine registers already stood in the
south band below the middle row, so the cause lies in placement: the open
south band draws engine logic under the gain SRAM. The ECO's repair judged
that net with parasitics that did not match the sign-off extraction, and a
fix at placement (engine logic kept out of the south band, with the
repeater columns and the output logic left free) has not been run. This
miss stays open in ``signoff/pending``.

Clocks
------

Second-pass-64 reported port-register skew of 0.519 ns against 0.5 at the
slow corner (24 port registers of ``u_output.g_port[2]`` behind a branch
whose delay cells came out long) and four ``u_pass.stage1_data`` clock pins
at 166 ps against 150 at typical.

The pass-through stages now sit in two compact blocks, each below its own
clock gate, with their own leaf buffers. The tree stage's register arrivals
fell from 3.43 to 3.70 ns to 3.18 to 3.50 ns at slow, with 812 delay cells
behind the gates (761 before), so the number of delay cells did not fall.
The ECO takes a chain cell out of the clock path of any port register more
than 0.35 ns after the mean. It took out two in a trial on second-pass-64
(0.614 ns for the ``u_output.g_port[2]`` branch) and none in closure-64,
whose port registers all lie within that band. The first ECO of closure-64
left six clock pins at up to 180 ps of slew at typical, on registers that the
tree builder had hung on upper tree buffers up to 1,038 um away
(``g_input[1].u_input.wr_en_reg``, ``u_pass.out_valid_reg``). The second
ECO groups the sinks of a tree buffer that lie more than 300 um from it and
gives each group a buffer of its own (41 groups). The clocks check of
closure-64 passes. Separate leaf buffers for the port registers of each edge
were not built.

Repeatability
-------------

The synthesis, floorplan, grid, placement and clock tree stages of
closure-64 gave the same slack figures at 8 threads as a trial of the same flow at
6 threads (+0.276 ns at placement, +0.01 / +0.04 ns after the tree). The
study of the global-route stage is in ``grt-repeatability.rst``.

Results
-------

The whole sign-off run of the second ECO ended in::

    SIGNOFF FAIL stowe_scr (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

The pending list of that checkout was empty, so the slack miss counts as a
failure, not as an open item. ``signoff/pending`` now lists it.

=================== ================================ =====================================
Check               second-pass-64                   closure-64
=================== ================================ =====================================
setup, slow         +0.037 ns                        -0.017 ns, 1 of 13,769 endpoints
hold, slow / typ /  +0.066 / +0.040 / -0.007 ns      +0.068 / +0.065 / +0.039 ns
fast
electrical          1 slew miss (2.556 of 2.507 ns), no pin over
                    1 load miss (336.9 of 300 fF)
antenna             2 nets                           none
clocks              port skew 0.519 ns (0.5); 4      passes: port registers within 0.178
                    pins at 166 ps (150)             ns of the mean at slow (own report)
lvs, ir, power,     pass                             pass
routing, gatesim
drc                 pass, 106 minutes                pass, no marker, 105 minutes
=================== ================================ =====================================

The own checks of ``make signoff`` on the same final database all pass
(``check-final``, ``check-gating``, ``scan-sim``, ``four-state``, ``power``,
``crossbar-latency``, ``check-views`` and ``clock-report``), as they did in
an earlier make of the same targets while the sign-off run went on: final floorplan (49,931 cells,
64.3% of the core, north band 55.5%), clock gating 99.0%, scan shift through
8 chains, four-state, crossbar latency 5 cycles, hand-off views (42 arcs
within 2 ps of flat timing), and power at typical of 63.68 mW at full load,
8.45 mW idle (13.3%) and 23.18 mW with one beam pair (36.4%).

The next pass, with the south band fence and a second ECO round, is
recorded in ``release.rst``.
