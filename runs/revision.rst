Release 1.4: REVISION as a metal-only change
============================================

These runs make the REVISION register (0x0005, reads 0x0104) in spare cells
on release 1.3's final database, without creating, removing, moving or
resizing a cell. The patch is ``eco/revision/gates.txt`` and the script
``flow/eco_revision.tcl``. Every ECO run is at ``THREADS=8``.

Base and fingerprint
--------------------

``eco/revision/base_1.3.fingerprint`` was written by
``scripts/base_fingerprint.tcl`` from the final database of spares-64f, the
release build of release 1.3: 254,027 instances of 57 masters, fill and
diodes included. Run base-64g, ``make ECO= gds THREADS=8`` in a fresh clone
of ``359ef6a`` with an empty build folder, rebuilt that database in 52
minutes, and its fingerprint equals the committed one. With one fill cell
(``FILLER_307_1792``) moved by one site in a scratch copy, the comparison
fails on the whole hash and on the ``sg13g2_fill_1`` line::

    < master sg13g2_fill_1 13266 7e9dceecccd6d21116d2279c0e6ddc2d214e4249b80ff32a7282a2d233871c04
    > master sg13g2_fill_1 13266 7369eb08f0f3826a4b19124bf3eb786b183bc896df7bf946e12e7086003d0dff

Function
--------

The patched copy (``make eco-source ECO=revision``) passed ``make
function-eco ECO=revision``: design 14 of 14, bench 16 of 16. A run with
``--only lock,design,bench,coverage,mutants`` on the patched copy gave
lines 886 of 886, branches 293 of 295, and mutants 27 of 30 and 19 of 20,
as in release 1.3. The bench can hold no further run (12 of at most 12), so
the REVISION cases are part of the ``ring`` and ``workload`` runs. Ten
faults were also put by hand into copies of the patched ``scr_config.sv``.
Nine failed at least one run. Ignoring address bit 8 in the decode did not,
because the MAP value replaces the read value at 0x0105 in the RTL; a
netlist that ORs the two values fails the ``ring`` run.

Trial ECO runs
--------------

The trials ran ``flow/eco_revision.tcl`` directly on spares-64f's final
database, in scratch folders.

revision-dev-1 and -2
   The first patch used ten ``nor2`` and five ``inv_2`` cells. The nearest
   three groups hold six of each, so the assignment took cells of the
   middle-row gap group ``spare_gap_0`` up to 262 um from their targets, and
   the data inverters of bits 6 and 7 stood 232 and 254 um away. Run 1
   stopped in the antenna step on an error of the script, and run 2 was
   stopped for the new patch. The patch now makes two ``nor2`` levels from
   ``o21ai`` cells with a constant one on B1, inverts ``command[0]`` with an
   ``xnor2`` whose other input stays tied low, and copies the select with a
   ``buf_4``. The 38 spares then come from four groups, ``spare_grid_9``,
   ``_10``, ``_21`` and ``_22``, the farthest 247 um from its target, and
   the minor bits' gates take their constant ones first, one ``inv_2`` in
   each of their groups.

revision-dev-3
   The detailed router cleared its markers (0 after the 6th stubborn-tiles
   iteration). One pin, ``output10786/A`` on the tapped net
   ``ring_req_addr[8]``, was over the antenna ratio on Metal3 (218 against
   200), and the script connected a spare diode beside every gate of that
   net, six in all. The frozen check with every layer held gave::

       fail layer/Via4: 29 changes: _01345_ (Via4_YX new at 712.8 757.68), ...
           clknet_0_ring_clk_regs (Via4_YX new at 815.52 489.72), clock_trunk_engine_1_0_0_clk ...
       fail nets_rerouted: 209 (at most 200)

   Cells added, removed, moved and resized were 0, base_layers and
   clock_tree passed, and TopVia1, TopMetal1, TopVia2 and TopMetal2 were
   unchanged. Metal1 to Metal5 and Via1 to Via4 changed, on nets far from
   the change as well (``_00223_`` at 319.7, 1001.1 um).

revision-dev-4
   Fill out during routing and back after it, one diode only for the pin
   over the ratio (``spare_grid_1_diode_3``, 101 um away, after which the
   check found no violation). The fill came back identical, and the frozen
   check gave the same picture: 207 nets rerouted. The base flow's own ECO
   rounds start from about 680 markers of the detailed router in a routed
   database as well (6_3_eco and 6_5_eco of spares-64f), so the router
   reworks the nets around markers of its own, in the signed-off wiring,
   wherever it is run.

revision-dev-5 and -6
   Every net but the changed ones was made special, with its wires copied
   as fixed special wires and its own wires detached, so that the router
   could route only the change. Run 5 stopped with DRT-0218 (guides of the
   held nets); run 6 saved and cleared those guides and routed the 79 nets
   with 10 markers, all shorts and spacings between a new wire and a held
   wire over a spare's pin. The router then crashed (signal 11 in
   ``odb::dbITerm::setAccessPoint``, writing access points back) before the
   script could give the held nets in those markers back to it. The
   approach was dropped, and the estimate of rerouted nets in
   ``doc/plan.rst`` counts the router's own moves.

revision-dev-7
   The first run of the ECO stage through make (``make ECO=revision gds``
   on spares-64f's database, whose fingerprint matched), with the script of
   run 4. Its own checks passed as far as they ran (check-final,
   check-revision-ties, check-gating, scan-sim, four-state), and the whole
   sign-off run passed every check that it reached but one::

       FAIL  parasitics   0 of 3 items passed, 183 s
               fail slow_1p08V_125C: 30 of 49718 loaded nets have no or partial parasitics
               (unrouted or open?): clock_trunk_rest_2_6_3_clk, clock_trunk_rest_2_4_3_clk, ...

   The incremental router had left 30 double-width clock trunk nets open,
   as in the block's own ECO rounds, so the run was stopped and the script
   now routes every net with a non-default rule afresh (140 nets to reroute
   instead of 79).

revision-dev-8
   The same, with the trunk nets rerouted: ``--only parasitics,frozen,goals``
   passed parasitics (3 of 3) and frozen (10 of 10, with TopVia1, TopMetal1,
   TopVia2 and TopMetal2 held), and measured cells added, removed, moved
   and resized 0 and 126 nets rerouted, against the estimate of 250 and the
   goal of at most 500. With every layer held, Metal1 to Metal5 and Via1 to
   Via4 still changed (82 to 124 changes on Metal1 to Metal3, 19 on Via4 and
   Metal5, clock trunks among them).

   Its whole sign-off run (with ``--record``, in the scratch checkout)
   passed every check that it reached but equivalence::

       FAIL  equiv        5 of 6 items passed, 344 s
               fail registers: 2 of 6657 registers' next states differ from the synthesised
               netlist: u_config.ack_rdata[2]_reg, u_config.ack_rdata[8]_reg

   The RTL loads the read value into the acknowledge register on a write as
   well, and for 0x0005 that value is 0x0104, while the patch selected the
   data on a read alone. No port shows it, because the ring node takes the
   read data only for a read, but the registers differ. The patch now
   selects the data on the hit of 0x0005 in the execute state, through two
   ``buf_4`` copies, and the code on the read alone, with an ``xnor2`` on
   the low-active read select. The run was stopped there, with its own
   checks passed as far as they had run (check-final, check-revision-ties,
   check-gating, scan-sim, four-state).

revision-dev-9
   The corrected patch, through make on spares-64f's database (142 nets to
   reroute, 39 spares with one diode). ``--only equiv,frozen,goals,parasitics``
   passed equiv (6 of 6), frozen (10 of 10) and parasitics (3 of 3), with 0
   cells added, removed, moved or resized and 120 nets rerouted. The tie
   check passed (baseline 0x0104, all eight bits flip, 27 s).

revision-64a: the release build
--------------------------------

``make signoff THREADS=8`` in a fresh clone of ``a97e1f2`` with an empty
build folder, 2 h 18 min, exit 0. It rebuilt release 1.3's database in
``build/flow`` (44 minutes), whose fingerprint equalled the committed one::

    == 7_fingerprint: the start equals eco/revision/base_1.3.fingerprint

and signed it off without ``--record`` beside the build of the change:
SIGNOFF PASS, 31 checks, ``record`` compared with release 1.3's figures and
passed, and all eight own checks passed. The change (39 spares, one diode,
142 nets to reroute, one antenna round) then ran its whole sign-off with
``--record``: SIGNOFF PASS, 30 checks, DRC with the kit's extra rule sets
included (3,666 s), and all nine own checks passed. The frozen check's
items::

    ports 0 changes           pins 0 changes            pin_order 0 changes
    outline 0 changes         base_layers 0 changes     clock_tree 0 changes
    layer/TopVia1 0 changes   layer/TopMetal1 0 changes
    layer/TopVia2 0 changes   layer/TopMetal2 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 120

The release bars on it (release-1.4a, ``signoff run
signoff/stowe_scr_revision.toml -j 7 --release``, with the
``runs/signoff.csv`` that its whole run wrote): SIGNOFF PASS, 31
checks, nothing open, ``record`` 18 of 18 items, in 16 minutes.

An excerpt of its spare list (``build/eco/revision/flow/spare_list.txt``,
handed off as ``stowe_scr_spares.txt``)::

    use spare_grid_21_nand2_1 sg13g2_nand2_2 spare_grid_21 rev_miss_0 A:cfg_map_addr\[0\] B:u_config.execute Y:rev_miss_0
    use spare_grid_21_o21ai sg13g2_o21ai_1 spare_grid_21 rev_hit A1:rev_miss_15_1 A2:rev_miss_0 B1:rev_one_spare_grid_21 Y:rev_hit
    use spare_grid_9_o21ai sg13g2_o21ai_1 spare_grid_9 rev_read_n A1:u_ring.command\[1\] A2:rev_command_0_n B1:rev_hit Y:rev_read_n
    use spare_grid_21_xnor2 sg13g2_xnor2_1 spare_grid_21 rev_code_1 A:_00797_ B:rev_read_n Y:rev_code_1
    use spare_grid_9_mux2 sg13g2_mux2_2 spare_grid_9 rev_minor_2 A0:_00189_ A1:rev_one_spare_grid_9 S:rev_select_a X:rev_minor_2
    use spare_grid_9_inv_0 sg13g2_inv_2 spare_grid_9 rev_one_spare_grid_9 A:spare_grid_9_low_0 Y:rev_one_spare_grid_9
    use spare_grid_1_diode_3 sg13g2_antennanp spare_grid_1 antenna_ring_req_addr\[8\] A:ring_req_addr\[8\]
    minor 0 spare_grid_22_mux2 A1 spare_grid_22_low_2 spare_grid_22_inv_0 Y
    minor 2 spare_grid_9_mux2 A1 spare_grid_9_low_2 spare_grid_9_inv_0 Y
    minor 7 spare_grid_22_a21oi A2 spare_grid_22_low_3 spare_grid_22_inv_0 Y

``img/route_n64_revision.png`` is its routed layout with each used spare
marked by a black square, and ``img/route_n64_revision_zoom.png`` the area
around them: the three groups beside ``u_config`` and the ring node, the
``nor2`` of ``spare_grid_10`` east of them, the ``nor2`` of ``spare_gap_0``
in the west middle-row gap, and the diode of ``spare_grid_1`` near the
south edge.

============================================= ============================== ==============================
Figure                                        spares-64f (release 1.3)       revision-64a (release 1.4)
============================================= ============================== ==============================
Cells added, removed, moved, resized                                         0, 0, 0, 0
Nets rerouted (frozen check)                                                 120 (estimate 250, goal 500)
Changed masks                                                                Metal1 to Metal5, Via1 to Via4
Setup slack at slow, whole run                +0.358 ns                      +0.338 ns
Hold at slow, typical, fast                   +0.205, +0.125, +0.067 ns      +0.205, +0.125, +0.067 ns
Power at typical: full, idle, one pair        58.822 mW, 14.95%, 39.2%       58.842 mW, 14.96%, 39.2%
(estimates)
Clock gating (own check)                      97.6%                          97.6%
core_clk mean arrival, slow, typ, fast        1.659, 1.054, 0.703 ns         1.660, 1.054, 0.703 ns
Wire length                                   2,646,748 um                   2,655,399 um
Scan chains                                   966 to 965, 64                 unchanged; shift simulation
                                                                             passes
Crossbar latency, transmit rate               5, 12                          5, 12
Mutants                                       27 of 30, 19 of 20             27 of 30, 19 of 20
Sign-off                                      SIGNOFF PASS, 30 checks        base 31 checks, change 30
                                                                             checks, SIGNOFF PASS each
============================================= ============================== ==============================

The idle share is 8.800 mW of 58.842 mW, 0.04 points under its 15% limit.
The setup slack fell by 0.020 ns, on paths whose wires the router reworked,
and every REVISION path has more than 3 ns to spare (about +3.1 ns on the
crossing from the address registers, in an OpenSTA estimate on the trial
database of revision-dev-3).

Dry run of a second metal change
--------------------------------

``make -n ECO=next ECO_START=build/eco/revision/flow gds`` in a scratch
checkout with ``eco/next/`` (``eco.mk`` with ``ECO_KIND := metal``, a
fingerprint of the 1.4 database and ``ECO_SCRIPT :=
flow/eco_revision.tcl``) printed the patched copy, the synthesis of the
patched RTL, the fingerprint comparison of ``build/eco/revision/flow`` and
the ECO stage, and no netlist difference::

    FINGERPRINT_ODB=build/eco/revision/flow/7_final.odb FINGERPRINT_OUT=build/eco/next/flow/start.fingerprint \
      openroad -no_init -threads 8 -exit scripts/base_fingerprint.tcl
    if diff eco/next/base_1.4.fingerprint build/eco/next/flow/start.fingerprint; then ...
    ECO_BASE=build/eco/revision/flow ECO_GATES=eco/next/gates.txt openroad -no_init -threads 8 -exit flow/eco_revision.tcl

The script takes the cells of the ``use`` lines in the start's spare list
as taken.

Own checks seen to fail
-----------------------

``check-final`` (``scripts/check_floorplan.tcl``) read the spare lists on
scratch copies of spares-64f's final database. With its own list it gave
the figures of release 1.3 and passed. With one ``sg13g2_mux2_2`` rewired
and a matching ``use`` line it passed. With a free spare's input moved off
its tie net as well it failed::

    spare_grid_5: spare_grid_5_nand2_0/A not tied low within 8 loads
    check_floorplan: 1 checks failed

A ``use`` line whose S net differs from the database, a tie-low left with
no load, and lists with unreadable lines also failed.

``check-revision-ties`` on the netlist of revision-dev-3 read 0x0104 and
each of the eight tie moves flipped its own bit alone (29 s). With
``ack_rdata[4]_reg`` D put back on its old net in a copy it failed::

    bit 4: FAIL read 0x0104 with code 00, expected 0x0114 with code 00
    FAIL check_revision_ties: 1 of 9 cases failed (bit4) in 29 s
