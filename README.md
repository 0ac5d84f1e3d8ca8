# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared transform engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, transforms them back and paces out four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a daisy-chained register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout, run first-pass-64](runs/img/route_n64.png)

The design is **not signed off**. It is routed to GDS, and the whole `signoff run` of run first-pass-64, run to its end in both modes, fails on slack, electrical, antenna and clock-slew misses; the idle and one-beam power ratios miss their limits too. Each miss is listed in `signoff/pending`. RTL freeze is declared at commit `813e196`: from there on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run first-pass-64 (RTL of commit `813e196`, flow of commits `fc9d21d` and `55875f3`, recorded in `runs/first-pass.rst`) unless the last column names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit rate, sustained full load | exactly 12 cycles per sample | 12 | whole sign-off run, bench run `workload` |
| Bench runs on RTL and netlists | all pass | 10 of 10 on the RTL, 20 of 20 gate-level items | whole sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | whole sign-off run |
| RTL line and branch coverage | 90% | passes (3 of 3 items) | whole sign-off run |
| Equivalence, RTL match, crossings, structure | pass | pass | whole sign-off run |
| Crossbar latency, bank address to engine input | at most 7 cycles | 5 | `scripts/check_crossbar_latency.sh` |
| Placed cells, final | about 32,000 | 47,765 (908,265 um2), POINTS = 64 | fill aside, `7_final.odb` |
| Utilization, floorplan / final | 52% at the floorplan | 52.24% / 65.2% | `scripts/check_floorplan.tcl` |
| North band density, final | at most 60% | 57.2% | `scripts/check_floorplan.tcl` on `7_final.odb` |
| Setup slack, slow corner, routed | not negative | -0.070 ns (2 endpoints) | whole sign-off run |
| Hold slack, slow / typical / fast, routed | not negative | -0.106 / -0.119 / -0.176 ns | whole sign-off run |
| Clock-pin slew at typical | at most 150 ps | 251 ps (9 pins) | whole sign-off run |
| Slew and capacitance | Liberty limits | SRAM outputs up to 101.5 fF of 64 fF | whole sign-off run |
| Antennas | none | 9 nets | whole sign-off run |
| Static IR drop | 3% per rail | passes | whole sign-off run |
| Routing, LVS | clean | pass | whole sign-off run |
| DRC (kit deck, extra rule sets included) | clean | no marker in 862 rules (91 minutes) | whole sign-off run, repeated to its end |
| Power at typical: full / idle / one beam pair | idle at most 15%, one pair at most 40% of full | 78.96 mW / 15.90 mW (20.1%) / 33.76 mW (42.7%) | `scripts/power_workloads.sh` |
| Flip-flops behind clock gates | at least 85% | 99.0% | `scripts/check_gating.tcl` |
| Scan shift, 8 chains | exact lengths | passes | `scripts/scan_shift_sim.sh` |
| No unknown control output after reset | none | none | `scripts/sim_four_state.sh` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model, the RTL (frozen at `813e196`), the testbench, coverage and mutants in CI, the four-state simulation in CI, the constraints for the `func` and `shift` modes, and the flow from synthesis to GDS with scan stitching, both clock trees, repair at both corners, routing on Metal2 to Metal5 and the GDS merge. The logic checks of the whole run (equivalence, RTL match, gate-level bench, crossings, structure) pass on the routed netlist, as do placement, macros, grid, routing, IR drop and LVS.

Open: the misses in `signoff/pending` (hold on shift paths after routing, two setup endpoints, SRAM output loads, 9 antenna nets and 9 clock pins over the slew limit), which the first scripted routed ECO (`flow/eco.tcl`, run routed-eco-1, `runs/routed-eco-1.rst`) only partly closed: hold now passes at slow and typical and misses by 0.020 ns at fast, while setup, the SRAM output loads, 6 antenna nets and 8 clock pins remain; the ECO does not feed the final stage yet; the idle (20.1%) and one-beam (42.7%) power ratios, whose cause is the tree builder's delay chains on the ungated branch of `core_clk` (330 delay buffers draw 6.31 of the 15.90 mW at idle), so the clock tree must be rebuilt without them; and the placed count, which stays above the estimate of 32,000 because of the five Booth multipliers and the flip-flop count. Icarus 13 cannot read three engine files, so the four-state simulation runs a Yosys translation of the engine (see `doc/verification.rst`).

## Tools

The project needs the `signoff` command (the project's sign-off tool, which is run as installed), Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenSTA, KLayout with its Python module ($PYTHON_EXE), Python 3 with NumPy, GNU make, the OpenROAD flow scripts' KLayout utilities in `$FLOW_HOME/util` and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It checks the generated twiddle table and test cases, runs the model's self-tests, the unit tests and the four-state simulation, runs `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, and runs the flow through placement with the floorplan check and `signoff run --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole `signoff run` and then every own check (final floorplan figures, clock-gating share, scan shift simulation, four-state simulation, the three power workloads, crossbar latency and the hand-off timing views). It took about three and a half hours at `THREADS=8` in run first-pass-64. Single stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `finish`, `gds`, `views`, and the checks `check-floorplan`, `early`, `check-final`, `check-gating`, `scan-sim`, `four-state`, `power`, `check-views`. Build products go to `build/`. Keep `THREADS` the same between calls, since it is part of every stage's inputs.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `scr_twiddle_pkg.sv` is generated by `model/gen_twiddle.py` |
| `tb/` | top-level testbench |
| `model/` | reference model, twiddle generator and case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` |
| `tests/unit/` | unit tests of the engine, datapath, control and crossbar latency |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's SDC |
| `flow/`, `Makefile` | Tcl flow by stage |
| `scripts/` | own checks: floorplan, clock gating, crossbar latency, scan shift, four-state, power workloads, timing views |
| `tests/scan/`, `tests/four_state/` | benches of the scan shift and four-state simulations |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
| `doc/` | specification, interface, floorplan, review table and verification notes |
| `runs/` | run table, run records and pictures |
