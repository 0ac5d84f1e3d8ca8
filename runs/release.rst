Release pass
============

Runs release-64a and release-64b are two builds of the same flow from clean
clones of the repository, each with an empty build folder, made with
``make THREADS=8`` at the same time on one machine. They answer the last miss
of run closure-64 (``closure.rst``), a setup path that lost 0.017 ns to a net
routed round the gain SRAM.

How they ran
------------

Both clones started at commit ``11a8c60`` and were brought to commit
``b52eaaa`` before make reached the ECO stages. The commits between changed
the pending list, the documents, the Makefile's ``signoff`` recipe (the
``SIGNOFF_FLAGS`` variable) and ``flow/eco_timing.tcl``, which no stage had
read yet. Release-64a runs ``make signoff THREADS=8``. The make of
release-64b was stopped in the clock tree stage and started again as
``make gds THREADS=8``, so that its sign-off run could be chosen later; its
tree stage ran again from the start. Every stage was run by make, and no
stage was run by hand. Both builds gave the same figures at every stage
so far.

=================== ==========================================================
Stage               Release-64a (release-64b gave the same figures)
=================== ==========================================================
Synthesis           the netlist of closure-64 (1_synth.v, 74 s)
Placement           753 movable cells fenced in the south band, 37,096 kept
                    out of it; global placement converged in 454
                    iterations; no engine cell below the band edge; both
                    builds wrote byte-identical ``4_place.odb`` (6 minutes)
Clock tree stage    237 delay buffers of the tree builder removed, 743 delay
                    cells put behind the gates; register arrivals at slow
                    3.38 / 3.45 / 3.58 / 3.73 ns at 10% / 50% / 90% / max;
                    1,044 hold buffers; -0.20 ns setup and +0.02 ns hold on
                    the flow SDC with scan_en free (12 minutes)
Global route        no overflow; -0.82 ns before repair and -0.18 ns after,
                    with scan_en free; +0.21 ns with the scan controls held
                    at 0 on placement parasitics (a separate OpenROAD
                    session on ``6_1_grt.odb``); antennas repaired to none
                    (19 minutes)
Detailed route      14,903 violations after the first pass, none after the
                    fifth, in both builds (53 and 51 minutes)
ECO parasitics      the sign-off command's extraction of ``6_route.odb``:
                    -0.51 ns setup (clock gate enables) and -0.09 ns hold
First ECO round     20 groups of far registers buffered; 17 delay cells
                    moved ahead of 6 clock gates (the worst
                    ``u_output.u_even_address_gate`` at -0.505 ns); 5 chain
                    cells taken out for port registers up to 0.452 ns after
                    the mean; no setup endpoint under the 0.08 ns margin;
                    617 hold buffers; 1,209 nets rerouted; three antenna
                    rounds (108, 5 and 1 nets; 148 diodes), none left
                    (98 minutes)
Second parasitics   the sign-off command's extraction of ``6_3_eco.odb``:
                    setup +0.198 ns, hold -0.469 ns, 5 slew and 10 load
                    violations (flow SDC, the ECO's own reading)
Second ECO round    2 buffers in 11 nets for slew and load, 60 hold
                    buffers; estimated hold +0.080 ns with 2 slew and 8
                    load violations left; 117 nets rerouted; then
                    a diode round for 26 ``pt_in_data`` nets and two
                    others over the antenna ratio (34 diodes), whose
                    detailed route stopped at its limit of 24 iterations
                    with 30 violations left; 3 nets still over the ratio,
                    and a second diode round running in both builds when
                    this record was written
=================== ==========================================================

Setup: the cause and the fix
----------------------------

Closure-64 read::

    setup/func/slow_1p08V_125C: -0.017373 ns (at least 0), u_engine.u_lanes.g_pair[1].g_twiddle.u_rotator.cosine[2]_reg/Q
    to ...g_lane[1].u_cmul.re_sum[8]_reg/D; 1 of 13769 endpoints miss

The middle row of SRAMs blocks Metal2 to Metal4, so a vertical wire crosses
it only in the two gaps between its SRAMs. The placer had drawn the last
transform stages (``g_pair[1]`` and ``g_tail``) toward the output reorder in
the south band and left 135 engine cells below the gain SRAM, counted on the
placed database of closure-64 (68 of ``g_pair[1]``, 67 of ``g_tail``). The
last net of the path ran from an ``xnor2_1`` above the SRAM to the register
below it, round the SRAM: 163 fF and 2.08 ns of slew at the slow corner.

Two changes answer it (the placed layout with the fence is
``img/place_n64_fence.png``, from ``flow/layout_image.py`` on the placement
of trial-r2, whose ``4_place.odb`` is byte-identical to those of both
builds):

* ``flow/place_bands.tcl`` fences the south band's own logic during global
  placement: the cells of ``u_output`` and ``u_pass``, the pass-through
  repeaters, and every cell whose loads all lie among them or at south-edge
  output ports (753 movable cells). They form a group in an exclusive region
  below the band edge, so the other 37,096 cells stay above it. The fence is
  released after global placement. The reverse fence, with the north cells
  as the group, did not converge (overflow 0.76 after 5,000 iterations, in
  a trial on the same netlist).
* ``flow/eco_timing.tcl`` is a second ECO round. It reads the sign-off
  command's extraction of the first round's database and repairs only a
  figure under the recheck margin of 0.03 ns (setup with the scan controls
  held off, hold with them free) or a slew or load violation.

The second round was tried on the final database of closure-64, with the
sign-off parasitics of that database. It read the same figures as sign-off
(setup -0.017 ns, hold +0.039 ns), swapped pins on four cells of the path,
estimated +0.084 ns, and rerouted 8 nets. The sign-off command then read
-0.0038 ns at the same endpoint. The repair timed the changed nets on
placement estimates, which draw them straight across the SRAM, so the
round's own estimate is not trusted on a net that crosses the middle row.
A first version of the round repaired hold as well and put 129 hold
buffers on ``pt_in`` paths that sign-off read at +0.039 ns or more; 56 of
those input nets then broke the antenna rule, so each repair now runs only
for its own figure.

Setup after the fence
---------------------

The fence did what it was for. The sign-off command's extraction of the
first ECO round's database reads +0.198 ns of setup with the scan controls
held at 0 (``eco_timing.tcl``'s reading on the flow SDC), where closure-64
ended at -0.017 ns, and the first round found no setup endpoint under its
0.08 ns margin. The cost moved to the nets that now cross the middle row
between the north logic and the output reorder, below.

Hold, slew and load after the first round
-----------------------------------------

The same extraction read hold at -0.469 ns at the fast corner and five slew
and ten load violations. The worst hold path runs from
``u_engine.out_beam[1]_reg`` to ``u_output.wr_addr[6]_reg/D``, whose clock
arrives at 2.100 ns against 1.315 ns at the launching register (a separate
OpenROAD session on ``6_3_eco.odb`` with the fast SPEF). Its clock passes the
``u_output.u_write_gate`` branch and then ``eco_tree_buffer_1``, a buffer
that the first round put among registers more than 300 um from their tree
buffer: the tree buffer now drives 506 fF to it, and the buffer takes
0.624 ns. The first round placed that buffer and timed its new wire on
placement estimates, which run straight across the middle row.

The load violations are on nets of the same kind: ``hold14278/X`` (430 fF
against 300 fF), ``u_engine.out_even_re[2]_reg/Q`` (706 fF against 600 fF)
and three more ``u_engine.out_even_*`` outputs, which feed both the
spectrum store above the middle row and the output reorder below it, and two
read data pins of ``u_obuf_even`` (72 fF against 64 fF).

Antennas
--------

The first round's 617 hold buffers included buffers on the ``pt_in_data``
input nets, and 73 of those nets then broke the antenna rule at the new
buffers' gates (108 nets in all). Three diode rounds cleared them, and the
last detailed routes needed up to 16 iterations near the first
pass-through stage. The second round's 60 hold buffers broke the rule
again on 26 ``pt_in_data`` nets. An input port net has no driver diffusion
to protect it, so every buffer on it needs a diode; a diode beside each
input pin, put in before routing, would end this churn, and has not been
built.

Where the runs stand
--------------------

When this record was written, both builds were in the second ECO round's
second diode round, after a first whose detailed route had stopped at 24
iterations with 30 violations, and neither had reached the final database. No sign-off
run of this flow has been made, so the hold, slew, load and antenna figures
after the second round are not known. The second round repaired hold to an
estimated +0.080 ns with 60 buffers and left 2 slew and 8 load violations
on its own estimates; ``repair_design`` on the sign-off parasitics added
only 2 buffers in 11 nets.

What comes next
---------------

* A diode beside each input pin of the block before global routing, so
  that hold buffers on port nets need no diode rounds.
* The first round's far-register clock buffers and hold buffers keep to
  one side of the middle row, or are timed on routed parasitics before they
  are kept.
* The nets between the engine and the output reorder cross the middle row
  in its two gaps: give them designed repeaters in the gaps, as the
  pass-through has, instead of leaving their wires to repair.

