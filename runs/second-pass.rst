Second pass to GDS
==================

Run second-pass-64 took the RTL of commit ``813e196`` again through every
stage, with the clock tree, SRAM pin and ECO changes of commit ``c1cd899``,
at 8 threads. It answers the misses of run first-pass-64
(``first-pass.rst``): the clock power at idle, the SRAM pin loads and slews,
the clock slew behind far clock gates, and the routed hold and setup misses.

How it ran
----------

``make gds BUILD_DIR=build/flow-b THREADS=8`` at commit ``c1cd899`` ran
synthesis, floorplan, grid, placement, the clock tree stage, global and
detailed routing, the sign-off parasitics of the routed database, the
routed ECO, the final stage and the GDS merge; the folder was then renamed
``build/flow``. That ECO (called ECO 1 below) rerouted 1,462 nets and
left long detours, so the ECO was changed to hold unchanged cells in place
while it legalizes (commit ``2a4c597``), and ``flow/eco.tcl``,
``flow/finish.tcl`` and the GDS merge were run again by hand, with the
Makefile's commands, on the same ``6_route.odb`` and sign-off parasitics
(ECO 2). The whole sign-off run and the own checks below are on ECO 2.

A ``make gds`` started after the rename found every hash file newer than
its stage (the rename had rewritten them) and ran the stages again. Synthesis,
floorplan, placement and the clock tree stage gave byte-identical databases,
but the global-route stage did not: its ``6_1_grt.odb`` differed from the
first one, so that stage does not repeat exactly at 8 threads. That rerun was
stopped in detailed routing, and the databases from ``6_route.odb`` on are
the first run's.

Stages
------

==================== ============================================================
Stage                Result
==================== ============================================================
Synthesis            53,048 cells, the same netlist as first-pass-64
Floorplan            1,917.60 x 1,198.26 um, 52.24% utilization; tie cells of
                     an SRAM shared along its edge
Clock tree stage     200 SRAM output and 326 SRAM input buffers; 130 of 153
                     clock gates moved among their registers; 262 delay
                     buffers of the tree builder removed and 761 delay cells
                     put behind the gates; register clock arrivals at slow
                     3.43 / 3.49 / 3.62 / 3.70 ns at 10% / 50% / 90% / max;
                     SRAM pins 0.62 ns ahead; 905 hold buffers; -0.25 ns setup
                     at one clock gate's enable, +0.02 ns hold (flow SDC,
                     placement parasitics)
Global route         no overflow (Metal2 34%, Metal3 48% of resources);
                     -0.80 ns before repair, -0.09 ns after; 9 hold buffers;
                     antenna repair from 123 nets to none in 5 rounds
Detailed route       15,823 violations after the first pass, none after the
                     fourth; 2,751 mm of wire, 341,555 vias; 30 minutes
ECO parasitics       the sign-off command's extraction of 6_route.odb: -0.16 ns
                     setup and -0.12 ns hold there
ECO 2                5 delay cells moved ahead of 2 clock gates whose enable
                     missed setup; 2 cells resized for setup; 167 hold
                     buffers; 32 diodes on 10 antenna nets; 49,096 unchanged
                     cells held while legalizing; 355 nets rerouted, 2,463
                     violations to none; 2,755 mm of wire; 15 minutes
==================== ============================================================

The two ECOs
------------

ECO 1 as judged by a whole sign-off run on its final database, stopped in
drc once ECO 2 was ready; ECO 2 by ``signoff run --only
antenna,electrical,slack,clocks,sdc`` on its final database, before the
whole run below:

=========== ============================== ==================================
Check       ECO 1 (every cell free)        ECO 2 (unchanged cells held)
=========== ============================== ==================================
setup       -0.978 ns, 7 endpoints         +0.037 ns
hold        passes                         -0.007 ns at fast, 1 endpoint
antenna     21 nets, ratios up to 717 in    2 nets, worst ratio 666
            the three printed
electrical  42 slew and 16 load misses at  1 slew miss (2.556 ns of 2.507)
            slow, worst 4.57 ns of slew    and 1 load miss (337 fF of 300)
clocks      port skew 0.541 ns; 4 clock    port skew 0.519 ns; 4 clock pins
            pins at 177 ps                 at 166 ps
=========== ============================== ==================================

In ECO 1 the legalizer moved the neighbours of the new cells, 1,462 nets
lost their wires, and the incremental router brought some back with
detours: net ``_00339_`` went from 14 fF in the sign-off extraction of
``6_route.odb`` to 272 fF.

Whole sign-off run
------------------

``signoff run signoff/stowe_scr.toml -j 8 --record`` on ECO 2's
``7_final.odb`` and ``final.gds`` (build/signoff/stowe_scr) ran every check
to its end in about 110 minutes, drc in 106 of them: the kit's deck, extra
rule sets included, with no marker, and the GDS held to the database. The
verdict is SIGNOFF OPEN: every failing item is listed in
``signoff/pending``. The run wrote its 16 figures to ``runs/signoff.csv``.

Passed: lock, design, size, structure, bench (14 of 14), coverage,
crossings, parasitics, equiv, placement, corners, grid, constrained,
exceptions, macros, sdc, routing, power, gatesim (20 of 20), rtl, ir,
mutants, lvs, drc and goals; frozen, rebuilt, levels, faults and record had
nothing to judge. Open, each listed in ``signoff/pending``:

=========== ==================================================================
Check       Figure
=========== ==================================================================
slack       hold -0.007 ns at fast, 1 of 13,541 endpoints, in both modes;
            setup +0.037 ns at slow
electrical  u_output.wr_data_even[18]_reg/D at 2.556 ns of slew (2.507) and
            u_pass.stage1_data[74]_reg/Q at 336.9 fF (300), at slow
antenna     pt_in_data[28] (ratio 666) and pt_in_data[96] (258) on Metal3
clocks      port skew 0.519 ns (0.5) at slow, 24 of 503 port registers;
            4 of 6,645 clock pins at up to 166 ps (150) at typical
=========== ==================================================================

Worst slack per mode and corner, from ``timing/MODE/CORNER/*.rpt``:

===== ================ ========== =========
Mode  Corner           Setup (ns) Hold (ns)
===== ================ ========== =========
func  slow_1p08V_125C  +0.037     +0.066
func  typ_1p20V_25C    +1.678     +0.040
func  fast_1p32V_m40C  +2.393     -0.007
shift slow_1p08V_125C  +1.401     +0.066
shift typ_1p20V_25C    +3.941     +0.041
shift fast_1p32V_m40C  +5.292     -0.007
===== ================ ========== =========

Power
-----

``scripts/power_workloads.sh`` on ECO 2, typical corner, the sign-off
power check once per workload over its 34.56 us window:

============ ========== ============= ============== ============ ========
Workload     Total (mW) Internal (mW) Switching (mW) Of full load Limit
============ ========== ============= ============== ============ ========
workload     64.11      45.76         18.34          100%
idle         8.79       4.95          3.83           13.7%        15%
one_beam     23.52      15.82         7.68           36.7%        40%
============ ========== ============= ============== ============ ========

Both ratios now pass, against 20.1% and 42.7% in first-pass-64, and full
load fell from 78.96 to 64.11 mW. Glitch power is not counted, since the
activity comes from a run without cell delays.

The clock network behind the gates toggles only while a gate is open. On
the tree stage's database, with the default activity of the timer at the
slow corner, the part of the ``core_clk`` network ahead of the gates drew
1.3 mW against 5.6 mW with the tree builder's chains (an estimate on
placement parasitics, from ``report_power`` per instance).

Own checks
----------

On ECO 2's final database and netlist:

================================ =============================================
Check                            Result
================================ =============================================
Scan shift simulation            PASS, 8 chains with exact lengths, 53 s
Clock-gating share               99.0% (6,578 of 6,645 flip-flops), limit 85%
Floorplan check, final database  all passed; 64.2% of the core, fill aside;
                                 north band 55.6% (limit 60%), south 52.6%
Final cells                      49,298 (885,618 um2), fill aside
Crossbar latency                 5 cycles, limit 7
Four-state simulation            PASS, no unknown control output
Hand-off timing views            PASS (``scripts/check_views.sh``)
================================ =============================================

What is open
------------

Each stands in ``signoff/pending``:

* hold -0.007 ns at the fast corner on one scan path,
  ``u_engine.out_odd_re[11]_reg/Q`` to ``u_gain_ctl.sram_addr[4]_reg/SCD``:
  the ECO repaired hold with a margin of 0.03 ns on the sign-off
  parasitics of ``6_route.odb``, and its own rerouting took that margin;
* one net at 2.556 ns of slew against 2.507 ns at slow
  (``u_output.wr_data_even[18]_reg/D``) and one flip-flop output at
  336.9 fF against 300 fF (``u_pass.stage1_data[74]_reg/Q``), both
  rerouted by the ECO;
* two antenna nets, ``pt_in_data[28]`` (ratio 666) and ``pt_in_data[96]``
  (258), at hold buffers that the ECO put behind the ports after its diodes
  were placed;
* the port-register clock skew, 0.519 ns against 0.5 ns at slow: 24 of the
  503 port registers, ``u_output.g_port[2]`` among them, sit on a branch
  that its delay cells made 0.5 ns later than the mean after routing; and
  four ``u_pass.stage1_data`` clock pins at up to 166 ps against 150 ps at
  typical, below a tree buffer that reaches far.

The next routed ECO would take them with a larger hold margin, a buffer on
the two overloaded nets, diodes placed after the hold buffers, one delay cell
fewer behind the late branch, and a buffer among the far ``u_pass``
registers.
