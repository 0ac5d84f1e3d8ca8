Release 1.4.1: reset lengths in both clocks
===========================================

These runs check the ring handshake against resets of the minimum length
and sign off release 1.4's layout again with the new minimum, the new
crossing reasons and the new SDC comments. Neither the RTL nor the layout
changed.

Cause and fix
-------------

Up to release 1.4 each reset pin had to be low for 3 rising edges of its
own clock. That length covers the pin's synchronizer but not the handshake
between ``scr_ring_node`` and ``scr_config``, whose held fields cross with a
7.5 ns bound and no hold check. A core reset could end while the ring node
was still taking the acknowledge of a read, and the core then executed the
read again and reloaded ``ack_rdata`` under the node's capture edge. A ring
reset shorter than a core period let the core miss the fall of ``req``, or
let the node rewrite the request fields while the core still used them. At
power-up the core could leave reset before the ring domain entered it and
take the request that the node's flip-flops powered up with.

Each pin must now be low for at least 5 rising edges of each clock, and
both pins from the start at power-up (``doc/plan.rst``, Clocks and resets).
A core reset of 4 ``ring_clk`` edges outlasts the node's capture, which
comes at most 3 ring periods after ``ack`` rises, and a ring reset of 5
``core_clk`` edges outlasts the core's use of the request fields, which ends
at most 3 core cycles after ``req`` falls.

Tests with the old and the new length
-------------------------------------

``tests/unit/control/handshake_tb.sv`` and the four-state run were each run
with ``+old_rule`` (each pin low for 3 edges of its own clock) and with the
new minimum, on the RTL of ``f122907``.

=============================== ============ ==================================== ==========
Test                            Clocks (ns)  With the old length                  Now
=============================== ============ ==================================== ==========
``ack_sweep``                   7.5, 40      96 monitor errors, first at m = 3    pass
``gain_cut``                    4000, 40     20 of 20 points answer COMMIT with   pass
                                             the cut gain (``80 00 02 00 dd``)
``gain_cut``                    80, 5.05     19 of 20 points                      pass
``ring_cut``                    4000, 40     8 errors (mixed requests, order)     pass
``ring_cut``                    80, 5.05     10 errors (request data changed      pass
                                             2.5 ns inside the bound)
``gain_cut``, ``ring_cut``      7.5, 40      pass                                 pass
``gain_cut``, ``ring_cut``      7.5, 750     pass                                 pass
four-state, request held        7.5, 40      ENABLE 0xFF, a beam sends in 214     pass
                                             cycles, the ENABLE read answered
                                             with 0x00FF
four-state, request unknown     7.5, 40      ``req_sync`` X at 53.5, 61.0 and     pass
                                             68.5 ns
=============================== ============ ==================================== ==========

The first ``ack_sweep`` failure with the old length::

    10947.925 ns  ERROR: ack_sweep, phase 0 (+0.0 ns) m 3: M1 acknowledge fields changed 1.675 ns before the ring capture edge, margin -5.825 ns

With the new length the smallest monitor margins in ``ack_sweep`` were
82.7 ns at the ring captures and 55.3 ns at the core executes. Its reads
were answered 0x00FF 1,680 times and 0x0000 320 times with the old length,
and 0x0000 only at m = 0 (17 of 2,000) with the new one. The whole
``tests/unit/control/run.sh`` took 58 s.

The response time of the interface document (at most 13 ``ring_clk``
cycles from a request's last byte to its response's last byte at the rated
clocks) was read from a copy of the control unit test that printed each
response's delay: 47 register accesses took 13 cycles, gain accesses 14 to
62, and the read that followed a ring reset during a gain write 26. That
copy is not kept.

reset-64a: the release build
----------------------------

``make signoff THREADS=8`` in a fresh clone of ``f122907`` with an empty
build folder, 2 h 43 min, exit 0. The base flow took 70 minutes (detailed
routing 1,625 s), against revision-64a's 44 on an earlier machine, and a CI
run shared the machine for its first 10 minutes. The rebuilt database
equals release 1.3's fingerprint::

    == 7_fingerprint: the start equals eco/revision/base_1.3.fingerprint

The base's whole run without ``--record`` passed (SIGNOFF PASS, 31 checks,
``record`` 18 of 18 against release 1.3's figures) with all eight own
checks. The REVISION change's whole run with ``--record`` passed with 30
checks and all nine own checks, and wrote figures equal to those already in
``runs/signoff.csv``, so the file did not change. Its crossing items::

    reset/core_rst_n pass 2 crossings
    synchroniser/u_ring.req_reg pass 3 crossings
    qualified/u_ring.command[*]_reg pass 1513 crossings
    qualified/u_config.ack_code[*]_reg pass 15 crossings

The release bars on it (release-1.4.1a, ``signoff run
signoff/stowe_scr_revision.toml -j 7 --release``): SIGNOFF PASS, 31 checks,
nothing open, ``record`` 18 of 18 items, in 14 minutes.

============================================= ============================== ==============================
Figure                                        revision-64a (release 1.4)     reset-64a (release 1.4.1)
============================================= ============================== ==============================
Cells added, removed, moved, resized          0, 0, 0, 0                     0, 0, 0, 0
Nets rerouted (frozen check)                  120                            120
Setup slack at slow, whole run                +0.338 ns                      +0.338 ns
Hold slack at slow, typical, fast             +0.205, +0.125, +0.067 ns      +0.205, +0.125, +0.067 ns
Power at typical: full, idle, one pair        58.842, 8.800, 23.064 mW       58.842, 8.800, 23.064 mW
(estimates)
Gating share                                  97.6%                          97.6%
Mutants                                       27 of 30, 19 of 20             27 of 30, 19 of 20
DRC with the extra rule sets                  3,666 s                        4,201 s
============================================= ============================== ==============================

Not run: the top-level testbench at the new minimum (its files are locked),
and the chip-level checks and scan patterns listed in the release notes.
