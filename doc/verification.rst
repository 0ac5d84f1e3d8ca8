Stowe-SCR verification
======================

The top-level testbench (``tb/stowe_scr_tb.sv``) is written from the
specification and the interface document. It drives the receive ports, the
pass-through and the register ring, and compares every transmit sample, by
value and by cycle, with the reference model (``model/scr_model.py``). The
expected streams and the stimulus come from ``model/gen_cases.py``, which
writes them to ``tests/cases/``. The sign-off tool builds the bench with
Verilator and runs it once per run below.

Bench runs
----------

============ =============================================================
Run          What it checks
============ =============================================================
workload     All four receive and transmit beams, every slot routed (rx3 to
             tx0 slot 0 included), random gains with some saturation,
             aligned and staggered receive samples, the pass-through at 50%
             valid. Prints ``FIGURE tx_cycles_per_sample``.
idle         No beam enabled, pass-through at 50% valid, no tvalid.
one_beam     rx0 to tx0 through every slot at gain 1.0.
enable       Transmit enables set and cleared on both sides of the sample
             point, tx3 included.
disable      Every enable cleared with blocks in flight, then set again.
map          Full commit then a one-entry commit, a gain write and a commit
             in one period, a map write while a commit is pending.
reset_core   Core reset in mid-traffic, registers cleared, gains kept.
reset_ring   Ring reset with core traffic going on, a frame in the first
             ring cycle after the reset.
reset_min    Both resets at 3 rising edges of their own clock, alone and
             together, from random inputs, swept over a ring-to-core
             transfer.
ring         Every register kind, rejected addresses, forwarding, cut
             frames, overrun, access during a core reset.
============ =============================================================

All ten runs pass on the RTL at POINTS = 64, from Verilator's random and
all-ones initial states, in about 5 s together.

Unit tests
----------

``make unit-test`` runs the engine test (every output value, index and cycle
against the model over the real slot pattern), the datapath tests (input
buffer, crossbar with the spectrum store, output reorder and pacers), the
control test (ring node, configuration, map and gain table on two clocks) and
the crossbar latency check. Each was seen to fail on a deliberately wrong
expectation.

Resets at the minimum length
----------------------------

The testbench and its cases are locked files of the sign-off configuration
(``signoff lock``), and they still apply resets of 3 rising edges of the
pin's own clock, the minimum up to release 1.4. The specification's minimum is now 5 rising
edges of each clock. The bench's checks hold at the shorter length in a
simulation without delays, but they cannot see a metastable capture, so the
tests at the minimum length are these:

* The control unit test holds every reset pin for the minimum.
* ``tests/unit/control/handshake_tb.sv`` cuts the handshake with
  minimum-length resets and watches both sets of held fields at the edges
  that take them (``tests/unit/control/README.md``). ``ack_sweep`` starts a
  core reset in each of the 25 core cycles from the rise of an acknowledge,
  at 80 ring phases. ``gain_cut`` cuts a waiting gain read with a ring reset
  and sends the next access at once, and ``ring_cut`` cuts a map write just
  after its request rises. They run at the rated clocks, with the core 100
  times slower than the ring (4000 ns against 40 ns), with the ring 100
  times slower than the core (750 ns against 7.5 ns), and at 80 ns against
  5.05 ns. That ring clock is faster than its rating and serves only as a
  second case of a slow core.
* The four-state simulation starts from power-up with a request held in the
  ring node.

With each pin held for 3 edges of its own clock only (``+old_rule``),
``ack_sweep`` fails with 96 monitor errors at the rated clocks (the first
at m = 3, the acknowledge fields changing 1.675 ns before the capture
edge), ``gain_cut`` fails at 20 of 20 points at 4000/40 ns (COMMIT answered
``80 00 02 00 dd``) and 19 at 80/5.05 ns, and ``ring_cut`` fails with 8
errors at 4000/40 ns and 10 at 80/5.05 ns. At 7.5/40 ns and 7.5/750 ns the
two ring reset tests pass with the old rule too. The four-state results are
in its own section.

These tests have limits. ``ring_cut`` at 4000/40 ns reaches the old fault
at only 3 neighbouring delays of the 501 it sweeps, where the core's
execute edge falls inside the next frame. ``gain_cut`` at 7.5/750 ns starts
the ring reset inside the gain wait at only 3 of its 20 points, because the
ring's reset synchronizer alone takes about 1.1 us there. The 1.0 ns hold
window of the monitors is an assumption, not a cell figure. At 80/5.05 ns the
acknowledge fields are taken two ring periods after they change, which
leaves 2.6 ns against the 7.5 ns bound with no reset at all, so a ring clock
faster than about 267 MHz would break the bound by itself.

Gating and operand hold assertions
----------------------------------

A power-saving enable that is stuck at 1 changes no value at the ports, so
the top-level bench cannot see it, and the sign-off tool's mutation check
simulates a flattened copy that only that bench drives. The specification
also asks that idle engine cycles and unrouted bins leave the multiplier
operands still. ``tests/unit/gating/run.sh`` (part of ``make unit-test``)
checks both inside the units. It builds the engine unit test (``engine_tb``,
with the vectors of ``gen_vectors.py``) and the crossbar test of the datapath
(``tb_crossbar``) unchanged, and attaches checker modules to every instance
of the units with ``bind``, so the benches' own value checks still run. Each
check samples the unit's signals at the rising edge of the unit's clock.

==================== ====================== =====================================================
Assertion            Unit                   Fails when
==================== ====================== =====================================================
stage1_round         ``scr_engine_stage1``  the GATE pin of ``u_gate_round`` is high, except three
                                            cycles after a point of the second half of a block
                                            entered the stage
stage1_operands      ``scr_engine_stage1``  ``difference_re``, ``difference_im``, ``cosine`` or
                                            ``sine`` changes, except two cycles after such a point
stage1_tag           ``scr_engine_stage1``  ``out_valid`` is not high exactly four cycles after
                                            such a point
rotator_round        ``scr_engine_rotator`` the GATE pin of ``u_gate_round`` is high, except one
                                            cycle after ``in_valid``
rotator_operands     ``scr_engine_rotator`` ``in_data`` (the BF II output register), ``cosine`` or
                                            ``sine`` changes in a cycle without ``in_valid``
store_even_capture   ``scr_spectrum_store`` the GATE pin of ``u_even_capture_gate`` is high,
                                            except two cycles after a bank E read request
store_odd_capture    ``scr_spectrum_store`` the same for ``u_odd_capture_gate`` and bank O
gain_operands        ``scr_crossbar``       ``operand_re``, ``operand_im`` or ``operand_gain``
                                            changes, except four cycles after a routed look-up
                                            (``spec_rd_valid``)
==================== ====================== =====================================================

The stage 1 checks count the valid points that the bench sends, so they do
not rest on the stage's own tags, and stage1_tag keeps that count honest. The
rotator checks take the valid tag at the multiplier's input as the mark of a
used product, because ``engine_tb`` checks every tag at the engine's output.
The engine has two twiddle stages at both POINTS = 64 and 128, and each gets
its own rotator checks.

The script fails when a bench cannot be built or run, when a bench's own
check fails, on the first failed assertion (Verilator stops the run with exit
status 1), and when an assertion does not report a pass from each of its
instances. An assertion also fails when its unit had a product (or a read)
in no cycle of the run, or in every cycle. Each bench is then run again with
``+assume_unused``, which makes every check take every product and capture as
unused, and each assertion except stage1_tag must fail there.

Each assertion was seen to fail on a copy of the RTL with one fault, made
outside the repository. In the table, the failing cycles were counted with
``+verilator+error+limit+100000`` out of the 1,948 engine clock cycles or the
3,456 crossbar cycles of the run. No other assertion failed on these copies.
The benches' own value checks passed on every copy but the last, so the
faults are invisible at the unit ports as well.

=============================================== ================== ==============
Fault in the RTL copy                           Failed assertion   Failing cycles
=============================================== ================== ==============
Stage 1 ``u_gate_round`` enable tied to 1       stage1_round       1,276
``even_read_done`` set in every cycle           store_even_capture 3,279
``odd_read_done`` set in every cycle            store_odd_capture  3,279
Rotator ``u_gate_round`` enable tied to 1       rotator_round      1,276 in each
Stage 1 ``u_gate_sum`` enable tied to 1         stage1_operands    679
Rotator ``cosine`` and ``sine`` on ``clk``      rotator_operands   22 in each
Butterfly ``u_gate_output`` enable tied to 1    rotator_operands   21 in each
Crossbar ``u_operand_gate`` enable tied to 1    gain_operands      922
Stage 1 ``out_valid`` taken from ``sum_valid``  stage1_tag         42
=============================================== ================== ==============

On the RTL of commit ``813e196`` at POINTS = 64 with seed 1, every assertion
passes. In that run 672 of the 1,948 engine cycles carry a product at each
multiplier, and the crossbar bench routes 352 bins (176 reads per bank) in
3,456 cycles. The script takes about 45 s. It also passed once on a copy of
the RTL at POINTS = 128. The sign-off tool does not run these checks.

Mutants
-------

The sign-off tool's mutation check passes with 27 of 30 mutants caught over
all modules and 19 of 20 in control logic. The survivors, and why no test can
catch them at the ports:

================================================= =============================================
Mutant                                            Reason
================================================= =============================================
``scr_gain_table``: ``read_data_valid`` without    It differs only inside a core reset, and the
reset                                             capture registers it enables are reset then
                                                  and reloaded before any use.
``scr_input_buffer``: sampled enable stuck at 1    A complete block needs N samples 12 cycles
in the forward tag                                apart, longer than one period, so the
                                                  sampled enable is always 1 when has-block is.
Stage-1 round-stage clock gate stuck enabled      A power-saving enable that changes no port
                                                  value. The unit assertion stage1_round
                                                  (``tests/unit/gating``) fails on it. The
                                                  sign-off figures above are unchanged, because
                                                  the tool's flattened copy has no unit bench.
``scr_spectrum_store``: read capture enable       A power-saving enable that changes no port
stuck at 1                                        value. The unit assertion store_even_capture
                                                  fails on it, and the sign-off figures are
                                                  unchanged for the same reason.
================================================= =============================================

Power windows
-------------

The workload, idle and one_beam runs print ``FIGURE window_start_ns`` and
``FIGURE window_end_ns`` around eight block periods (4,608 core cycles) of
steady traffic, which starts two periods after the first receive sample and
so after the ring has loaded the maps and gains. The sign-off tool's power
check and ``scripts/power_workloads.sh`` integrate activity over that window
only. The idle case keeps the receive streams and the pass-through going until
the window closes, and fails on any transmit sample. A run fails if its window
is still open at its end, or if the window ends after the last receive sample.

Scan chains
-----------

The floorplan replaces every flip-flop with sg13g2_sdfrbpq, and
``flow/scan.tcl`` stitches them into eight chains at the start of the clock
tree stage. Each flip-flop's clock pin is traced back through buffers,
inverters and clock gates to ``core_clk`` or ``ring_clk``. The core clock
flip-flops are sorted from west to east and cut into seven strips of equal
count (chains 0 to 6), and the ring clock flip-flops form chain 7. Within a
strip the chain runs north through the west half and back south through the
east half in 20 um bands, so that it starts and ends near the scan pins on the
south edge. A synchronizer's first stage is placed directly ahead of its
second stage, and no chain ends on a flip-flop whose Q already drives a port.
The chains are written in shift order to ``scan_chains.txt`` in the build
folder.

``scripts/scan_shift_sim.sh NETLIST CHAIN_FILE`` (``make scan-sim`` on the
final netlist) checks a stitched netlist. Yosys makes the cell models from the
kit's Liberty, the clock gate has its own model in ``tests/scan/``, and the
SRAMs are empty shells. The testbench holds scan_mode and scan_en at 1 and
both resets high, runs both clocks at 40 ns and shifts all chains at once: a
0011 run that fills the longest chain, then random bits, so that every
flip-flop and every synchronizer stage takes both values. Every scan_out bit
must equal its chain's scan_in bit delayed by exactly the chain length, and
every scan flip-flop of the netlist must be on exactly one chain. It was seen
to fail on a netlist with two SCD connections swapped, on a chain file with a
flip-flop moved to another chain or missing, and on the unstitched netlist.
The simulation has no delays, so shift-mode hold rests on the timing analysis.

Four-state simulation
---------------------

``scripts/sim_four_state.sh`` (``make four-state``) runs
``tests/four_state/four_state_tb.sv`` in Icarus Verilog 13 with the kit's cell
and SRAM models, and every register and SRAM word starts at X. Both clocks
run, every input is held at a known value, and both reset pins are low from
time 0 for their minimum of 5 rising edges of each clock and then released.
The ring node starts with a write of 0x00FF to ENABLE held, with ``req`` at 1,
because that power-up state would turn every beam on if the core took it.
From each release on, for 1,800 core cycles, the run fails on any X or Z on
``tx0_tvalid`` to ``tx3_tvalid``, ``pt_out_valid``, ``ring_out_valid`` and
``scan_out``, on the state, synchronized request, acknowledge, gain mark and
ENABLE of ``scr_config``, on the enables of any SRAM macro (and its address
while enabled) and on any RTL assertion. The configuration state is checked
because Icarus takes an ``if`` on an X condition as false, so an unknown
request would otherwise pass unseen. The macros are checked because the
kit's SRAM model treats an X enable as no access. At the end the run fails
unless no beam has sent, ENABLE is 0, no commit is pending, every slot of
both map banks is unrouted, and a ring read of ENABLE after the first enable
sample (cycle 568) is answered ``80 00 01 00 00``. Data outputs with X bits
are listed as warnings.

The run was seen to fail on a copy of the RTL with the reset removed from
``tx_valid``. With ``SIM_PLUSARGS=+old_rule``, which holds each pin for 3
edges of its own clock only, it fails with ENABLE at 0xFF, a beam sending in
214 cycles and the ENABLE read answered ``80 00 01 00 ff``. With
``+old_rule +random_request``, which leaves the held request unknown, it
fails on an unknown synchronized request in ``scr_config``. With
``+random_request`` alone it passes.

Icarus 13 cannot read three engine files (continuous assignments into arrays
that are also written in a procedure in ``scr_engine.sv``, a loop variable
indexing packed arrays inside a concatenation in ``scr_engine_butterfly.sv``,
and void functions with array outputs in ``scr_engine_cmul.sv``). The script
therefore simulates a Yosys translation of the engine, which passes the engine
unit test in Verilator. That translation passes X through multiplexers where
the RTL's ``if`` would choose a branch, so it is pessimistic. No beam is
enabled in this run, and X that never reaches a checked signal is not seen.

Clock gating share
------------------

``scripts/check_gating.tcl`` (``make check-gating``) counts the flip-flops
whose clock pin is reached from a clock gate through clock buffers and
inverters, and fails below 85% or when it finds no flip-flop or no gate. It
was seen to fail with the limit raised above the measured share and on a
database with the gates removed. The spare flip-flops are counted like every
other flip-flop, and the check prints how many there are and how many of
them are behind a gate.

Spare groups
------------

``scripts/check_floorplan.tcl`` (``make check-floorplan`` after placement,
``make check-final`` on the final database) checks every spare group: the
content by master (one more ``sg13g2_buf_4`` set of four in a gap group),
every logic, delay and data input tied low with at most 8 loads on its tie
cell, every cell fixed, the two rows that the group spans, and one
free-running and one gated flip-flop on the group's clock (``ring_clk`` for
the one ring group). It then checks a gap group in each middle-row gap and
measures the distance from the centre of every row site to the nearest group
centre, which must be at most 150 um. With ``CHECK_DROP_GROUP=NAME`` it
removes one group in its own session first; with ``spare_query_0`` removed
the reach check failed at 180.2 um (run spares-64c). The clock report lists
each spare flip-flop with its stage count, arrival and innermost gate.

The view check compares the ``core_clk`` mean register arrival at each
corner with release 1.2's (1.645, 1.043 and 0.695 ns, run saturation-64c)
and fails beyond 0.1 ns. ``ARRIVAL_REFERENCE`` replaces the three figures.
On spares-64d's views it passed at +0.010, +0.010 and +0.009 ns, and with
``ARRIVAL_REFERENCE="1.445 0.843 0.495"`` it failed at every corner. On the
release build spares-64f it passed at +0.014, +0.011 and +0.008 ns.

``scripts/power_workloads.sh`` (``make power``) also runs the full load with
its static drop at the slow and fast corners, each from a run-time copy of
the configuration that names the corner under ``[power]``. These figures are
estimates, since the activity comes from the typical run without cell
delays.

Clock report
------------

``scripts/report_clock_groups.sh`` (``make clock-report``) times the final
database in func mode at each corner, in a session of its own with that
corner's sign-off SPEF, as the sign-off timing does. You can also run it on a
placed, unrouted database (``5_1_tree.odb`` after the clock tree, or
``5_cts.odb`` after timing repair) with ``--placement`` in place of the SPEF
folder::

    scripts/report_clock_groups.sh --out DIR --placement build/flow/5_1_tree.odb

The parasitics are then estimated from placement as in ``flow/cts.tcl``
(``setRC.tcl`` of the platform, signal layers Metal2 to Metal5).
``make clock-report-tree`` runs this on the build's ``5_1_tree.odb`` into
``clock_groups_tree`` and never rebuilds the database. Every table title
names the parasitics that were used. Each corner writes
``clock_groups_CORNER.txt`` with these tables:

========================================== ==========================================
Table                                      Contents
========================================== ==========================================
Clock groups                               Clock arrival, spread, offset from the
                                           mean register arrival and worst clock-pin
                                           slew of each register group
Clock stages by group                      Fewest and most cells between the clock
                                           port and a clock pin of the group
Clock stages of core_clk.all               Registers by stage count
core_clk registers by innermost clock gate Registers, stages and arrivals for each
                                           RTL gate instance, with clones merged
core_clk network cells                     Buffers, delay cells, inverters and gates
                                           ahead of and behind the clock gates
SRAM clock lead and hold                   Clock arrival, lead and worst input hold
                                           slack of each macro
========================================== ==========================================

A stage is any cell that the clock passes: buffer, inverter, delay cell
(sg13g2_dlygate) or clock gate. The walk goes up from each clock pin to its
port through the single input of a buffer, inverter or delay cell and the CLK
input of a gate, and any other cell on the way stops the report. A register is
grouped by the nearest gate above it. A clone of a gate is named
``<gate instance>_clone_<n>`` and is counted in its original's row.

The lead of an SRAM is the earliest clock arrival at the ``core_clk``
registers that drive its data, address and control inputs, minus the latest
arrival at its clock pins. The registers are the start points of the fan-in of
those inputs.

The slow session also writes ``core_clk_ungated.txt``. It lists the cells from
the ``core_clk`` port down to and including the outermost clock gates, which
toggle whenever ``core_clk`` runs. Register and SRAM clock pins are not in it,
because their power is part of the registers and macros.
``scripts/clock_network_power.py`` sums the power columns of a power report's
``power/instances.tsv`` over such a list and prints them by cell, for example::

    scripts/clock_network_power.py build/signoff/stowe_scr/power/instances.tsv \
        build/flow/clock_groups/core_clk_ungated.txt

It fails on a missing column, a line that does not parse and a listed cell
that the report lacks.

The report was seen to fail with ``--placement`` on a routed database and on
``4_place.odb``, on a database with a two-input cell inside the ``core_clk``
tree, with ``core_clk`` on a register's data pin, with the inputs of one SRAM
disconnected, with the clock disabled at one leaf buffer and with every hold
slack hidden. The power sum was seen to fail on a report without the leakage
column, with a short line, with a power that is not a number, without one
listed cell and on a list that names a cell twice.

Saturation status
-----------------

The SATURATION register (0x0004) is tested from the interface document and
the specification, at the ports only. Release 1.2 added two bench runs,
``saturation`` and ``saturation_reset``, and extended the ring run; from
release 1.3 they are part of the source. The control unit test reads the
register after reset, after one gain and one output event, and after two
clears, and checks that 0x0005 is still rejected. The workload run is unchanged, so its stimulus, power window and
figures are those of release 1.1.

How the tests work
~~~~~~~~~~~~~~~~~~

The model reports each event of the register: ``Router.run`` returns
``saturation``, a sorted list of (set cycle, bit). A gained bin of tx t at
0x7FFF or 0x8000 sets bit t at the end of its engine input cycle, and a
written sample pair of tx t at 0x7FF or 0x800 sets bit 4 + t at the end of
the cycle after its buffer write. ``model/gen_cases.py`` builds the cases
``saturation`` and ``saturation_reset`` from these events. Each receive beam
in use is loaded with one block of exactly N samples and then left alone, so
every period transforms the same block and the events come back at the same
cycles. A single clamped bin is made with a tone on one receive bin. A single
full-scale output sample is made with a pulse that all eight slots build
together, at gain 2400 (9.4). The generator refuses a SATURATION read whose
value depends on where the read lands in its execute window, and checks that
each labelled read expects the value that its purpose needs. The labels are
written to ``checks.txt`` in the case folder, and the bench prints each check
as ``check N, LABEL: pass`` or ``FAIL``.

Some tests need a frame executed in an exact core cycle. The bench holds
``ring_clk`` low and restarts it in step with a chosen core cycle c, so the
frame sent on it executes in cycle c + D. D is measured once per run on the
map copy edge at the end of cycle P - 1: a COMMIT write executed at that edge
stays pending, and a COMMIT read executed there still sees a pending request.
A binary search over c gives D for reads and for writes (37 cycles each at
POINTS = 64). The stretched low phase is a slow ring cycle, which the ring
node must accept at any time.

Tests
~~~~~

============================= ================================================================ ================
Test                          What it checks                                                   Run
============================= ================================================================ ================
Gain flags                    One clamped bin of tx0 to tx3 (bins 8, 17, 34 and N - 1, at +I,  saturation
                              -I, +Q and -Q) sets its own flag and no other, read while the
                              beam runs
Output flags                  One full-scale sample pair of tx0 to tx3 (indices N/4, N/2 + 5,  saturation
                              N - 14 and N - 1, at +I, -I, +Q and -Q, both lanes) sets its own
                              flag and no other
Write of 0                    Writes of 0x0000 and of 0xFF00 with every other flag's bit set   saturation
                              leave each of the eight flags set
Read                          A read whose data field is 0xFFFF leaves each flag set, after    saturation
                              every beam has stopped
Clear, every beam disabled    Each flag is cleared by a write of its bit after ENABLE is 0     saturation
                              and the engine has emptied, and reads 0 afterwards
Readable cycle                A read executed in the cycle whose end sets the flag returns 0,  saturation
                              a read one cycle later returns it (gain flag 0, output flag 5)
Set over clear                A clear executed in the cycle whose end sets the flag leaves it  saturation
                              set, and a clear one cycle later clears it (flags 0 and 5)
Window end                    Bin N - 1 of tx3 clamps in cycle P - 1, the last bin of the last saturation
                              inverse window, and flag 3 is read in the next period
Unrouted bin                  tx0's clamp bin, with bank value 8128 and gain 4095, sets no     saturation
                              flag when its receive beam has no block and when its route bit
                              is 0
Dropped sample                A tx1 block whose sample N/4 - 1 is at full scale and whose kept saturation
                              samples are not sets no flag
Register access               0x0004 is answered with code 00 for reads and writes, bits       ring
                              [15:8] read 0 after a write of 0xFFFF, and 0x0005 is rejected
Ring reset alone              All eight flags set, a ring reset in a quiet stretch, then a     saturation_reset
                              read in the first cycle the node takes a frame returns 0x00FF
Event during a ring reset     Flags cleared, then a ring reset of 15 edges across tx0's clamp; saturation_reset
                              the first read after it returns flag 0
Lost clear response           A clear whose response is dropped by a ring reset one ring cycle saturation_reset
                              after its last byte, an event after it, a read that shows flag
                              0, a clear of what the read showed, and a read of 0
Core reset                    All eight flags set, a core reset inside tx0's inverse window,   saturation_reset
                              a read at once after the release (code 00 or 01) and a read
                              executed by the core, both 0
============================= ================================================================ ================

Every SATURATION read in these runs checks all 16 bits, so bits [15:8] are
checked to read 0 throughout. The reads of the new cases carry 0xFFFF in
their data field, which must clear nothing.

Results
~~~~~~~

All twelve runs pass on the RTL with ``eco/saturation/rtl.patch`` applied, at
POINTS = 64. The workload, idle and one_beam runs drive the same values on
every port in every cycle, with the same ring clock edges, as the release 1.1
bench (compared by a hash of the ports, outside the repository), and print
the same power window (319,942.5 ns to 354,502.5 ns).

========================================== =================================================
Check                                      Result
========================================== =================================================
``python3 model/test_model.py``            27 passed, 0 failed
``python3 model/gen_twiddle.py --check``   up to date
``python3 model/gen_cases.py``             every release 1.1 case byte for byte, and the two
                                           new cases (62 and 9 labelled reads)
Bench, 12 runs                             pass, 10.3 s of simulation (``rtl_simulation_s``);
                                           saturation 2.5 s, saturation_reset 1.1 s
Coverage                                   lines 100% (884 of 884), branches 99.3% (291 of
                                           293)
Mutants                                    27 of 30 caught over all modules, 19 of 20 in
                                           control logic
========================================== =================================================

The bench, coverage and mutant figures above come from this command, run
while the tests were written, from the root of a patched copy with a copy of
``signoff/stowe_scr.toml`` whose ``design`` names the patched
``design.json``::

    signoff run stowe_scr_eco.toml --only design,bench,coverage,mutants -j 4

In the build, the bench reads the two new cases from the patched copy
(``+cases=build/eco/saturation/src/tests/cases``, which
``scripts/eco_design_json.py`` adds to those two runs), and
``signoff/stowe_scr_saturation.toml`` runs the same checks on it.

The two branches not covered are in release 1.1 code
(``scr_reset_sync.sv`` line 21 and ``scr_ring_node.sv`` line 262). The four
survivors are the ones listed under Mutants above. One drawn mutant lies in the
new logic (``hit_saturation`` stuck at 1 in the decode of rejected
addresses), and the ring run catches it.

Broken RTL
~~~~~~~~~~

Each fault below was put into a copy of the patched RTL, outside the
repository, and all twelve runs were made with ``+max_errors=1000``. No
other run failed.

============================================ ================ ==========================================
Fault                                        Failing run      Failing checks
============================================ ================ ==========================================
Clear wins over a set at the same edge       saturation       set over clear, flags 0 and 5
Ring reset clears the flags                  saturation_reset ring reset alone, event during a ring
                                                              reset, flag 0 before the lost clear
Gain event without ``src_valid``, so the     saturation       flag 3 cleared with every beam disabled
held last bin of tx3 sets flag 3 again                        (reads 0x08), the next read (0x09)
Dropped overlap samples raise output events  saturation       dropped sample (reads 0x20), output flag
                                                              of tx0
0x0004 still rejected                        ring,            every SATURATION access (code 10)
                                             saturation,
                                             saturation_reset
Flags clocked by the acknowledge gate, which saturation,      every flag set by traffic between ring
ticks only at the end of a ring access       saturation_reset accesses
============================================ ================ ==========================================

Because the sign-off draw put only one mutant into the new logic, fourteen
single-point faults were also placed there by hand and run on the ring,
saturation and saturation_reset runs. Every one fails at least one run.

================================================== ==================================
Fault                                              Failing runs
================================================== ==================================
Gain compare 0x7FFF read as 0x7FFE                 saturation, saturation_reset
Gain compare 0x8000 read as 0x8001                 saturation, saturation_reset
Gain event ignores Q                               saturation, saturation_reset
Gain event compares one bit of the beam            saturation, saturation_reset
Output compare 0x7FF read as 0x7FE                 saturation, saturation_reset
Output compare 0x800 read as 0x801                 saturation
Output event ignores even-lane Q                   saturation
Output event ignores odd-lane I                    saturation
Output event compares one bit of the beam          saturation
Output event one cycle early (not registered)      saturation (readable cycle, set over
                                                   clear of flag 5)
Gain event one cycle late                          saturation (readable cycle, clear one
                                                   edge after, flag 0)
Clear for as long as the request is held           saturation, saturation_reset
Clear by a read's data bits                        saturation (read with every data bit
                                                   set), saturation_reset
Flags read with the nibbles swapped                saturation, saturation_reset
================================================== ==================================

The fault that clears by a read's data bits passed both new runs until the
reads were given 0xFFFF in their data field and each flag was read twice
after its beam stopped. The other thirteen faults were run before that
change, which only adds reads.

Weaknesses
~~~~~~~~~~

The exact-cycle tests rest on two assumptions: a SATURATION access and a
COMMIT access take the same number of cycles from the ring to the core, and
that number is fixed once ``ring_clk`` restarts in step with the core. Both
hold for the release 1.1 handshake, which does not decode the address before
it executes. If either changes, the readable-cycle checks fail rather than
pass.

Each of the four output fields is tested with one sign only (even lane +I
and +Q, odd lane -I and -Q), and each gain field with both signs on
different beams. The readable-cycle and set-over-clear checks cover one gain
flag and one output flag.

The lost-response test accepts either outcome of the dropped write, as the
host must. The run does not report whether the core executed it.

The first access after the core reset was answered with code 00 in this
run, so the code 01 path of that read is not exercised here (the ring run
covers it for other registers).

The runs were made at POINTS = 64 only, on RTL only. The gate-level runs of
the sign-off tool were not made.

Gate-level and whole-run results
--------------------------------

The whole sign-off run of run first-pass-64 (``runs/first-pass.rst``) passed
the bench on the synthesized and the routed netlist from three random starts
and from all ones (gatesim, 20 of 20 items), proved the routed netlist equal
to the synthesized one and to the RTL with scan held off, and found every
clock-domain crossing listed. Coverage and mutants run in CI on every
change. The scan shift simulation passed on the routed netlist
(``7_final.v``, 120 s).

The power check of that run integrates the workload run's window on the
routed netlist. ``scripts/power_workloads.sh`` runs the same check on the
idle and one_beam windows and compares them with full load.

The whole sign-off run of the release 1.2 ECO (build saturation-64a,
``runs/saturation-eco.rst``) ran the patched bench's twelve runs on the
patched RTL (bench, 16 of 16 items) and on the synthesized and the ECO's
routed netlist from three random starts and from all ones (gatesim, 24 of
24 items), proved the ECO's netlist equal to the patched synthesis and to
the patched RTL with scan held off (equiv and rtl, 6 of 6 items each), and
drew its own mutants on the patched RTL: 27 of 30 caught over all modules
and 19 of 20 in control logic, with the same four survivors as release 1.1.
One drawn mutant lay in the new logic (``hit_saturation`` in the decode of
rejected addresses), and the ring run caught it. The scan shift simulation
passed on the ECO's netlist with chain 2 at 953 flip-flops. The release's
clean ``make signoff`` of commit ``6bc778c`` ran both whole runs again on
builds network-64e and saturation-64c, which are byte-identical to
network-64c and saturation-64a, with the same results (SIGNOFF PASS, 29
and 30 checks, the same mutant survivors), and every own check passed on
each.

REVISION (release 1.4)
----------------------

The REVISION register exists only in the patched copy
(``eco/revision/``). Its tests are part of two bench runs, because the
sign-off tool takes at most 12 runs and the bench has 12.

============ =============================================================
Run          REVISION cases
============ =============================================================
workload     With every beam still sending after the power window: STATUS,
             REVISION, SATURATION, REVISION twice and STATUS again.
ring         A read, a rejected write (code 10) and a second read; 0x0006
             and the twelve unmapped neighbours of 0x0005 that differ in
             one bit (0x1005 among them) rejected on read and write; the
             mapped neighbours ENABLE, SATURATION, 0x0105 (MAP) and 0x0205
             (GAIN) each returning its own value, chosen to share no bit
             with 0x0104; REVISION as the first frame after a ring reset
             and as the first access after a core reset; a ring reset that
             abandons a waiting gain read, then a REVISION read that must
             return exactly 0x0104 with code 00, with the read checked to
             have been sent inside the gain window.
============ =============================================================

0x0105 is MAP tx0 slot 5, so a read of it is answered with code 00 and its
own value rather than rejected. The control unit test in the patched copy
reads 0x0104 at 0x0005 and rejects 0x0006.

Synthesis folds the constant, so the bench, equivalence and the gate-level
runs see 0x0104 alone. ``scripts/check_revision_ties.sh`` (``make
ECO=revision check-revision-ties``) reads the ``minor`` lines of the spare
list, makes each bit's tie move in a copy of the final netlist and reads
0x0005 over the ring in Icarus with the kit's cell and SRAM models. The
baseline must read 0x0104 with code 00 and each move must change its own bit
alone. An unknown bit in the reply, a missing reply, a time-out, a spare
list without exactly eight minor lines or an edit that matches nothing fails
the check. It needs Icarus 13, which leaves the flip-flop models' delayed
signals driven where version 12 does not.

``scripts/check_floorplan.tcl`` reads the ``use`` lines of the spare list
next to the final database. A used cell must carry exactly the connections
of its line, every other spare must still be tied as in release 1.3, and
every tie-low must keep a load.

Weaknesses
~~~~~~~~~~

* Ignoring address bit 8 in the RTL decode is not caught, because the MAP
  value replaces the read value at 0x0105. A netlist that ORs the two values
  fails the ring run.
* The first REVISION read after the core reset was answered with code 00, so
  the code 01 path is not exercised for REVISION.
* The tie check proves that each bit flips in the netlist, at zero delay.
  It reads one register after a reset, and does not prove that the metal
  move routes or meets timing.
* The floorplan check holds a free spare to release 1.3's rules only on its
  inputs. A free cell's output, tie-high or diode connected without a
  ``use`` line is not reported.
