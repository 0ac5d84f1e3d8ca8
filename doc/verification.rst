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
reset_min    Both resets at their minimum length, alone and together, from
             random inputs, swept over a ring-to-core transfer.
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
Stage-1 round-stage clock gate stuck enabled      A power-saving enable: the round registers
                                                  already hold what an extra load would give.
``scr_spectrum_store``: read capture enable       A power-saving enable: the extra captures land
stuck at 1                                        in cycles whose data is never loaded.
================================================= =============================================

Not run yet
-----------

Coverage, gate-level simulation, the scan shift simulation, the four-state
simulation in Icarus (Icarus 13 cannot read the unpacked array parameters of
``scr_twiddle_pkg.sv`` yet) and power.
