Trial placement on the designed floorplan
=========================================

The flow (``make ci-flow``) synthesized the RTL, built the floorplan from
52% utilization at 1.6:1, placed the macros in three rows by query, replaced
every flip-flop by its scan version, built the Metal5 and TopMetal1 grid
with Metal5 straps over the SRAMs, and ran global placement, repair and
detailed placement. The timing report uses the func constraints at the slow
corner with 5% derates and 0.225 ns setup uncertainty, ideal clocks and
placement parasitics.

Results
-------

================================ ================= =================
Figure                           POINTS = 64       POINTS = 128
================================ ================= =================
Die                              1,947.84 x        2,153.28 x
                                 1,217.16 um       1,345.68 um
Utilization at the floorplan     52.22%            51.96%
Placed cells                     48,952            62,547
Worst setup slack                -0.200 ns         -0.065 ns
Total negative slack             -0.481 ns         -0.065 ns
Violating endpoints              3                 1
North band share of cells        95.8%             92.9%
North band density (limit 60%)   50.9%             53.9%
South band density               36.4%             48.2%
Early sign-off                   PARTIAL, 4 passed PARTIAL, 4 passed
Floorplan check                  all passed        all passed
================================ ================= =================

Both settings are within the placement goal of -0.375 ns. The worst paths
at POINTS = 64, from ``build/flow/place_worst.txt``::

   -0.200   u_crossbar.operand_gain[3]_reg/Q -> u_crossbar.product_re[26]_reg/D
   -0.176   u_crossbar.operand_gain[3]_reg/Q -> u_crossbar.product_re[27]_reg/D
   -0.105   u_crossbar.operand_gain[3]_reg/Q -> u_crossbar.product_re[25]_reg/D
    0.054   u_crossbar.operand_gain[3]_reg/Q -> u_crossbar.product_re[24]_reg/D
    0.400   u_engine.u_lanes.g_pair[1].u_second.position[2]_reg/Q -> ...line_data[0][50]_reg/D

The failing paths are the top bits of the crossbar's 16 x 12 gain multiply,
whose final carry-propagate add sat in the multiply cycle.

Gain multiplier split
---------------------

The crossbar now registers two partial products, the bin times the upper
six gain bits and the bin times the lower six, and adds them in the
rounding cycle, which had room for it. The latency stays at L = 5 (the
crossbar latency check still measures 5 cycles), the result is bit for bit
the same (the datapath unit tests and all ten bench runs pass), and the flow
was rerun from synthesis (netlist ``5488a2e6``, run gain-split-64, commit `5fa75ec`).

================================ ================= =================
Figure at POINTS = 64            Before            After
================================ ================= =================
Worst setup slack                -0.200 ns         +0.478 ns
Total negative slack             -0.481 ns         0
Violating endpoints              3                 0
Placed cells                     48,952            48,949
Die                              1,947.84 x        1,953.60 x
                                 1,217.16 um       1,220.94 um
North band density               50.9%             50.3%
================================ ================= =================

The worst path after the split is still in the crossbar, from
``u_crossbar.operand_gain[11]`` to ``u_crossbar.partial_re_high[20]``, with
0.478 ns to spare.

Shared tie cells
----------------

Synthesis gives every constant pin a tie cell of its own: 5,539 tiehi and
1,154 tielo cells at POINTS = 64, most of them on the reset pins of datapath
flip-flops that have no reset. The floorplan stage now gives each tie cell
up to eight pins (the library's fanout limit), grouped in pin-name order so
that one cell serves neighbouring bits of one register. The log of the run::

   floorplan: sg13g2_tiehi shared, 693 cells for 5539 pins, 4846 removed
   floorplan: sg13g2_tielo shared, 145 cells for 1154 pins, 1009 removed

================================ ================= =================
Figure at POINTS = 64            Gain split        Tie sharing
================================ ================= =================
Placed cells                     48,949            43,147
Placed cell area                 831,987 um2       792,309 um2
Die                              1,953.60 x        1,917.60 x
                                 1,220.94 um       1,198.26 um
Worst setup slack                +0.478 ns         +0.371 ns
Violating endpoints              0                 0
North band density               50.3%             49.9%
South band density               38.3%             45.5%
================================ ================= =================

The smaller die brings the worst path back into the engine's twiddle
multiplier (``u_engine.u_lanes.g_pair[0].g_twiddle.u_rotator.g_lane[0]``,
+0.371 ns), still with margin. The floorplan check and the early sign-off
pass. The pictures in ``img/`` are of this run (tie-sharing-64, commit ``3a2ae90``).

Diagnosis during the run
------------------------

The buffers that placement repair adds had no supply nets at first (13,954
open supply pins), which the early sign-off does not judge. The place stage
now connects supplies after repair and fails if any pin is still open.

What was not checked
--------------------

The clock tree, routing, hold, congestion and DRC are not built yet, so hold,
overflow and DRC counts are not given. Scan chains are not stitched, so the
scan pins of the flip-flops are still open, which only the early sign-off
allows.
