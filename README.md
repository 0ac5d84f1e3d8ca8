# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, and transforms them back into four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout of build spares-64f, release 1.3, with the 83 spare groups marked in black](runs/img/route_n64_spares_f.png)

## Release 1.3

Release 1.3 is the block's next base-layer revision: the SATURATION register of release 1.2 is in the RTL, and 83 groups of spare cells (2,168 cells, 1.3% of the die) stand across the block so that a later change can be made in metal alone (`doc/plan.rst`, section Spare cells). Ports, pins, pin order, outline and register map are release 1.2's, and `[frozen]` checks them against a committed frame of that release. Its build is spares-64f, a clean `make signoff THREADS=8` of commit `d6a5daf` (`runs/spares.rst`).

| Figure | Release 1.2 (saturation-64a) | Target | Release 1.3 (spares-64f) |
|---|---|---|---|
| Locked testbench on the RTL and the netlist, coverage, mutants | pass; mutants 27 of 30 and 19 of 20 | pass; no mutant score lower | bench 16 of 16, gate-level 24 of 24, coverage passes, mutants 27 of 30 and 19 of 20 |
| Equivalence, RTL match, gate-level simulation | pass | pass with the spares in | equiv 6 of 6, rtl 6 of 6, gate-level 24 of 24 |
| Spare groups | none | as the plan lists, one on ring_clk, one in each middle-row gap, every row site within 150 um | 83 groups, ring 1, gap 2; worst site 126.5 um |
| Ports, pins, pin order, outline | | release 1.2's, `[frozen]` passes | `[frozen]` 4 of 4 |
| Mean core_clk register arrival, slow / typ / fast | 1.645 / 1.043 / 0.695 ns | within 0.1 ns of 1.2 | 1.659 / 1.054 / 0.703 ns |
| Stages from the pin to every register | 8 | 8, spares included | 8 for all 6,759 core_clk registers, 164 spares among them |
| Setup slack at slow, whole run | +0.122 ns | at least +0.05 ns | +0.358 ns |
| Hold at slow / typ / fast | +0.224 / +0.142 / +0.072 ns | not negative | +0.205 / +0.125 / +0.067 ns |
| Power at typical: full load, idle, one pair (estimates), gating | 58.58 mW, 12.6%, 37.4%, 98.8% | at most 60.0 mW, 15%, 40%; at least 85% | 58.82 mW, 14.95%, 39.2%, 97.6% with the spares counted |
| North band density at placement | at most 60% | at most 60% | 53.0% |
| Crossbar latency, transmit rate | 5, 12 | 5, 12 | 5, 12 |
| Scan chains | 8, chain 2 at 953 | 8, spares stitched, shift simulation passes | 966, 966, 966, 966, 965, 965, 965, 64; passes |
| Sign-off | SIGNOFF PASS | one clean `make signoff`, every own check; `--release` | `--record`: SIGNOFF PASS, 30 checks; own checks 8 of 8; 1 h 39 min in all; `--release` (release-1.3b): SIGNOFF PASS, 31 checks, nothing open |

## Releases

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | `4ca14b4` | release-64e, release-64f, release-1.0 (`runs/release.rst`) | signed off |
| 1.1 | `b93a5b8` | network-64c, network-64d, release-1.1, release-1.1b (`runs/clock-network.rst`) | signed off |
| 1.2 | `6bc778c` | network-64e, saturation-64c, release-1.2b (`runs/saturation-eco.rst`) | signed off |
| 1.3 | `d6a5daf` | spares-64f, release-1.3b (`runs/spares.rst`) | signed off: `--record` and `--release` |

Each release rebuilds from its commit with `make signoff THREADS=8` in a clean checkout; release 1.2's commit builds both the 1.1 base and its ECO. The tables and history of releases 1.0 to 1.2 are in `doc/release_notes.rst`.

## What is closed and what is open

Release 1.3 is signed off: built from commit `d6a5daf`, with its renewed `runs/signoff.csv` committed after it, and every target above is met; `signoff/pending` is empty. Two figures are close to their bars: idle is 14.95% of full load against 15%, and full load is 1.18 mW under its 60.0 mW target. Full load came down over three flow changes (`runs/spares.rst`): smaller cells on the spare-only clock branches and branches planned from the registers alone (60.56 mW in spares-64d, 60.31 mW in spares-64e), then leaves sized to their load (58.82 mW in spares-64f). Earlier weaknesses and the checks that no release has run (chip-level checks, scan patterns) are in `doc/release_notes.rst`.

## Running

`make test` is the test command, which CI runs through `.ci/run`: the generated files, the model's self-tests, the unit tests, the four-state simulation, `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, and the flow through placement with the floorplan check and `signoff run --early`.

`make signoff THREADS=8` builds `stowe_scr` in `build/flow` from a clean checkout, then runs the sign-off configuration with `--record` (at `SIGNOFF_THREADS=7`) beside every own check, and the clock report after it. Its time is printed at the end. `SIGNOFF_FLAGS=--release` runs the release bars instead.

Single stages are `make synth` to `gds` and `views`; the checks are listed in `doc/verification.rst`, and `spare-image` draws the layout with the spare groups marked. The ECO path (`make ECO=NAME gds`, patches in `eco/NAME/`) stays for a later change; release 1.2's patches no longer apply. `make views` needs a `make power` of the same database. Keep `THREADS` the same between calls.

## Tools

The project needs the `signoff` command (the project's sign-off tool, which is run as installed), Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenSTA, KLayout with its Python module ($PYTHON_EXE), Python 3 with NumPy, z3 (used by `flow/eco_diff.py`), GNU make, GNU patch, the OpenROAD flow scripts' KLayout utilities in `$FLOW_HOME/util` and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scr_twiddle_pkg.sv` is generated by `model/gen_twiddle.py` |
| `tb/` | top-level testbench |
| `model/` | reference model, twiddle generator and case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tests/unit/` | unit tests of the engine, datapath, control and crossbar latency, and the gating and operand assertions |
| `constraints/` | SDC for the `func` and `shift` modes, the flow's SDC, and the frame of release 1.2 (die, rows, macros, pins), generated by `scripts/extract_frame.tcl` |
| `flow/`, `Makefile` | Tcl flow by stage |
| `scripts/` | own checks: floorplan and spare groups, clock gating, crossbar latency, scan shift, four-state, power workloads and corners, timing views, clock report by group; a leaf power estimate |
| `tests/scan/`, `tests/four_state/` | benches of the scan shift and four-state simulations |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
| `eco/saturation/` | release 1.2 patches (`rtl.patch`, `test.patch`), kept as that release's record |
| `doc/` | specification, interface, floorplan, integration guide, release notes, review table and verification notes |
| `runs/` | run table, run records and pictures |
