# Stowe-SCR

Stowe-SCR is the frequency-domain sub-channel router of a transparent satellite payload processor. It cuts four 8-bit receive beams into overlapping blocks, transforms them with one shared transform engine, builds four transmit spectra from 8-bin slots of any receive spectrum through a double-buffered routing map and a per-bin gain, transforms them back and paces out four 12-bit transmit beams by overlap-save. A 128-bit pass-through bus crosses the block in two register stages, and a daisy-chained register ring on its own clock carries the map, gains, enables and status. The block is one flat level, `stowe_scr`, in IHP SG13G2 at 133 MHz, with seven 256x32 SRAMs.

![Routed layout, run second-pass-64](runs/img/route_n64_second.png)

The design is **not signed off**. It is routed to GDS, and the whole `signoff run` of run second-pass-64, run to its end in both modes (SIGNOFF OPEN; drc, LVS and 23 other checks pass), leaves four small misses open: one fast-corner hold endpoint (-0.007 ns), one slew and one load over their limits, two antenna nets, and the port-register clock skew (0.519 ns of 0.5) with four clock pins over the slew limit. Each stands in `signoff/pending`. Setup closes, and the idle and one-beam power ratios now meet their limits. RTL freeze is declared at commit `813e196`: from there on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from run second-pass-64 (RTL of commit `813e196`, flow of commits `c1cd899` and `2a4c597`, recorded in `runs/second-pass.rst`) unless the last column names another run. Run first-pass-64 (`runs/first-pass.rst`) is the earlier pass.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Transmit rate, sustained full load | exactly 12 cycles per sample | 12 | whole sign-off run, bench run `workload` |
| Bench runs on RTL and netlists | all pass | 14 of 14 bench items, 20 of 20 gate-level items | whole sign-off run |
| Mutants caught | 26 of 30, 14 of 20 in control | passes (2 of 2 items) | whole sign-off run |
| RTL line and branch coverage | 90% | passes (3 of 3 items) | whole sign-off run |
| Equivalence, RTL match, crossings, structure | pass | pass | whole sign-off run |
| Crossbar latency, bank address to engine input | at most 7 cycles | 5 | `scripts/check_crossbar_latency.sh` |
| Placed cells, final | about 32,000 | 49,298 (885,618 um2), POINTS = 64 | fill aside, `7_final.odb` |
| Utilization, floorplan / final | 52% at the floorplan | 52.24% / 64.2% | `scripts/check_floorplan.tcl` |
| North band density, final | at most 60% | 55.6% | `scripts/check_floorplan.tcl` on `7_final.odb` |
| Setup slack, slow corner, routed | not negative | +0.037 ns | whole sign-off run |
| Hold slack, slow / typical / fast, routed | not negative | +0.066 / +0.040 / -0.007 ns (1 endpoint) | whole sign-off run |
| Clock-pin slew at typical | at most 150 ps | 166 ps (4 pins) | whole sign-off run |
| Port-register clock skew | at most 0.5 ns | 0.519 ns (24 of 503 registers) | whole sign-off run |
| Slew and capacitance | Liberty limits | 1 slew miss (2.556 of 2.507 ns), 1 load miss (336.9 of 300 fF); SRAM pins pass | whole sign-off run |
| Antennas | none | 2 nets | whole sign-off run |
| Static IR drop | 3% per rail | passes | whole sign-off run |
| Routing, LVS | clean | pass | whole sign-off run |
| DRC (kit deck, extra rule sets included) | clean | no marker in 862 rules (106 minutes) | whole sign-off run |
| Power at typical: full / idle / one beam pair | idle at most 15%, one pair at most 40% of full | 64.11 mW / 8.79 mW (13.7%) / 23.52 mW (36.7%) | `scripts/power_workloads.sh` |
| Flip-flops behind clock gates | at least 85% | 99.0% | `scripts/check_gating.tcl` |
| Scan shift, 8 chains | exact lengths | passes | `scripts/scan_shift_sim.sh` |
| No unknown control output after reset | none | none | `scripts/sim_four_state.sh` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`), the review table (`doc/design_review.rst`), the bit-exact reference model, the RTL (frozen at `813e196`), the testbench, coverage and mutants in CI, the four-state simulation in CI, the constraints for the `func` and `shift` modes, and the flow from synthesis to GDS: scan stitching, buffers beside the SRAM pins, the register tree with its balancing delay behind the clock gates (`flow/clock_balance.tcl`), the SRAM tree, repair at both corners, routing on Metal2 to Metal5, a routed ECO on the sign-off command's parasitics that feeds the final stage, and the GDS merge. Setup timing, the SRAM pin limits, both power ratios, and every logic and layout check of the whole run but the four below pass.

Open, each in `signoff/pending`: one hold endpoint at the fast corner (-0.007 ns, a scan path); one net over the slew limit and one flip-flop output over its load limit after the ECO's rerouting; two antenna nets at hold buffers behind the `pt_in_data` ports; the port-register clock skew (0.519 ns of 0.5, a branch that its delay cells made late) and four `u_pass` clock pins at 166 ps of 150. The next routed ECO would take them: a larger hold margin, a buffer on the two overloaded nets, diodes at the two antenna nets, and a delay cell less behind the late branch. Also open: the placed count, which stays above the estimate of 32,000 because of the five Booth multipliers and the flip-flop count. Weaknesses: the global-route stage does not repeat exactly at 8 threads (a rerun from the same `5_cts.odb` gave a different `6_1_grt.odb`), and the ECO and final stages of run second-pass-64 were run by hand with the Makefile's commands after the ECO change (`runs/second-pass.rst`); Icarus 13 cannot read three engine files, so the four-state simulation runs a Yosys translation of the engine (see `doc/verification.rst`).

## Tools

The project needs the `signoff` command (the project's sign-off tool, which is run as installed), Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with OpenSTA, KLayout with its Python module ($PYTHON_EXE), Python 3 with NumPy, GNU make, the OpenROAD flow scripts' KLayout utilities in `$FLOW_HOME/util` and the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`.

## Running

The test command, which CI runs through `.ci/run`:

    make test

It checks the generated twiddle table and test cases, runs the model's self-tests, the unit tests and the four-state simulation, runs `signoff run signoff/stowe_scr.toml --only lock,design,bench,coverage,mutants`, and runs the flow through placement with the floorplan check and `signoff run --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the whole `signoff run` and then every own check (final floorplan figures, clock-gating share, scan shift simulation, four-state simulation, the three power workloads, crossbar latency and the hand-off timing views). Its stages took 78 minutes to GDS at `THREADS=8` in run second-pass-64, the whole sign-off run about 100 minutes and the own checks about 20 more. Single stages: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `finish`, `gds`, `views`, and the checks `check-floorplan`, `early`, `check-final`, `check-gating`, `scan-sim`, `four-state`, `power`, `check-views`. Build products go to `build/`. Keep `THREADS` the same between calls, since it is part of every stage's inputs.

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
