# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, and transforms them back into four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout of build saturation-64a, release 1.2, with the cells that the ECO added marked in black](runs/img/route_n64_saturation_a.png)

## Release 1.2

Release 1.2 adds the SATURATION register (`doc/interface.rst`) as a functional ECO on the routed release 1.1 database (`doc/plan.rst`, `eco/saturation/`). The figures come from build saturation-64a (commit `f0e0451`, `runs/saturation-eco.rst`): its whole sign-off run of `signoff/stowe_scr_saturation.toml` with `--record`, its own checks, and the patched bench. The clean `make signoff` on commit `6bc778c` rebuilt it byte for byte as saturation-64c and gave the same figures.

| Figure | Release 1.1 (network-64c) | Target | Release 1.2 (saturation-64a) |
|---|---|---|---|
| Patched testbench on the patched RTL and the ECO netlist, coverage, mutants | pass | pass, with the new tests | bench 16 of 16, gate-level 24 of 24, coverage and mutants pass |
| Equivalence and RTL match of the ECO netlist | pass | pass | pass (6 of 6 each) |
| `[frozen]`: ports, pins, pin order, outline, placement, clock tree | not applicable | kept, only listed exceptions | 7 of 7, 20 removed cells and 12 added registers listed |
| Start cells moved | not applicable | 0 | 0 |
| Cells added, removed, nets rerouted | not applicable | at most 360, 40, 800 (twice the estimate) | 167, 20, 564 |
| Stages from the pin to every register | 8 | 8 | 8 for all 6,595 |
| Setup slack at slow, whole sign-off run | +0.126 ns | at least +0.05 ns | +0.122 ns |
| Hold slack at slow / typical / fast | +0.225 / +0.142 / +0.073 ns | not negative | +0.224 / +0.142 / +0.072 ns |
| Power at typical: full load, idle, one pair (estimates), gating share | 58.45 mW, 12.4%, 37.3%, 99.0% | at most 59.0 mW, 15%, 40%, at least 85% | 58.58 mW, 12.6%, 37.4%, 98.8% |
| Crossbar latency, transmit rate (cycles) | 5, 12 | 5, 12 | 5, 12 |
| Scan chains | 8, shift simulation passes | 8, new lengths in `doc/plan.rst`, passes | 8, chain 2 at 953, passes |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for both configurations with `--record`, then `--release` | one clean `make signoff` of both (network-64e, saturation-64c, 4 h 10 min): SIGNOFF PASS with `--record`, 29 and 30 checks, every own check passes; release bars on both (release-1.1d, release-1.2b): SIGNOFF PASS, 30 and 31 checks, nothing open |

## Releases

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | `4ca14b4` | release-64e, release-1.0, release-64f (`runs/release.rst`) | signed off, SIGNOFF PASS with `--record` and with `--release` |
| 1.1 | `b93a5b8` | network-64c, release-1.1, network-64d, release-1.1b; first build network-64a (`runs/clock-network.rst`) | signed off, SIGNOFF PASS with `--record` (network-64c, network-64d) and with `--release` (release-1.1, release-1.1b) |
| 1.2 | `6bc778c` | network-64e, saturation-64c, release-1.1d, release-1.2b; first build saturation-64a (`runs/saturation-eco.rst`) | signed off, SIGNOFF PASS with `--record` for both configurations in one clean `make signoff`, and with `--release` on both builds |

Either release rebuilds from its commit with `make signoff THREADS=8` in a clean checkout, and the tables and history of releases 1.0 and 1.1 are in `doc/release_notes.rst`.

## What is closed and what is open

Release 1.2 is signed off: one clean `make signoff` of commit `6bc778c` rebuilt the base (network-64e) and the ECO (saturation-64c) byte for byte as the earlier builds, passed both configurations with `--record` and every own check, and the release bars passed on both builds (release-1.1d, release-1.2b). Nothing of it is open and `signoff/pending` is empty. Its weaknesses and the checks that no release has run (chip-level checks, scan patterns, power and drop at slow and fast) are in `doc/release_notes.rst`.

Releases 1.0 and 1.1 are signed off; their weaknesses and open items, none a target of the specification, are listed there too.

## Running

`make test` is the test command, which CI runs through `.ci/run`. It checks the generated twiddle table and cases, runs the model's self-tests, the unit tests, the four-state simulation and `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, runs the flow through placement with the floorplan check and `signoff run --early`, and in `function-eco` runs the release 1.2 model's self-tests and `signoff run signoff/stowe_scr_saturation.toml --only design,bench` on the patched copy of the sources.

`make signoff THREADS=8` rebuilds the release 1.1 base in `build/flow` and the release 1.2 ECO in `build/eco/saturation` from a clean checkout, runs both sign-off configurations with `--record` side by side (at `SIGNOFF_THREADS=7`, the base's starting beside the ECO's build) and every own check on each. Its time is printed at the end: 4 h 10 min on 15 cores for commit `6bc778c`. `SIGNOFF_FLAGS=--release` runs the release bars instead. `make ECO=saturation gds` builds the ECO alone, and makes the base's final database first if it is missing.

Single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` and `views`, and the checks are `check-floorplan`, `early`, `check-final`, `check-gating`, `scan-sim`, `four-state`, `power`, `check-views`, `clock-report` and `clock-report-tree` (`doc/verification.rst`). `signoff-run` and `own-checks` serve one configuration, `eco-source` makes the ECO's patched copy and `eco-image` draws its layout with the added cells marked. With `ECO=saturation` they work on the ECO's build. `make views` needs a `make power` of the same final database. Keep `THREADS` the same between calls, since it is part of every stage's inputs.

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
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/`, `Makefile` | Tcl flow by stage |
| `scripts/` | own checks: floorplan, clock gating, crossbar latency, scan shift, four-state, power workloads, timing views, clock report by group |
| `tests/scan/`, `tests/four_state/` | benches of the scan shift and four-state simulations |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
| `signoff/stowe_scr_saturation.toml` | sign-off configuration of the release 1.2 ECO |
| `eco/saturation/` | release 1.2 patches (`rtl.patch`, `test.patch`), applied by make to a copy in `build/eco/saturation/src` |
| `doc/` | specification, interface, floorplan, integration guide, release notes, review table and verification notes |
| `runs/` | run table, run records and pictures |
