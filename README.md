# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared transform engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, transforms them back and paces out four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a daisy-chained register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout of run network-64a, the same DEF as network-64c, release 1.1](runs/img/route_n64_network_a.png)

Release 1.1 is the current release, signed off at commit `b93a5b8`. On the RTL, constraints, outline, macros and pins of release 1.0, it replaces the `core_clk` register tree with a designed network of one stage count (`flow/clock_network.tcl`, derived in `doc/floorplan.rst`, pictured in `runs/img/clock_network_64a.png`), which halves the insertion delay and lowers the power. The clean build network-64c (`runs/clock-network.rst`) passed the whole sign-off run with `--record` (SIGNOFF PASS, 29 checks, DRC with the kit's extra rule sets among them) and every own check, and the release bars on its build (run release-1.1) ended in SIGNOFF PASS with 30 checks and nothing open. Network-64d, one uninterrupted `make signoff THREADS=8` of a fresh clone, did the same (whole run, own checks, and the release bars as release-1.1b) and wrote the same `runs/signoff.csv`, which holds their figures. A chip balanced to release 1.0 must balance again to the 1.1 views (`doc/integration.rst`, `doc/release_notes.rst`). The layout picture is of network-64a, whose DEF and netlist network-64c rebuilt identically.

## Releases

| Release | Commit | Runs | State |
|---|---|---|---|
| 1.0 | `4ca14b4` | release-64e, release-1.0, release-64f (`runs/release.rst`) | signed off, SIGNOFF PASS with `--record` and with `--release` |
| 1.1 | `b93a5b8` | network-64c, release-1.1, network-64d, release-1.1b; first build network-64a (`runs/clock-network.rst`) | signed off, SIGNOFF PASS with `--record` (network-64c, network-64d) and with `--release` (release-1.1, release-1.1b) |

Either release rebuilds from its commit: `git checkout 4ca14b4` (or `b93a5b8`) and `make signoff THREADS=8` in a clean checkout rebuild it and its sign-off run.

## Release 1.1 targets

These are the release's own figures, measured on run network-64c with the project's scripts or its whole sign-off run, against release-64f measured the same way. Tree-stage figures are on placement parasitics, the others on the sign-off parasitics of the final database; the slow corner is meant unless another is named. Network-64c's tree-stage database is byte-identical to network-64a's, on which the tree-stage figures were first taken, and every other figure below is the same in both runs.

| Figure (core_clk unless named) | Release 1.0 (release-64f) | Target | Release 1.1 (network-64c) | Measured by |
|---|---|---|---|---|
| Stages from the pin to every register | 10 to 20 | one count, derived in `doc/floorplan.rst` (8) | 8 for all 6,583, tree stage and final | `scripts/report_clock_groups.sh` |
| Mean register arrival at slow, views | 3.28 ns | at most 2.4 ns, within 0.2 ns of the derived figure | 1.649 ns; derived 1.624 ns (the first derivation, 1.965 ns, missed by 0.316 ns) | `scripts/check_views.sh`, `scripts/clock_insertion_estimate.py` |
| Earliest to latest register at slow | 1.80 ns | at most 0.6 ns | 0.429 ns (1.534 to 1.963 ns, sign-off parasitics) | `scripts/report_clock_groups.sh` |
| Delay cells in the clock network | about 775 (330 dlygate cells in the final network) | at most 100 | 0 | `scripts/report_clock_groups.sh` |
| Hold buffers inserted at the tree stage | 1,273 | at most 640 | 127 | `5_cts.log` |
| Ungated network at idle, typical, tree stage | 2.251 mW | at most 2.751 mW | 2.080 mW (estimate, network-64a's tree database) | `scripts/report_clock_power.tcl` |
| Power at typical, full load | 63.27 mW | at most 61.4 mW | 58.45 mW (estimate) | `scripts/power_workloads.sh` |
| Idle and one-pair ratios, gating share | 13.7%, 36.7%, 99.0% | at most 15%, 40%, at least 85% | 12.4%, 37.3%, 99.0% | `scripts/power_workloads.sh`, `scripts/check_gating.tcl` |
| Setup slack at slow, whole sign-off run | +0.023 ns | at least +0.05 ns | +0.126 ns | whole sign-off run of network-64c |
| Port registers about their mean, clock-pin slew at typical | 0.340 ns, 127.1 ps | at most 0.5 ns, 150 ps | 0.186 ns, 70.7 ps | `scripts/report_clock_groups.sh` |

Hold in the whole run of network-64c is +0.225, +0.142 and +0.073 ns at slow, typical and fast, and the SRAMs lead the earliest register that drives them by 0.567 to 0.691 ns at slow. 49,170 cells are placed (51,579 in release 1.0), at 63.0% of the core with the north band at 54.9%. Every limit of the specification passes in the same run: the rows of the release 1.0 table below that come from the whole sign-off run all pass again, and static drop is 0.35% on VDD and 0.11% on VSS (estimates, typical).

## Release 1.1

- Commit: the design, flow, constraints and sign-off configuration of commit `b93a5b8` (RTL frozen at `813e196`; the flow last changed at `b680b79`, and every stage's inputs are the same from there to `b93a5b8`); later commits change only this README, `doc/` and `runs/`.
- Runs: network-64c (a clean `make signoff THREADS=8` of a fresh clone, whose sign-off run was stopped once by the end of a machine session and given again with nothing rebuilt), release-1.1 (the release bars on its build), network-64d (one uninterrupted `make signoff THREADS=8` of a fresh clone of `07f3577`, the same figures), release-1.1b (the release bars on its build) and network-64a (the first build), all in `runs/clock-network.rst`.
- Views: as for release 1.0 (below); `doc/integration.rst` describes network-64c's views, with the 1.1 clock table, the resolved hand-off SDC files per mode and corner, and the statement that a chip balanced to 1.0 must balance again.
- Targets: every release target of the table above and every limit of the specification is met, and `signoff/pending` is empty. Not applicable in the sign-off runs: `frozen`, `rebuilt`, `levels`, `faults` (the configuration lists none). `doc/release_notes.rst` says what was run and what was not.

## Targets and results of release 1.0

Figures come from run release-64e (RTL of commit `813e196`, flow of commit `6833be2`, recorded in `runs/release.rst`) unless the last column names another run; "whole sign-off run" is release-64e's run with `--record`, and the release run release-1.0 and the clean rebuild release-64f read the same figures. Runs closure-64, second-pass-64 and first-pass-64 are the earlier passes (`runs/README.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit rate, sustained full load | exactly 12 cycles per sample | 12 | whole sign-off run, bench run `workload` |
| Bench runs on RTL and netlists | all pass | 14 of 14 bench items, 20 of 20 gate-level items | whole sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | whole sign-off run |
| RTL line and branch coverage | 90% | passes (3 of 3 items) | whole sign-off run |
| Equivalence, RTL match, crossings, structure | pass | pass | whole sign-off run |
| Crossbar latency, bank address to engine input | at most 7 cycles | 5 | `scripts/check_crossbar_latency.sh` |
| Die area | 2,290,000 to 2,300,000 um2 | 2,297,783 um2 (1,917.60 x 1,198.26 um, fixed) | `scripts/check_floorplan.tcl` |
| Placed cells, final | measured size (`doc/plan.rst`) | 51,579, fill aside | `scripts/check_floorplan.tcl` on `7_final.odb` |
| Utilization, floorplan / final | 52% at the floorplan | 52.2% / 65.0% | `scripts/check_floorplan.tcl` |
| North band density, final | at most 60% | 57.6% | `scripts/check_floorplan.tcl` on `7_final.odb` |
| Setup slack, slow corner, routed | not negative | +0.023 ns | whole sign-off run |
| Hold slack, slow / typical / fast, routed | not negative | +0.138 / +0.138 / +0.074 ns | whole sign-off run |
| Clock-pin slew at typical | at most 150 ps | 127.1 ps worst (16 of 16 items pass); 167.49 ps at 4 of 6,645 pins in release-64d | whole sign-off run, `scripts/report_clock_groups.sh` |
| Port-register clock skew to the mean, slow / typical / fast | at most 0.5 ns | 0.340 / 0.221 / 0.190 ns | `scripts/report_clock_groups.sh` |
| Port-register clock skew | at most 0.5 ns | passes | whole sign-off run |
| Slew and capacitance | Liberty limits | no pin over (worst SRAM output 59.4 of 64 fF) | whole sign-off run |
| Antennas | none | none | whole sign-off run |
| Static IR drop | 3% per rail | 0.29% VDD, 0.12% VSS (estimates, typical) | whole sign-off run |
| Routing, LVS | clean | pass | whole sign-off run |
| DRC (kit deck, extra rule sets included) | clean | no marker (87 minutes); no marker without the extra sets in release-1.0 | whole sign-off run, release run |
| Release bars | nothing open, figures within 2% of `runs/signoff.csv` | SIGNOFF PASS, 30 checks, every figure equal | release run release-1.0 |
| Power at typical: full / idle / one beam pair | idle at most 15%, one pair at most 40% of full | 63.27 mW / 8.65 mW (13.7%) / 23.22 mW (36.7%) (estimates, typical only) | `scripts/power_workloads.sh` |
| Flip-flops behind clock gates | at least 85% | 99.0% | `scripts/check_gating.tcl` |
| Scan shift, 8 chains | exact lengths | passes | `scripts/scan_shift_sim.sh` |
| No unknown control output after reset | none | none | `scripts/sim_four_state.sh` |
| Hand-off views | every view present, arcs within 10 ps of flat timing | passes | `scripts/check_views.sh` |

## Release 1.0

- Commit: the design, flow, constraints and sign-off configuration of commit `4ca14b4` (RTL frozen at `813e196`, flow of `6833be2`); later commits change only this README, `doc/` and `runs/`.
- Runs: release-64f (a clean `make signoff` of `4ca14b4` and the release bars on its build), release-64e (the same layout, its whole sign-off run with `--record`) and release-1.0 (the release run on release-64e's build), all in `runs/release.rst`.
- Views: `make views` writes `stowe_scr.gds`, `stowe_scr.lef`, the netlist `stowe_scr.v` with scan, `stowe_scr_{slow,typ,fast}.lib` and `.spef`, `stowe_scr_{func,shift}_{slow,typ,fast}.sdc` with the port budgets resolved for each corner, `stowe_scr_pins.txt` and `stowe_scr_power.txt` into `build/flow/views`; `make check-views` checks them. They are built, not committed. `doc/integration.rst` describes release-64e's views.
- Targets: every target of the table above is met, and `signoff/pending` is empty. Not applicable in the sign-off runs: `frozen`, `rebuilt`, `levels`, `faults` (the configuration lists none). `doc/release_notes.rst` says what was run and what was not.

## What is closed and what is open

Release 1.1: closed are the `core_clk` network of one stage count with cloned gates, the engine's own trunk and the SRAM leads per macro, its derivation, the clock report by stage, gate and SRAM, the tree-stage power script, the hand-off SDC files with resolved budgets, every release target, the clean build network-64c with its whole sign-off run, own checks and renewed `runs/signoff.csv`, and the release bars on its build (run release-1.1). Also closed: the uninterrupted clean build network-64d with its whole sign-off run, own checks and release bars (release-1.1b). Nothing of release 1.1 is open. The first derivation of the insertion missed the views by 0.316 ns and was replaced by one on the network's as-built loads (`doc/floorplan.rst`). The incremental detailed router left double-width trunk nets open, so the ECO reroutes them afresh; the trunk rule's width is kept. Weaknesses of release 1.1: the static VDD drop at the east edge rose from 3.50 to 4.21 mV although the block draws less, and its cause was not found (`doc/integration.rst`); the SRAM leads (0.567 to 0.691 ns) are set per macro against a 0.6 ns aim and not trimmed further. Release 1.0's open items below stand for release 1.1 too, except that 3 of the 128 `pt_in_data` pins, not 43, now load the chip's driver with more than 40 fF (up to 46 fF). Release 1.0's text follows.

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model, the RTL (frozen at `813e196`), the testbench, coverage and mutants in CI, unit assertions on the clock gate enables and multiplier operands (`tests/unit/gating`), the four-state simulation in CI, the constraints for the `func` and `shift` modes, the fixed outline, and the flow from synthesis to GDS: the pass-through stages at their edges with designed repeaters (`flow/pass_through.tcl`), scan stitching, buffers beside the SRAM pins, the register tree with its balancing delay behind the clock gates, the SRAM tree, repair at both corners, routing on Metal2 to Metal5, a fence that keeps the north band's logic out of the south band in global placement, and a routed ECO in two rounds on the sign-off command's parasitics (port-register trim, far-sink clock buffers, slew, setup and hold repair with margins, antenna repair on the final wires; the second round repairs only a figure under 0.03 ns, spaces an SRAM output net over its load limit and strengthens the driver of a register clock pin over 140 ps at typical), far-register clock buffers at the tree stage and a diode beside each data input. The hand-off views with SPEF, the integration guide (`doc/integration.rst`) on release-64e's views and the release notes (`doc/release_notes.rst`) are written. Release-64e and the clean rebuild release-64f passed the whole sign-off run and the release bars.

Open, none of them a target of the specification: not built: designed repeaters in the middle-row gaps for the nets between the engine and the output reorder, separate leaf buffers for the port registers of each edge, and a change of the scan stitching order between gated branches. Not run: any chip-level check with the views, a density check (the block has no metal fill), scan capture mode and test patterns, and power or drop at the slow and fast corners (`doc/release_notes.rst`). Weaknesses: the global-route stage does not repeat bit for bit at 8 threads (its pin-access records differ between builds), although every clean build gave the same figures at each stage (`runs/grt-repeatability.rst`, `runs/release.rst`); an ECO round's estimate of the nets that it changes is not trusted where they cross the middle row (a trial of the second round on closure-64's database estimated +0.084 ns where sign-off then read -0.004 ns); the views are nominal at each corner (no derates, see `doc/integration.rst`); 43 of the 128 `pt_in_data` pins load the chip's driver with more than 40 fF (up to 109 fF); Icarus 13 cannot read three engine files, so the four-state simulation runs a Yosys translation of the engine (see `doc/verification.rst`).

## Tools

The project needs the `signoff` command (the project's sign-off tool, which is run as installed), Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenSTA, KLayout with its Python module ($PYTHON_EXE), Python 3 with NumPy, GNU make, the OpenROAD flow scripts' KLayout utilities in `$FLOW_HOME/util` and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It checks the generated twiddle table and test cases, runs the model's self-tests, the unit tests and the four-state simulation, runs `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, and runs the flow through placement with the floorplan check and `signoff run --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole `signoff run` with `--record` and then every own check (final floorplan figures, clock-gating share, scan shift simulation, four-state simulation, the three power workloads, crossbar latency, the hand-off views and the clock report by group). In run closure-64 at `THREADS=8` the stages to GDS took about 115 minutes (detailed routing 42, the ECO 37), the whole sign-off run about 110 minutes and the own checks about 20 more. In run release-64a, with a second build beside it on the same machine, detailed routing took 53 minutes and the first ECO round 98, most of it in three antenna rounds; in run release-64c, alone on its machine, they took 51 and 48 minutes. In run release-64d the stages to GDS took 145 minutes, the whole sign-off run 122 (its DRC 121) and the own checks 22; in run release-64f the stages to GDS took 126 minutes and the whole sign-off run 133, with the release bars run beside it. For release 1.1, in run network-64c the stages to GDS took 114 minutes (detailed routing 36, the two ECO rounds 32 and 19), the whole sign-off run 88 and the own checks 25; in run network-64d, with network-64c's sign-off run beside it, the stages to GDS took 88 minutes, the whole sign-off run 88 and the own checks 22; the release bars took 20 minutes in release-1.1 and 17 in release-1.1b. The release run is `make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a signed-off build whose figures `runs/signoff.csv` holds: it allows nothing open and compares every figure with that file (19 minutes in release-1.0, since the sign-off command leaves the kit's extra DRC rule sets out of a release run of this size). `make views` needs the results of `make power` on the same final database: it runs the sign-off command's parasitics on the final database, then writes one timing model per corner and one SDC file per mode and corner, and `make check-views` also compares seven ports' arcs with flat timing at each corner and reads each SDC file alone. Single stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds`, `views`, and the checks `check-floorplan`, `early`, `check-final`, `check-gating`, `scan-sim`, `four-state`, `power`, `check-views`, `clock-report`, and `clock-report-tree`, which times the clock tree database `5_1_tree.odb` on placement parasitics without rebuilding it (see `doc/verification.rst`). Build products go to `build/`. Keep `THREADS` the same between calls, since it is part of every stage's inputs.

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
| `doc/` | specification, interface, floorplan, integration guide, release notes, review table and verification notes |
| `runs/` | run table, run records and pictures |
