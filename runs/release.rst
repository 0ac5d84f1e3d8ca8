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

Where release-64a and release-64b ended
---------------------------------------

Both builds were stopped by the end of a working session in the second
ECO round's second diode round. Release-64a was started again with
``make signoff THREADS=8`` on the same build folder; make began again at the
second ECO round (``6_4_parasitics``), which gave the same figures as
before: hold repaired to an estimated +0.080 ns with 60 buffers, 117 nets
rerouted to no violations, then a diode round whose detailed route stood at
360 violations after ten iterations. That make was stopped there, without
a final database, in favour of run release-64c below, which removes the
causes. Release-64b was not started again.

Run release-64c
---------------

Release-64c is a clean clone of commit ``5319dcd`` with an empty build
folder, made with ``make signoff THREADS=8``. It changes three things that
release-64a showed, each at its cause:

* The far-register clock buffers go in at the clock tree stage
  (``flow/cts.tcl``), after the tree builder and before the balance behind
  the gates, so that the balance, both repairs and global routing see them.
  On the same placement the stage found 19 groups (the first ECO round of
  release-64a found 20).
* Hold repair at global route takes the ECO margin of 0.08 ns
  (``grt_hold_margin``), so that fewer hold buffers are left to the routed
  ECO.
* Every data input gets an ``sg13g2_antennanp`` beside its pin before
  global routing (218 diodes; only they are legalized), so that hold
  buffers that later repair puts on an input net are protected.

Its ``4_place.odb`` is byte-identical to that of release-64a. The second ECO
round was changed once more while the build stood in that stage (commit
``2969f04``, below), and make was started again; it redid only the stages
whose inputs had changed (``6_4_parasitics`` and ``6_5_eco``).

=================== ==========================================================
Stage               Release-64c
=================== ==========================================================
Clock tree stage    19 groups of far registers buffered; 775 delay cells
                    behind the gates; register arrivals at slow 3.50 / 3.57
                    / 3.68 / 3.77 ns at 10% / 50% / 90% / max; 1,273 hold
                    buffers; -0.20 ns setup and +0.02 ns hold with scan_en
                    free (11 minutes)
Global route        218 input diodes; no overflow; wirelength 3,480,696 um;
                    -0.71 ns setup and -0.13 ns hold before repair; 128
                    setup buffers and 447 hold buffers; -0.20 ns and
                    +0.03 ns after, with scan_en free; no antenna violation
                    (19 minutes)
Detailed route      15,239 violations after the first pass, none after the
                    seventh (51 minutes)
ECO parasitics      the sign-off command's extraction of ``6_route.odb``:
                    -0.57 ns setup (clock gate enables) and -0.10 ns hold
First ECO round     1 far-register group; 15 delay cells moved ahead of 6
                    clock gates; 2 chain cells taken out for port registers
                    up to 0.473 ns after the mean; 3 nets over their load
                    repaired; 336 hold endpoints under the 0.08 ns margin
                    (worst -0.196 ns, a scan shift path into
                    ``u_output.g_port[1].data[23]_reg/SCD``), 407 hold
                    buffers; 771 nets rerouted (3,447 violations to none in
                    five iterations); two antenna rounds (23 nets and 36
                    diodes, then 1 net and 4 diodes), none left (48 minutes)
Second parasitics   the sign-off command's extraction of ``6_3_eco.odb``:
                    setup +0.017 ns, hold +0.022 ns, no slew violation and
                    one load violation (flow SDC, the round's own reading)
=================== ==========================================================

Against release-64a, the first ECO round inserted 407 hold buffers instead
of 617, rerouted 771 nets instead of 1,209, needed 23 diodes' nets instead of
108 and took 48 minutes instead of 98, and the second round found hold at
+0.022 ns instead of -0.469 ns, with one load violation instead of fifteen
slew and load violations.

The remaining load violation is ``u_obuf_even.u_macro/B_DOUT[0]``: 70 fF
against the SRAM pin's 64 fF at the slow corner. Its buffer from
``flow/sram_pins.tcl`` stands 146 um from the pin, at the north end of the
channel above the SRAM, because the first pass-through stage fills the
channel's west end beside the ``pt_in`` pins (24 flip-flops in the 48 um by
40 um corner above the pin). In the extraction, 0.057 of the net's
capacitance units are wire, and about half of that is coupling to
neighbouring wires. ``repair_design`` cannot split a net whose only load is
one buffer, so the second round now gives such a net a non-default rule at
twice the layers' spacing and reroutes it (commit ``2969f04``).

The worst setup path after the first round runs inside the transform engine,
from ``g_pair[0].u_second.position[4]_reg`` to
``g_pair[0].u_second.line_data[0][50]_reg``: an ``sg13g2_o21ai_1``, which
the kit has in one size only, drives 54 fF at 0.84 ns of slew. The first
round swapped two pins there and estimated +0.111 ns; the extraction read
+0.017 ns.

How release-64c ended
---------------------

Release-64c was in its second ECO round, at commit ``2969f04``, when its
machine was replaced; its build folder was lost with it, so no figure after
the second parasitics above exists for that build and its second round
(two pin swaps estimated at +0.120 ns, 6 hold buffers for 20 endpoints
estimated at +0.080 ns, in the first attempt before ``2969f04``) was not
read back by the sign-off command.

Run release-64d
---------------

Release-64d is a clean clone of commit ``2969f04`` with an empty build
folder on the new machine, made with ``make signoff THREADS=8``: every
stage from synthesis to GDS, the whole sign-off run with ``--record`` and
then every own check, all by make, with nothing run by hand. Up to the
second parasitics it gave the figures of release-64c at every stage
(the same 775 delay cells and 1,273 hold buffers at the tree stage, the
same 128 setup and 447 hold buffers and 3,480,696 um of wire at global
route, 15,239 router violations after the first pass, the same first
ECO round), which confirms on a second machine that the flow repeats at
8 threads.

=================== ==========================================================
Stage               Release-64d
=================== ==========================================================
Synthesis to        as release-64c above; 2,063 s to the global-route
global route        database
Detailed route      15,239 violations after the first pass, none after the
                    seventh (43 minutes)
ECO parasitics      -0.57 ns setup and -0.10 ns hold, as release-64c
First ECO round     as release-64c: 1 far-register group, 15 delay cells
                    ahead of 6 gates, 2 chain cells out, 771 nets rerouted,
                    two antenna rounds (23 nets, then 1), none left
                    (36 minutes)
Second parasitics   setup +0.017 ns, hold +0.022 ns, no slew violation, one
                    load violation (``u_obuf_even`` ``B_DOUT[0]``)
Second ECO round    ``obuf_rd_data_even[0]`` routed again at twice the
                    spacing; 2 pin swaps on the engine path (estimated
                    +0.120 ns); 20 hold endpoints under the margin, 6 hold
                    buffers (estimated +0.080 ns); 43 nets rerouted, 1,211
                    violations to none in five iterations; one antenna
                    round, 1 net and 1 diode, none left (25 minutes)
Final and GDS       57 s
=================== ==========================================================

Sign-off of release-64d
~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run (``signoff run signoff/stowe_scr.toml -j 8 --record``,
by ``make signoff``) read setup, hold, slew and load, antennas, static IR
drop, routing, LVS, gate-level simulation and power as passing, and failed
one check, the clock-pin slew at typical::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 167.49 ps (at most 150),
            u_gain_ctl.read_data_valid_reg/CLK; 4 of 6645 pins over

========================= ============ ============ ============
Figure                    closure-64   release-64d  Limit
========================= ============ ============ ============
Setup, slow, func (ns)    -0.017       +0.027       not negative
Hold, slow (ns)           +0.068       +0.139       not negative
Hold, typical (ns)        +0.065       +0.138       not negative
Hold, fast (ns)           +0.039       +0.075       not negative
Worst SRAM output load    under 64 fF  59.3 fF      64 fF
Antenna nets              0            0            0
Clock-pin slew, typical   passes       167.49 ps    150 ps
========================= ============ ============ ============

The setup and hold figures are the worst of both modes at each corner, from
``sta.tsv`` of each mode and corner in the run's timing folder; the load is
``u_obuf_even.u_macro/B_DOUT[1]`` at the slow corner, where ``B_DOUT[0]``
read 70 fF before the second round spaced its wire. The worst setup path is
still the engine path of the first round,
``g_pair[0].u_second.position[4]_reg`` to ``line_data[0][50]_reg``: the
second round estimated +0.120 ns after its two pin swaps and sign-off read
+0.027 ns.

The four slow clock pins (167.49, 160.33, 154.41 and 152.52 ps at typical,
read in an OpenROAD session on ``7_final.odb`` with the run's typical SPEF)
are loads of ``clkbuf_3_3_0_clock_root_core_clk_regs``, a level-3 buffer
of the register tree (``sg13g2_buf_8`` at 1,050 um, 327 um). The tree stage
hung two of its far-register buffers on that buffer, ``tree_reach_buffer_13``
320 um to the west and ``tree_reach_buffer_14`` 690 um to the east, so the
buffer drives 275 fF, of which 245 fF is wire, and the four registers that
stay on its net see its slow edge. Closure-64 put such buffers in at the
ECO on a separate tree buffer and had no such net. The second ECO round now
finds every register clock pin over 140 ps on the typical extraction and
gives its driver the next drive strength (``flow/eco_timing.tcl``).

Every own check of release-64d passed, run by ``make signoff`` after the
sign-off run: the final floorplan check (51,580 placed cells, fill aside;
65.0% of the core; north band density 57.6% against 60%), clock gating
(6,578 of 6,645 flip-flops behind a gate, 99.0%), the scan shift and
four-state simulations, the three power workloads at typical (estimates:
63.254 mW full, 8.633 mW idle or 13.6%, 23.205 mW one beam pair or 36.7%),
crossbar latency, the views and the clock report by group. The clock report
(``scripts/report_clock_groups.sh``, sign-off parasitics, func mode) puts
the four slow pins in the group of ungated registers, 167.5 ps at typical,
and reads the port registers of ``core_clk`` within -0.173 and +0.221 ns of
their mean at typical (-0.311 and +0.340 ns at slow), against 0.5 ns.

Run release-64e
---------------

Release-64e is a copy of the build folder of release-64d, in a clone of
the commit that added the clock driver repair to the second ECO round, on
which make redid only the stages whose inputs had changed
(``6_4_parasitics`` and ``6_5_eco``, by ``make eco THREADS=8``, then
``make gds``). Its second round found the four pins of release-64d at the
figures that sign-off had read (0.1675, 0.1603, 0.1544 and 0.1525 ns),
gave ``clkbuf_3_3_0_clock_root_core_clk_regs`` an ``sg13g2_buf_16``, made
the same two pin swaps and 6 hold buffers as release-64d, rerouted 45 nets
and needed no diode (19 minutes). A sign-off run of five checks on its
final database, with an output folder of its own
(``signoff run signoff/stowe_scr.toml --only
parasitics,clocks,slack,electrical,antenna -j 7``), read::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.5 setup_slack_ns=0.022802 hold_slack_ns=0.073661

That run is partial. The whole run of release-64e (``make signoff
THREADS=8`` in the same build folder, at commit ``c39ef13``, whose pending
list is empty) then ended in SIGNOFF PASS, with ``--record``: every check
passed, ``clocks`` with 16 of 16 items and ``drc`` with the extra rule
sets (87 minutes), and ``runs/signoff.csv`` holds its figures (setup
+0.023 ns, hold +0.074 ns, 63.27 mW at full load). Every own check that
``make signoff`` runs after it passed: the final floorplan check (51,579 placed
cells, fill aside; 65.0% of the core; north band density 57.6%), clock
gating (99.0%), the scan shift and four-state simulations, the three power
workloads at typical (estimates: 63.273 mW full, 8.651 mW idle or 13.7%,
23.223 mW one beam pair or 36.7%), crossbar latency, the views and the
clock report by group, which reads the worst clock pin at typical at
127.1 ps. The routed layout is ``img/route_n64_release_e.png``. Release-64e is not a
clean build: its stages up to the second parasitics are those of
release-64d.

Release run release-1.0
-----------------------

The release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in
the clone of release-64e, brought to commit ``4ca14b4`` (which adds only
the record of release-64e, its ``runs/signoff.csv`` and documents), in the
same build folder. Make found every stage's inputs unchanged in content and
ran only the sign-off run and the own checks. The sign-off run took 19
minutes and ended::

    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS stowe_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's 16 figures with ``runs/signoff.csv`` of
release-64e, and each was equal (setup +0.022802 ns, hold +0.073661 ns,
63.273 mW, 2,725,898.755 um of wire). ``signoff/pending`` was empty. Not
applicable: ``frozen`` (the configuration freezes nothing), ``rebuilt`` (no
committed view is listed), ``levels`` (no hardened block inside) and
``faults`` (no planted fault is listed). In a release run of over 10,000
cells the sign-off command runs the kit's deck without its extra rule sets
(590 rules, done 16 minutes into the run, no marker); the whole run of
release-64e ran them (862 rules, done 87 minutes into its run, no marker). Neither run checked density, since the
block carries no metal fill. Every own check passed after it, with the
figures of release-64e: 51,579 placed cells, 65.0% of the core, north band
57.6%, 99.0% of flip-flops gated, the eight chains shifted at their exact
lengths, no unknown data output after reset, 63.273 / 8.651 / 23.223 mW
(estimates at typical), crossbar latency 5 cycles, the views within 2 ps of
flat timing and the clock report.

Run release-64f
---------------

Release-64f is the clean rebuild of the release commit: a clone of commit
``4ca14b4`` with an empty build folder, ``make signoff THREADS=8`` pinned to
eight cores, every stage run by make.

=================== ========== =======================================================
Stage               Time       Result
=================== ========== =======================================================
Synthesis           64 s       netlist byte-identical to release-64d's
Floorplan, grid     11 s       databases byte-identical to release-64d's
Placement           151 s      database byte-identical to release-64d's
Clock tree stage    563 s      database byte-identical to release-64d's
Global route        677 s      worst slack -0.20 / +0.03 ns, 52 + 4 diodes, as
                               release-64d; the database differs in bytes
Detailed route      1,780 s    2,701,910 um, 350,866 vias, as release-64d
First ECO round     2,435 s    771 nets rerouted, 2 antenna rounds (36 + 4 diodes),
                               as release-64d
Second ECO round    1,523 s    the same four clock pins, the driver to
                               ``sg13g2_buf_16``, 6 hold buffers, 45 nets rerouted,
                               no diode, as release-64e (``6_4_parasitics`` 182 s
                               before it)
Final and GDS       66 s       ``7_final.def`` and ``7_final.v`` byte-identical to
                               release-64e's
=================== ========== =======================================================

The stages to GDS took 126 minutes. KLayout's ``LayoutDiff`` found the GDS
of release-64f identical to that of release-64e, and found the GDS of
release-64d different (its clock buffer), so the layout that passed sign-off
in release-64e is the layout that a clean make of the release commit builds.

The release bars were run on this build too, with an output folder of its
own while the whole run went on (``signoff run signoff/stowe_scr.toml -j 7
--release --out build/signoff/release-f``)::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS stowe_scr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equalled ``runs/signoff.csv`` of release-64e (setup
+0.022802 ns, hold +0.073661 ns, 63.273 mW, 51,579 placed cells, 65.0% of
the core, 0.291% drop on VDD). The DRC of this run, like that of
release-1.0, left out the kit's extra rule sets (590 rules, no marker).

The whole sign-off run of release-64f, with ``--record``, ended::

    PASS  drc          3 of 3 items passed
    SIGNOFF PASS stowe_scr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``drc`` ran the kit's deck with its extra rule sets (862 rules, no marker;
done 133 minutes into the run, since the release bars ran beside it), and
the ``runs/signoff.csv`` that it wrote is byte-identical to the committed
one of release-64e. Every own check that ``make signoff`` runs after
it passed with the figures of release-64e: the final floorplan check
(51,579 placed cells, fill aside; 65.0% of the core; north band 57.6%),
clock gating (6,578 of 6,645 flip-flops, 99.0%), the scan shift and
four-state simulations, the three power workloads at typical (estimates:
63.273 / 8.651 / 23.223 mW), crossbar latency (5 cycles), the views and the
clock report (worst clock pin 127.1 ps at typical). Each view that
``make views`` wrote equals release-64e's byte for byte, but for the date
line of the SPEF files. Release-64f is the run that closes the closure
pass: one make on a clean checkout at a pinned thread count, SIGNOFF PASS
with ``--record``, every own check passing and an empty pending list.

Closure by class
----------------

Each class of miss of second-pass-64, with its figure in closure-64 and in
the clean rebuild release-64f (whole sign-off run, and the own clock report
by group for the port registers and the clock pins):

=========================== ======================== ====================== ====================== ==========
Class                       second-pass-64           closure-64             release-64f            Limit
=========================== ======================== ====================== ====================== ==========
Setup, slow                 +0.037 ns                -0.017 ns              +0.023 ns              0
Hold, slow / typ / fast     +0.066 / +0.040 /        +0.068 / +0.065 /      +0.138 / +0.138 /      0
                            -0.007 ns                +0.039 ns              +0.074 ns
Slew and load               1 slew and 1 load miss   none                   none                   Liberty
Antennas                    2 nets                   none                   none                   none
Clock-pin slew, typical     4 pins at up to 166 ps   passes                 127.1 ps worst         150 ps
Port-register skew at slow  0.519 ns (sign-off)      0.178 ns to the mean   0.340 ns to the mean   0.5 ns
Whole sign-off run          SIGNOFF OPEN             SIGNOFF FAIL           SIGNOFF PASS
=========================== ======================== ====================== ====================== ==========

The causes and fixes of each class are in ``closure.rst`` (pass-through
wiring, antennas, hold, setup, clocks) and in the sections above (the south
band fence and setup, the hold, slew and load left by the first ECO round,
the antennas of the input nets, the clock driver of release-64d). The port
registers' spread to their mean grew from closure-64 to release-64d, where
the north and south port registers of ``core_clk`` came out up to 0.340 and
0.331 ns late at slow; it stays inside the limit, and its cause was not
studied further.

What stays open
---------------

* The tree stage still hangs far-register buffers on a tree buffer with
  long wires; the second ECO round repairs the clock pins that this slows,
  but the tree stage itself does not yet size such a buffer for its load.
* The nets between the engine and the output reorder cross the middle row
  in its two gaps and are left to repair; designed repeaters in the gaps,
  as the pass-through has, have not been built.
* The engine's worst setup path drives 54 fF from an ``sg13g2_o21ai_1``,
  a cell the kit has in one size; the path closes only by the pin swap of
  the ECO: +0.017 ns before the second round, +0.027 ns after it in
  release-64d and +0.023 ns in release-64e.
