First pass to GDS
=================

Run first-pass-64 took the design from the RTL of commit ``813e196`` through
every stage of the flow to a routed database and a GDS, and then through one
whole ``signoff run signoff/stowe_scr.toml`` in both modes. It ran at
8 threads in ``build/flow``. Synthesis, floorplan, grid, placement and the
clock tree stage ran under ``make route`` at commit ``fc9d21d``, whose
single routing script then stopped at the detailed router (DRT-0509, a
deprecated ``-bottom_routing_layer`` option) after writing ``6_1_grt.odb``.
Detailed routing was restarted from that database with
``flow/detail_route.tcl``, and ``flow/finish.tcl`` and the GDS merge were run
by hand with the commands of the Makefile, which commit ``55875f3`` splits
into the ``grt`` and ``route`` stages.

Stages
------

==================== ============================================================
Stage                Result
==================== ============================================================
Synthesis            53,041 cells (37,262 without buffers and ties)
Floorplan            1,917.60 x 1,198.26 um, 52.24% utilization
Placement            +0.307 ns setup, north band 50.3% (ideal clocks)
Scan                 8 chains: 7 of 940 or 941 flops on core_clk, 62 on ring_clk
Clock tree           registers at 3.58 ns mean (slow), SRAM pins 0.65 ns ahead,
                     687 hold buffers; +0.04 ns setup, +0.02 ns hold (flow SDC,
                     placement parasitics)
Global route         no overflow with 0.4 / 0.3 / 0.15 / 0.15 reductions on
                     Metal2 to Metal5; -0.77 ns before repair, -0.06 ns after,
                     136 hold buffers
Antenna repair       1 net left after 5 rounds of diodes at global route
Detailed route       16,143 violations after the first pass, 2 left after 64
                     iterations (Metal2 spacing between ring_clk's doubled-
                     spacing rule and its neighbour pins at the north edge);
                     2,814 mm of wire, 337,796 vias
Final database       47,765 cells (908,265 um2, fill aside), 65.2% utilization
                     of the core, north band
                     57.2%, south band 52.1% (``scripts/check_floorplan.tcl``)
==================== ============================================================

Whole sign-off run
------------------

A first ``signoff run signoff/stowe_scr.toml -j 12 --record`` on
``7_final.odb`` and ``final.gds`` ended every check but drc, whose extra
rule sets 0 and 4 were still running after 85 minutes when the session that
ran it ended. The whole run was then repeated on the same database and GDS,
``signoff run signoff/stowe_scr.toml -j 6`` (build/signoff/first-pass), and
every check ran to its end in 98 minutes, drc in 91 of them: 862 KLayout
rules of the kit's deck, its extra rule sets included, with no marker, and
the GDS held to the database (no missing shape, no differing cell). The
verdict is SIGNOFF FAIL: the four misses below stand in
``signoff/pending``, and the record check failed because this repeat was run
without ``--record``, so ``runs/signoff.csv`` has no row for it. The failing
checks, with the figures that the tool printed:

=========== ==================================================================
Check       Figure and cause
=========== ==================================================================
slack       setup -0.070 ns at the slow corner (2 endpoints, an engine twiddle
            multiplier); hold -0.106 / -0.119 / -0.176 ns at slow / typical /
            fast (23 / 68 / 211 endpoints), almost all on SCD pins of the shift
            paths, in both modes
electrical  SRAM data outputs load 80 to 102 fF against 64 fF (29 pins at the
            slow corner), and three SRAM inputs slew up to 0.90 ns against
            0.60 ns, once the routed wires are extracted
antenna     9 nets over the ratio of 200 on Metal2 or Metal3 (worst 237)
clocks      9 register clock pins at 251 ps slew at the typical corner (limit
            150 ps); the worst sits 274 um from the clock gate that drives it
sdc         in the first attempt only: the func SDC times the scan ports,
            and no port entry gave them a budget in func mode; with the port
            entries for the scan ports in ``signoff/stowe_scr.toml`` (commit
            ``72f113a``) the repeat passed it
=========== ==================================================================

Every other check passed in the repeat: lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
exceptions and goals; frozen, rebuilt, levels and faults had nothing to
judge. The repeat's figures match the first attempt's: setup -0.070 ns,
hold -0.176 ns, 78.963 mW in the power check, 2,813 mm of wire. The
routing check held the nets with a non-default rule to the LEF's spacing, so
the two router markers do not count there.

Worst paths
-----------

From ``build/signoff/first-pass/timing/func/``::

   setup, slow   -0.070  u_engine.u_lanes.g_pair[0].g_twiddle.u_rotator.sine[1]_reg/Q
                         -> ...g_lane[0].u_cmul.im_sum[10]_reg/D
   hold, slow    -0.106  u_engine.u_stage1.product_sum_re[12]_reg/Q
                         -> g_input[0].u_input.src_re[5]_reg/SCD
   hold, fast    -0.176  u_engine.u_stage1.line_data[0][50]_reg/Q
                         -> g_input[0].u_input.src_im[7]_reg/SCD

The hold misses are scan paths between neighbours on a chain that the
routed wires made faster than the placement estimate. The recovery path from
``u_core_reset.stage2_reg`` shows the cost of the tree builder's balancing:
the ungated branch of ``core_clk`` runs through a chain of 27 sg13g2_buf_16
delay buffers to match the gated branches.

Own checks on the final layout
------------------------------

================================ =============================================
Check                            Result
================================ =============================================
Scan shift simulation            PASS, 8 chains with exact lengths, 120 s
Clock-gating share               99.0% (6,578 of 6,645 flip-flops), limit 85%
Floorplan check, final database  all passed (north band 57.2%, limit 60%)
Crossbar latency                 5 cycles, limit 7
Four-state simulation            PASS, no unknown control output
================================ =============================================

Power
-----

``scripts/power_workloads.sh`` ran the sign-off power check once for each
workload over its 34.56 us window, at the typical corner with the extracted
parasitics of this run:

============ ========== ============= ============== ============ ========
Workload     Total (mW) Internal (mW) Switching (mW) Of full load Limit
============ ========== ============= ============== ============ ========
workload     78.96      58.20         20.75          100%
idle         15.90      10.82         5.07           20.1%        15%
one_beam     33.76      24.39         9.35           42.7%        40%
============ ========== ============= ============== ============ ========

Both ratios miss. At idle 10.30 mW is clock power against 30.78 mW at full
load. The per-instance power of the check (``power/instances.tsv``) puts
6.31 mW of the idle figure in the 330 delay buffers (sg13g2_buf_16) that the
tree builder inserted ahead of the clock gates to balance the ungated branch
against the gated ones, and 7.84 mW at full load. Without them idle would
be about 9.6 of 71.1 mW, or 13.5%, an estimate that leaves out how the tree
changes. The next clock tree must reach
the same balance without those chains, for example by building the tree
with ``-no_insertion_delay`` and balancing the few ungated registers by
hand. Glitch power is not counted, since the activity comes from a run
without cell delays.

What follows
------------

The scripted routed ECO (``flow/eco.tcl``) takes the slack, electrical,
antenna and clock-slew misses: repair_design and repair_timing with the
extracted parasitics, a buffer near registers that sit far from their clock
gate, diodes beside the gates of the antenna nets, the doubled spacing taken
off the clock port nets, and a reroute of every touched net. The sdc miss is
answered by port entries for the scan ports in func mode in
``signoff/stowe_scr.toml``. The tree's delay chains on the ungated branch
are left for the next pass, since they cost clock power at idle.
