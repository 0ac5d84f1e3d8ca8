# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, and transforms them back into four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout of run network-64a, the same DEF as network-64c, release 1.1](runs/img/route_n64_network_a.png)

## Release 1.2

Release 1.2 adds the SATURATION register (`doc/interface.rst`) as a functional ECO on the routed release 1.1 database (`doc/plan.rst`).

| Figure | Release 1.1 (network-64c) | Target | Release 1.2 | Run |
|---|---|---|---|---|
| Patched testbench on the patched RTL and the ECO netlist, coverage, mutants | pass | pass | TBD | TBD |
| Equivalence and RTL match of the ECO netlist | pass | pass | TBD | TBD |
| `[frozen]`: ports, pins, pin order, outline, placement and clock tree kept | not applicable | kept, only the listed exceptions | TBD | TBD |
| Start cells moved | not applicable | 0 | TBD | TBD |
| Cells added, removed, nets rerouted | not applicable | at most twice the estimate (360, 40, 800) | TBD | TBD |
| Stages from the pin to every register | 8 | 8 | TBD | TBD |
| Setup slack at slow, whole sign-off run | +0.126 ns | at least +0.05 ns | TBD | TBD |
| Hold slack at slow / typical / fast | +0.225 / +0.142 / +0.073 ns | not negative | TBD | TBD |
| Power at typical, full load, idle and one-pair ratios, gating share | 58.45 mW, 12.4%, 37.3% (estimates), 99.0% | at most 59.0 mW, 15%, 40%, at least 85% | TBD | TBD |
| Crossbar latency (cycles), transmit rate (cycles per sample) | 5, 12 | 5, 12 | TBD | TBD |
| Scan chains | 8, shift simulation passes | 8, new lengths in `doc/plan.rst`, shift simulation passes | TBD | TBD |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for both configurations with `--record`, then `--release` | TBD | TBD |

## Releases

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | `4ca14b4` | release-64e, release-1.0, release-64f (`runs/release.rst`) | signed off, SIGNOFF PASS with `--record` and with `--release` |
| 1.1 | `b93a5b8` | network-64c, release-1.1, network-64d, release-1.1b; first build network-64a (`runs/clock-network.rst`) | signed off, SIGNOFF PASS with `--record` (network-64c, network-64d) and with `--release` (release-1.1, release-1.1b) |
| 1.2 | TBD | TBD | TBD |

Either release rebuilds from its commit with `make signoff THREADS=8` in a clean checkout, and the tables and history of releases 1.0 and 1.1 are in `doc/release_notes.rst`.

## What is closed and what is open

Release 1.2: TBD.

Releases 1.0 and 1.1 are signed off. Their weaknesses and open items, none of them a target of the specification, are in `doc/release_notes.rst`.

## Running

`make test` is the test command, which CI runs through `.ci/run`. It checks the generated twiddle table and test cases, runs the model's self-tests, the unit tests and the four-state simulation, runs `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, and runs the flow through placement with the floorplan check and `signoff run --early`. Its step `function-eco` runs the release 1.2 ECO's model self-tests and `signoff run signoff/stowe_scr_saturation.toml --only design,bench` on the patched copy of the sources.

`make signoff THREADS=8` rebuilds the release 1.1 base in `build/flow` and the release 1.2 ECO in `build/eco/saturation` from a clean checkout. It runs the whole sign-off run of both configurations with `--record` and every own check on each (final floorplan, clock gating, scan shift simulation, four-state simulation, power workloads, crossbar latency, views and clock report), with the base's sign-off run beside the ECO's build. Sign-off runs take `SIGNOFF_THREADS=7`. With `SIGNOFF_FLAGS=--release` on a signed-off build it runs the release bars instead, which allow nothing open and compare every figure with `runs/signoff.csv`. `make ECO=saturation gds` builds the ECO alone in `build/eco/saturation`, and makes the base's final database first if it is missing.

Single stages are `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds` and `views`, and the checks are `check-floorplan`, `early`, `check-final`, `check-gating`, `scan-sim`, `four-state`, `power`, `check-views`, `clock-report` and `clock-report-tree` (see `doc/verification.rst`). `signoff-run` and `own-checks` run one configuration's sign-off run and own checks, `eco-source` makes the ECO's patched copy, and `eco-image` draws the ECO's layout with its added cells marked. With `ECO=saturation`, `synth`, `finish` (the ECO stage), `gds`, `views`, `eco-image`, `signoff-run`, `own-checks` and each own check work on the ECO's build. `make views` needs a `make power` of the same final database. Build products go to `build/`. Keep `THREADS` the same between calls, since it is part of every stage's inputs.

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
