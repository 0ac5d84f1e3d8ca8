Stowe-SCR design review
=======================

The plan of Stowe-SCR was reviewed before design work by working concrete
cases through it. This table keeps each finding with its failing case, its
severity, the fix that the specification now carries (or the reason for
none) and the test or run that covers it. Bench runs are the runs of the
top-level testbench in ``tb/``, listed in ``design.json``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Lane delay lines that advance only on valid input keep rx3's last
       bins until tx0's points arrive, while tx0 already reads the banks.
       tx0 then sends last period's rx3 bins, and writes collide with reads.
     - Every stage advances while a valid point enters it or while it still
       holds one. The valid tag travels with every point. The specification
       derives d + L at most N/2.
     - Bench run ``workload`` (rx3 routed to tx0 slot 0, checked against the
       same period's data). Engine unit test of output timing against d.
   * - R2
     - serious
     - tx0 and tx3 pace 3N cycles apart on one phase and need port B of one
       output buffer together. Aligned rx0 and rx1 complete pairs in the
       same cycle and need two writes on one input-buffer port.
     - Free-running 12-cycle frame with a fixed access phase per beam
       (writes at 0 and 6, transmit reads at 3t), held in pair and output
       registers.
     - Bench run ``workload`` with aligned receive samples. Assertions on
       two accesses to one port in one cycle in the units that drive the
       SRAM pins.
   * - R3
     - serious
     - In shift, a 0 shifted through the core reset synchronizer resets the
       core domain mid-shift. The ring domain fails the same way.
     - Reset wrappers pass the raw pin when ``scan_mode`` is 1.
     - Scan shift simulation through every chain, with 0s and 1s on the
       synchronizer flip-flops (not written yet: chains are stitched with
       the clock tree).
   * - R4
     - serious
     - The first block after reset completes at 96 samples and reads 16
       words never written, so tx0 sends 96 samples of old memory with
       tvalid high. The same happens after an enable.
     - The first block after a reset or an enable needs 128 samples. A beam
       with no complete block gives zero bins and no valid tag.
     - Bench reset and enable runs checking the first defined output.
       Gate simulation from random starts (sign-off, later).
   * - R5
     - serious
     - Enables sampled at period start cut blocks that cross it. Enabling
       tx3 during a period sends 96 stale samples, and disabling it loses
       the last block.
     - Each transform latches its valid tag from the sampled enables. Each
       pacer latches the block-ready flag of the block written for it, not
       the current enable.
     - Bench enable run toggling each transmit enable, tx3 included, at
       several points of the period.
   * - R6
     - serious
     - A commit that swaps the map banks leaves the shadow with the map from
       two commits before. A full commit followed by a one-entry commit
       brings back 63 old routes.
     - A commit copies the whole shadow bank into the active bank at the
       period boundary.
     - Bench map run: full commit, then a one-entry commit, checking every
       route.
   * - R7
     - serious
     - About 920 ungated flip-flops make idle cost 16 to 22% of full load
       (limit 15%) and one beam pair 38 to 43% (limit 40%).
     - Every register group has its own clock gate, with an engine-wide gate
       when the engine is empty and no beam is enabled. Fewer than 200
       ungated flip-flops.
     - Power of the three workloads from routed parasitics, and the
       clock-gating count at the chosen N (not run yet: both need the
       routed design).
   * - R8
     - serious
     - The north band holds about 0.69 mm2 of cells in 0.8 to 0.9 mm2, 78 to
       87% before repair, while the south band is nearly empty.
     - Middle row placed low, south band about 180 um, north band density
       at placement derived and kept at or below 60%.
     - Placement density map and global-route congestion map in runs/.
   * - R9
     - serious
     - At the slow corner the SRAM address and data hold times (0.85 to
       0.98 ns) exceed a flip-flop's clock-to-output (about 0.46 ns), so
       SRAM inputs miss hold with balanced clocks.
     - SRAM clock pins clocked about 0.6 ns ahead of their driving
       registers, or budgeted delay cells.
     - Hold at slow and fast on every SRAM pin after the clock tree (not
       run yet).
   * - R10
     - serious
     - A cell ceiling of 64,000 lets synthesis reach 96,000 cells against
       about 32,000.
     - None. The size check is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The placed count is
       measured against 32,000 and N is set from it.
     - Cell counts at the first synthesis and at placement in runs/.
   * - R11
     - minor
     - A gain write applies at once but a map commit waits for the period
       boundary, so a new gain meets the old route for one block.
     - The interface document states the outcome and the host's order
       (unroute and commit, write gains, route and commit).
     - Bench case with a gain write and a commit in one period.
   * - R12
     - minor
     - A map write while a commit is pending edits the bank about to go
       live.
     - Commit-pending status bit, and the interface document states which
       writes the copy includes.
     - Bench case writing during a pending commit.
   * - R13
     - minor
     - A gain write can wait about 97 ring cycles and the ring has no
       back-pressure, so a following frame is lost.
     - Every access is acknowledged by a response frame, the host keeps
       one frame on the ring at a time, and a dropped frame shows as code
       11.
     - Bench bulk gain load during inverse windows.
   * - R14
     - minor
     - An asynchronous core reset inside the gain table's write setup window
       can corrupt a kept gain word.
     - Both resets are synchronized on assertion as well as release, so
       every SRAM pin register changes just after a clock edge.
     - Bench core reset in mid gain write, gains read back. Recovery and
       removal timing of the internal reset.
   * - R15
     - minor
     - Dropping the first N/4 outputs to arrive discards kept samples,
       since the lanes emit in bit-reversed order.
     - Outputs are dropped by time index below N/4.
     - Every transmit sample checked in bench run ``workload``.
   * - R16
     - minor
     - The throughput goal set only a maximum, so a transmit stream faster
       than the input rate would pass.
     - The goal is exactly 12 cycles per sample.
     - ``FIGURE tx_cycles_per_sample`` of bench run ``workload``.
   * - R17
     - minor
     - The ring budget inside is 40 - 18 - 1.2 = 20.8 ns, not 22 ns. A clock
       root at the die center falls inside the gain table. The slot table
       showed an output in slot 5.
     - Corrected in the specification.
     - None needed.

Findings from the second review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - With only the SRAM enable registers reset at a clock edge, a core
       reset that falls just before an edge during a gain read clears the
       address register while the enable stays set, so the address moves
       inside the macro's window. A reset during a gain write can land the
       write in word 0, and the enable register samples an unsynchronized
       edge.
     - The core reset is synchronized on assertion as well as release, and
       every core register is reset from that signal (see R14).
     - As R14.
   * - S2
     - serious
     - tx3's block leaves the engine only in the next period, so a pacer
       that latched the beam enable would send 96 stale samples when tx3 is
       enabled and drop its last block when it is disabled.
     - Each inverse block's valid tag sets a block-ready flag at its output
       writes, and the pacer latches that flag at its block start.
     - Bench enable run with tx3.
   * - S3
     - serious
     - An engine-wide gate that closes as soon as no beam is enabled freezes
       tx3's last block in the delay lines, loses it, and writes it into the
       output buffer when any beam is enabled later.
     - The engine-wide gate closes only when no beam is enabled and no
       valid point remains anywhere in the engine, output registers
       included.
     - Bench run ``disable``, which clears every enable while blocks are in
       flight and enables again later. Engine unit test of results pushed
       out with no block following.
   * - S4
     - minor
     - With the last forward bank write in cycle 3N + 3N/2 - 1 + d and the
       first inverse read in cycle 5N - L, a bound of d + L at most N/2 + 1
       lets the read fall in the cycle of the write on a single-port bank.
     - The specification requires d + L at most N/2. The design has
       d + L = 20.
     - Engine unit test of output timing. Bench run ``workload``.

Findings on the release 1.1 clock network
-----------------------------------------

The plan of the release 1.1 ``core_clk`` network was reviewed in the same
way, against the block in operation, its mode changes and its budgets. The
fixes below are built into ``flow/clock_network.tcl`` and ``flow/cts.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Balancing only down to the taps leaves the depth below the gates.
       The RTL nests gates (``u_gate_engine``, then the engine's own
       gates), and a delay-line group of about 1,100 registers needs three
       buffer levels behind its gate where a group of eight needs none,
       about six stages (roughly 1.6 ns at slow) more. A 0.6 ns spread and
       at most 100 delay cells then cannot both hold, and filling with
       buffer levels puts the mean near 3 ns.
     - One stage count from the pin to every register, derived from the
       largest group (``doc/floorplan.rst``). Gates are cloned per local
       cluster of at most 64 registers, each gate drives one buffer, and
       ``u_gate_engine`` sits at the root with a trunk of its own.
     - Stage count per register from ``scripts/report_clock_groups.sh``
       at the tree stage (8 for all 6,583 registers in run network-64a).
       The sign-off command's ``equiv`` check with the clones. Spread,
       mean and delay cells at the tree stage and in the whole sign-off
       run (``runs/clock-network.rst``).
   * - C2
     - serious
     - The idle rule compared the trunk with the delay cells that it
       replaces, but those cells sit behind closed gates at idle. Removing
       them lowers full load (about 2.9 mW) and leaves idle, so that
       1.0 mW of new ungated network would give 15.7% at idle.
     - The ungated ``core_clk`` network may draw at most 0.5 mW more at
       idle than release 1.0's, at typical on the tree-stage database.
     - ``scripts/report_clock_power.tcl`` on both tree-stage databases
       (2.251 mW for release-64f, 2.080 mW for network-64a), then the
       three workloads of ``make power`` on the routed database.
   * - C3
     - serious
     - At a mean arrival of about 2.2 ns in place of 3.28 ns at slow, a
       chip balanced to release 1.0 sees the block's outputs about 1.1 ns
       early, so every ``core_clk`` output misses hold at the chip and
       the inputs lose that much setup.
     - The integration guide and the timing views give the release 1.1
       insertion per corner as one figure with its tolerance, and the
       release notes say that a chip balanced to 1.0 must balance again.
     - Views rebuilt from the release 1.1 database and compared with flat
       timing (``make check-views``). The integration guide's clock table.
   * - C4
     - minor
     - With the SRAM lead measured from the mean register arrival and a
       spread of 0.6 ns, a driving register 0.3 ns ahead of the mean
       leaves 0.76 ns against a hold need of 1.03 ns, and about 300 SRAM
       inputs need hold buffers.
     - The lead is set and measured per macro against the earliest
       register that drives its inputs, at slow, and hold is checked at
       fast.
     - The per-macro lead and hold table of
       ``scripts/report_clock_groups.sh`` (leads of 0.554 to 0.698 ns at
       the tree stage of network-64a). Hold on every SRAM pin at slow and
       fast in the whole sign-off run.

Findings on the release 1.2 saturation ECO
------------------------------------------

The plan of release 1.2 (the SATURATION register, made as a functional ECO
on the routed release 1.1 database) was reviewed against normal operation,
resets, clears and mode changes, and against the timing, clock, scan, power
and sign-off budgets. The fixes below are built into ``eco/saturation/``,
``flow/eco_diff.py``, ``flow/eco_saturation.tcl`` and, at release 1.2's
commit, ``signoff/stowe_scr_saturation.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - Every register is 8 stages from the pin, and most leaves with room
       near ``u_config`` and the crossbar sit behind a gate. A flag hung
       below the acknowledge gate is clocked only in the cycle that ends a
       ring access, so a clamp between accesses is lost; below
       ``u_gate_engine`` a clear written with every beam disabled is lost.
       A new leaf buffer on a tap puts its registers at 6 stages, and
       either way equivalence fails.
     - The new registers are on the free-running ``core_clk`` in the RTL.
       The ECO hangs each one on a leaf with room whose path to the pin
       holds no clock gate and 7 cells, so the register is at 8 stages.
     - The stage count of every register in the clock report on the ECO
       database; the sign-off command's ``equiv`` check; the bench cases of
       a clamp with no ring access in flight and of a clear with every
       beam disabled, on the patched RTL and the ECO netlist.
   * - D2
     - serious
     - The placement item of the frozen check compares only start cells
       with signal pins, so an exception that names removed fill matches
       no change and fails, and SIGNOFF PASS cannot be reached.
     - The exceptions name the twenty removed start cells of the replaced
       cones and the twelve added registers that the clock tree item
       reports. Fill and diodes are not listed.
     - The frozen check of the ECO's whole sign-off run.
   * - D3
     - serious
     - Chain 7 is on ``ring_clk`` and can end in the north band beside
       ``u_config``. A ``core_clk`` flag appended there crosses domains,
       and in func mode ``scan_out[7]`` carries an 18 ns output delay on
       ``ring_clk``, a setup slack of about -11 ns.
     - The new registers are appended to the nearest ``core_clk`` chain
       (0 to 6), which is chain 2.
     - The crossing and slack checks of the ECO's whole sign-off run; the
       scan shift simulation with chain 2 at 953 registers.
   * - D4
     - minor
     - Copying the event register's fan-in cone from the new netlist
       duplicates both completion adders, the rounding and the compares of
       the gain step, and loads its 92 partial-product nets once more. The
       plan's claim that this step is the slowest path was also wrong: the
       worst paths are in the engine.
     - The events are taken from the registers that already hold the
       saturated values, qualified by the cycle in which they loaded, and a
       flag means a full-scale code, which every clamp gives.
     - Cells added against the plan's estimate; setup of the ECO's whole
       run against release 1.1.
   * - D5
     - minor
     - The host writes 0x0040 to clear tx2's output flag, the core executes
       it, and a ring reset drops the response. tx2 saturates again about
       50 cycles later, the host sends the clear again, and it erases an
       event that was never read.
     - The interface tells the host to read SATURATION after a lost write
       response and to clear only the bits that the read shows.
     - The bench case of a ring reset during a clear's response, followed
       by the read-and-clear sequence.

Findings on the release 1.3 spare cells
---------------------------------------

The plan of release 1.3 (the SATURATION register in the source, and spare
cells for a later metal-only change) was reviewed by reading, against
normal operation of the flow with the spares in, mode changes, a later
metal-only change, and the density, power, timing and sign-off budgets. The
fixes below are built into ``flow/spares.tcl``, ``flow/spare_list.tcl``,
``flow/floorplan.tcl``, ``scripts/check_floorplan.tcl``,
``scripts/extract_frame.tcl`` and ``signoff/stowe_scr.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - A 150 um grid at the tile centres has 104 points, 29 of them on
       SRAMs, so 75 groups. The middle-row gaps are 80 um wide and their
       centres 517 um apart, so no grid origin puts a group into both, and
       a row site in the 21 um strip above an output buffer is about 227 um
       from the nearest group. Release 1.2 needed nine repeaters in those
       gaps.
     - Groups are also placed in each middle-row gap, with four more
       ``sg13g2_buf_4``, beside each SRAM's pin edge, and by query at the
       farthest row site. The floorplan check measures every row site.
     - The floorplan check (``spare gaps`` and ``spare reach``), seen to
       fail with ``spare_query_0`` removed; the spare list.
   * - E2
     - serious
     - Release 1.2's twelve registers all hang on ungated leaves, since a
       status flag behind another group's gate loses events (D1). Spare
       flip-flops only on gated leaves could not build that change again
       in metal, because a metal-only change can add no gate.
     - Each group has one flip-flop below a buffer in a gate's place and
       one on the nearest gated leaf of its band. The spare list names each
       flip-flop's gate and enable.
     - The floorplan check (one free and one gated flip-flop in each
       group); the spare section of the clock report; the gating check and
       the idle power with the spares counted.
   * - E3
     - serious
     - Every antenna repair places new ``sg13g2_antennanp`` cells, and
       release 1.2 needed six diodes on three nets. A metal-only change is
       held to the base layers, fill included, so it could add neither a
       diode nor a hold buffer, and its first long net would fail
       sign-off.
     - Each group holds four antenna diodes and one
       ``sg13g2_dlygate4sd3_1``.
     - The floorplan check of each group's content; the spare list's
       counts by master. The next metal-only change uses them.
   * - E4
     - serious
     - The ``[frozen]`` start of release 1.2 was its own base database, and
       no routed database is committed, so in a clean ``make signoff`` the
       check has no start. ``make signoff`` also built release 1.2's ECO by
       default.
     - ``[frozen]`` starts from ``constraints/stowe_scr_frame_1.2.def``,
       the die, rows, macros and pins that ``scripts/extract_frame.tcl``
       wrote from release 1.2's final database. ``make signoff`` builds
       ``stowe_scr`` alone.
     - The frozen check of the clean ``make signoff``.
   * - E5
     - minor
     - The spare flip-flops have a reset and the group had no tie-high, so
       a register without reset or an active-high constant could not be
       built.
     - One ``sg13g2_tiehi`` in each group.
     - The floorplan check of each group's content.
   * - E6
     - minor
     - The pin placer assigns pins by the netlist, so the new netlist can
       move a pin and fail ``[frozen]``.
     - The floorplan compares every pin with the frame after
       ``place_pins`` and places all of them from the frame if one moved.
     - The floorplan log (0 of 466 pins moved on the release 1.3
       netlist; both pins put back when two were moved by hand); the
       frozen check.
   * - E7
     - minor
     - The spares change the clock loads and the chains, and the chip is
       balanced and its patterns are made for release 1.2.
     - The core_clk mean register arrival must stay within 0.1 ns of
       release 1.2's at each corner, and the release notes give the new
       chain lengths.
     - The view check against release 1.2's arrivals; the scan shift
       simulation.

Flow change after the release 1.3 review
----------------------------------------

The leaf sizing of commit ``d6a5daf`` came after the review of the spare
plan and was not reviewed by reading. Its row gives the case that led to
it, the change and the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E8
     - minor
     - With ``sg13g2_buf_4`` at every leaf of the ``core_clk`` network,
       build spares-64e drew 60.31 mW at full load, 0.31 mW over its
       target, because a leaf drives 1 to 8 registers and most of the
       leaves' power went into their own input and output.
     - Leaves are ``sg13g2_buf_2``, and ``sg13g2_buf_1`` for a leaf with a
       single register (``flow/settings.tcl``, ``flow/clock_network.tcl``).
       The clock-pin slew limit of 150 ps and the 8 stages still hold.
     - The power check of spares-64f (58.822 mW, idle 14.95%); its clock
       report (every register at 8 stages) and sign-off run (worst
       clock-pin slew 128 ps at typical); the view check (mean arrival
       within 0.014 ns of release 1.2).

Findings on the release 1.4 metal-only change
---------------------------------------------

The plan of release 1.4 (the REVISION register, made in spare cells on
release 1.3's routed database) was reviewed by reading, against the patch,
the spares, the frozen check and the rest of the block in operation, at
resets and mode changes, and against the timing, fanout, power and
sign-off budgets. The fixes below are built into ``eco/revision/``,
``flow/eco_revision.tcl``, ``scripts/check_floorplan.tcl``,
``scripts/check_revision_ties.sh``, ``scripts/base_fingerprint.tcl``,
``signoff/stowe_scr_revision.toml`` and the Makefile. The review found no
fault in idle power, hold on the new paths, the crossings, the scan chains
or the run time.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - REVISION bit 2 is a 1. Every spare ``sg13g2_tiehi`` is open, and the
       frozen check counts a cell with no connection as absent from the
       start, so connecting one gives one added cell. A tie-low whose last
       load moves off counts as removed.
     - A constant 1 is the output of a spare ``sg13g2_inv_2`` whose input
       stays on its tie-low net. No tie-high is connected, and the spare
       assignment refuses a spare that would leave a tie-low without a
       load.
     - ``--only frozen,goals`` on the first ECO database, then the whole
       run of the ECO: cells added and removed 0.
   * - F2
     - serious
     - The floorplan check failed a group whenever a spare input was off
       its tie-low net, so every used group would fail after the change.
     - The check reads the spare list of the change: a used cell must carry
       exactly the connections of its ``use`` line, and a free one must
       still be tied low.
     - ``check-final`` on the base and on the ECO in the clean ``make
       signoff``; seen to fail on a scratch copy with one free spare's
       input moved off its tie net.
   * - F3
     - serious
     - Synthesis folds the constant, so equivalence, the RTL match, the
       gate-level simulation and the bench all see only 0x0104. A netlist
       with no gate on a minor bit, or a constant pin on the wrong net,
       passes them all, and the next revision would need new gates.
     - ``check-revision-ties`` makes each bit's tie move in a copy of the
       final netlist and reads 0x0005 by gate-level simulation, expecting
       0x0104 with that bit alone changed.
     - That check in the clean ``make signoff`` of the ECO; seen to fail
       with one bit's gate disconnected.
   * - F4
     - serious
     - The ECO's start and the frozen start are both the base that the
       same ``make signoff`` rebuilds, so nothing compared it with the
       release 1.3 layout whose base layers are on the wafers, and with
       ``--record`` on both runs the base's figures were rewritten rather
       than compared.
     - ``eco/revision/base_1.3.fingerprint``, written by
       ``scripts/base_fingerprint.tcl`` from release 1.3's final database
       (spares-64f), holds every instance's master, place and orientation,
       fill and diodes included. The ECO stage stops when the rebuilt base
       differs. The base's sign-off run has no ``--record``.
     - The fingerprint comparison and the base's record check in the clean
       ``make signoff``.
   * - F5
     - serious
     - The acknowledge data register loads the read value in the execute
       state and the gain read data at the end of a gain wait, under one
       clock gate. A select made of the address and write flag alone also
       changes the gain data after a ring reset abandons a gain wait and
       the host reads 0x0005, and equivalence fails on ``ack_rdata[8]``
       and ``ack_rdata[2]``.
     - ``u_config.state[2]``, the one-hot execute state, is a tap, and the
       select includes it.
     - Equivalence of the ECO netlist; the bench case of a ring reset
       during a gain wait followed by a REVISION read, on the RTL and the
       ECO netlist.
   * - F6
     - minor
     - ``flow/spares.tcl`` sets every spare but the flip-flops, and every
       tie net, dont_touch, so connecting a spare pin is refused.
     - The ECO script lifts dont_touch from exactly the cells and nets that
       it changes and sets it again afterwards.
     - The ECO stage log; the frozen check.
   * - F7
     - minor
     - One select net feeding nine data gates and the code gate has 10
       loads, and a tap on an address register whose output repair already
       filled to 8 loads makes 9, over the kit's fanout limit.
     - The plan counts the loads of every touched net. The data select is
       split into two ``buf_4`` copies with four and five loads, and the ECO
       script stops on any touched net over 8 loads.
     - The load table of ``eco_report.txt``; the electrical check of the
       ECO's whole run.
   * - F8
     - minor
     - A read during a core reset is answered with code 01 for every
       address, and a rejected write cannot change a constant, so the two
       planned tests pass on a broken netlist.
     - The tests read in the first access after each reset, after a ring
       reset during a gain wait, and at 0x0105 and 0x1005, which differ
       from 0x0005 in the map and in the upper address bits.
     - Those bench cases, on the RTL and the ECO netlist.
   * - F9
     - minor
     - The ring group stands among the ring registers that the decode
       reads, so a nearest-spare rule takes its logic first, and it is the
       only group with ``ring_clk`` flip-flops.
     - The ECO script leaves the ring group's cells free for ring-domain
       changes.
     - The spare list of release 1.4.
   * - F10
     - minor
     - The ECO path of make started from the base database only and always
       ran the netlist difference, so the next metal revision could not
       start from release 1.4's database.
     - ``ECO_START`` names the database folder that a change starts from,
       and ``eco/NAME/eco.mk`` sets ``ECO_KIND = metal`` for a change made
       from a gate-level patch, which skips the netlist difference.
     - A dry run (``make -n``) of a second metal change on top of release
       1.4, in the run record.

Findings on the reset lengths after release 1.4
-----------------------------------------------

Cases worked through the ring handshake at the minimum reset lengths of
release 1.4 (3 rising edges of the pin's own clock) showed the faults
below. The fix is a longer minimum, counted in both clocks and derived in
the specification (Clocks and resets, Minimum lengths). The RTL and the
layout are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Both resets at their minimum from power-up, with the ring node's
       ``req`` at 1 and its fields holding a write of 0x00FF to ENABLE. The
       core leaves reset at 33.75 ns, before the ring domain enters reset at
       61.3 ns, executes the write, and every transmit beam sends.
     - Each pin is low for at least 5 rising edges of each clock, both pins
       from the start at power-up, so ``req`` is low before the core leaves
       reset.
     - The four-state run, which fails with ``+old_rule``.
   * - R2
     - serious
     - A core reset of 3 ``core_clk`` edges starting 5 cycles after ``ack``
       rises on a read. The core executes the read again after the reset and
       reloads ``ack_rdata`` within 0.35 to 7.35 ns of the ring node's
       capture edge at every ring phase, so the response can carry a mix of
       two values.
     - A core reset spans at least 4 ``ring_clk`` edges, longer than the
       node takes to load the acknowledge fields.
     - ``handshake_tb`` ``ack_sweep``, which fails with ``+old_rule``.
   * - R3
     - minor
     - Core 80 ns, ring 5.05 ns: a ring reset of 3 ring edges cuts a gain
       read. ``req`` is low for less than a core period, the core misses the
       fall and answers the next request (a read of COMMIT) with the gain.
     - A ring reset spans at least 5 ``core_clk`` edges, so ``req`` stays low
       for more than a core period.
     - ``handshake_tb`` ``gain_cut`` at four clock ratios, of which the two
       with a slow core fail with ``+old_rule``.
   * - R4
     - minor
     - Core much slower than the ring: a ring reset just after ``req`` rises.
       The core can still execute the cut request up to 3 core cycles after
       ``req`` falls, while the node already takes the next frame's fields
       after a short ring reset, so the core executes a mix of two requests.
     - The same 5 ``core_clk`` edges keep the fields until the core has used
       them.
     - ``handshake_tb`` ``ring_cut``, which fails with ``+old_rule``.
