# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, and transforms them back into four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout of build revision-64a, releases 1.4 and 1.4.1, with the used spare cells marked in black](runs/img/route_n64_revision.png)

## Release 1.4.1

Release 1.4.1 changes no cell or wire: the chip is release 1.4's, and REVISION (0x0005) reads 0x0104. Each reset pin must now be low for at least 5 rising edges of each clock, with both clocks running, and both pins low from the start at power-up. At 3 edges of the pin's own clock, release 1.4's minimum, a reset could cut the ring handshake (`doc/plan.rst`, Clocks and resets). New tests cut the handshake with resets of the minimum length. Its build is reset-64a, a clean `make signoff THREADS=8` of `f122907` (`runs/reset-lengths.rst`). Release 1.4 itself added REVISION in 38 spare cells and one spare diode on release 1.3's routed database (`eco/revision/`, `runs/revision.rst`).

| Figure | Release 1.4 (revision-64a) | Target | Release 1.4.1 (reset-64a) |
|---|---|---|---|
| Resets at the minimum length, cut across the handshake | 3 edges of the own clock; not tested across the handshake | the handshake tests pass, each seen to fail at the old length | handshake bench 9 of 9 configurations, four-state run; with 3 edges `ack_sweep`, `gain_cut`, `ring_cut` and the four-state run fail |
| Testbench on the RTL and the ECO netlist, coverage, mutants | bench 16 of 16, gate-level 24 of 24; mutants 27 of 30 and 19 of 20 | pass; no mutant score lower | the same |
| Equivalence, RTL match, crossings | pass | pass | equiv 6 of 6, rtl 6 of 6, crossings 7 of 7 |
| Base against release 1.3 | fingerprint equal; record 18 of 18 | the same | fingerprint equal; base run SIGNOFF PASS, record 18 of 18 |
| `[frozen]`; cells added, removed, moved, resized; nets rerouted | 10 of 10; 0, 0, 0, 0; 120 | 10 of 10; 0, 0, 0, 0; at most 500 | 10 of 10; 0, 0, 0, 0; 120 |
| Setup slack at slow; hold at slow / typ / fast | +0.338 ns; +0.205 / +0.125 / +0.067 ns | at least +0.05 ns; not negative | +0.338 ns; +0.205 / +0.125 / +0.067 ns |
| Power at typical: full load, idle, one pair (estimates), gating | 58.84 mW, 14.96%, 39.2%, 97.6% | at most 60.0 mW, 15%, 40%; at least 85% | 58.84 mW, 14.96%, 39.2%, 97.6% |
| Crossbar latency, transmit rate, scan chains | 5, 12; shift simulation passes | 5, 12; unchanged | 5, 12; unchanged, passes |
| Sign-off | SIGNOFF PASS; `--release` passes | one clean `make signoff`; `--release` with nothing open | base 31 checks and change 30 checks, SIGNOFF PASS each, every own check, 2 h 43 min; `--release` (release-1.4.1a): SIGNOFF PASS, 31 checks, nothing open, record 18 of 18 |

## Releases

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | `4ca14b4` | release-64e, release-64f, release-1.0 (`runs/release.rst`) | signed off |
| 1.1 | `b93a5b8` | network-64c, network-64d, release-1.1, release-1.1b (`runs/clock-network.rst`) | signed off |
| 1.2 | `6bc778c` | network-64e, saturation-64c, release-1.2b (`runs/saturation-eco.rst`) | signed off |
| 1.3 | `d6a5daf` | spares-64f, release-1.3b (`runs/spares.rst`) | signed off: `--record` and `--release` |
| 1.4 | `a97e1f2` | revision-64a, release-1.4a (`runs/revision.rst`) | signed off: `--record` and `--release` |
| 1.4.1 | `f122907` | reset-64a, release-1.4.1a (`runs/reset-lengths.rst`) | signed off: `--record` and `--release`; release 1.4's layout |

Each release rebuilds from its commit with `make signoff THREADS=8` in a clean checkout; the commits of releases 1.2 and 1.4 build both their base and the change. The tables and history of releases 1.0 to 1.3 are in `doc/release_notes.rst`.

## What is closed and what is open

Release 1.4.1 is signed off: built from commit `f122907` (later commits change only docs and `runs/`), and every target above is met; `signoff/pending` is empty. Still open or weak (`doc/release_notes.rst`, `doc/verification.rst`):

- The locked top-level testbench and its cases still apply resets of 3 edges of the pin's own clock. The tests at the new minimum are the unit and four-state benches, and `ring_cut` reaches the old fault at only 3 of its 501 delays at the 100 to 1 clock ratio.
- The change of release 1.4 keeps only the TopVia1 to TopMetal2 masks, because the detailed router reworks wires around markers of its own in the signed-off wiring (`runs/revision.rst`).
- Idle is 14.96% of full load against 15%, and the power figures are zero-delay estimates.
- The tie moves are proven in the netlist at zero delay; no second metal revision has been routed.
- The floorplan check does not report a free spare whose output, tie-high or diode was connected without a `use` line.
- Chip-level checks and scan test patterns have not been run.

## Running

`make test` is the test command, which CI runs through `.ci/run`: the generated files, the model's self-tests, the unit tests, the four-state simulation, `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, the patches of each change under `eco/` applied with the patched model's self-tests, and the flow through placement with the floorplan check and `signoff run --early`.

`make signoff THREADS=8` builds `stowe_scr` in `build/flow` and signs it off without `--record`, so that its record check compares it with release 1.3's figures, then builds the REVISION change on it in `build/eco/revision/flow` and signs that off with `--record` (both at `SIGNOFF_THREADS=7`), with every own check on each and the clock reports after the runs. Its time is printed at the end. `SIGNOFF_FLAGS=--release` with `ECO=revision` runs the release bars.

Single stages are `make synth` to `gds` and `views` (with `ECO=revision` for the change); the checks are listed in `doc/verification.rst`. A change under `eco/NAME/` takes `ECO_START` (the folder of the database that it starts from, `build/flow` by default) and, in `eco/NAME/eco.mk`, `ECO_KIND = metal` for a change made in spare cells from a gate-level patch. `make views` needs a `make power` of the same database. Keep `THREADS` the same between calls.

## Tools

The project needs the `signoff` command (the project's sign-off tool, which is run as installed), Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenSTA, KLayout with its Python module ($PYTHON_EXE), Python 3 with NumPy, z3 (used by `flow/eco_diff.py`), GNU make, GNU patch, the OpenROAD flow scripts' KLayout utilities in `$FLOW_HOME/util` and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scr_twiddle_pkg.sv` is generated by `model/gen_twiddle.py` |
| `tb/` | top-level testbench |
| `model/` | reference model, twiddle generator and case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tests/unit/` | unit tests of the engine, datapath, control, the ring handshake under minimum-length resets and crossbar latency, and the gating and operand assertions |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's SDC, and the frame of release 1.2 (die, rows, macros, pins), generated by `scripts/extract_frame.tcl` |
| `flow/`, `Makefile` | Tcl flow by stage |
| `scripts/` | own checks: floorplan and spare groups, clock gating, crossbar latency, scan shift, four-state, power workloads and corners, timing views, clock report by group, REVISION tie moves; the base fingerprint; a leaf power estimate |
| `tests/scan/`, `tests/four_state/`, `tests/revision/` | benches of the scan shift, four-state and REVISION tie simulations |
| `signoff/` | sign-off configurations of the block and of the REVISION change, the specification's limits and the open items (`pending`) |
| `eco/saturation/` | release 1.2 patches (`rtl.patch`, `test.patch`), kept as that release's record |
| `eco/revision/` | release 1.4: RTL, test and interface patches, the gate-level patch, the fingerprint of release 1.3's database |
| `doc/` | specification, interface, floorplan, integration guide, release notes, review table and verification notes |
| `runs/` | run table, run records and pictures |
