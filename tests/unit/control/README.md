# Control unit tests

The testbench `control_tb.sv` connects `scr_ring_node`, `scr_config`, `scr_map`, `scr_gain_table` with the gain macro (`scr_sram_1p`) and `scr_passthrough`, as they are connected in `stowe_scr`. A simple period counter stands in for the scheduler, and a crossbar model reads every gain of every transmit beam throughout the inverse read window. A second `scr_map` is driven directly by the testbench to place writes and commits on the copy edge.

The core clock runs at 7.5 ns and the ring clock at 40.06 ns. Every reset pin is held low for at least 5 rising edges of each clock and released on a falling edge of its own clock, and both pins are low together at power-up. The ring clock is kept slightly off 40 ns because 216 ring cycles fill one period exactly, and its phase would otherwise never move against the period counter.

## Running

You run the lint and both testbenches with

    tests/unit/control/run.sh

and the per-unit synthesis with

    tests/unit/control/synth.sh [module ...]

Build products and logs are written to `/var/cache/stowe-work/control/`, those of the handshake testbench to its folder `handshake/`. The PDK cell and SRAM models are read in place from `$PDK_ROOT`, and the SRAM model is built with `FUNCTIONAL` defined. `kit_waiver.vlt` turns off lint messages inside the PDK models and the unused-constant messages of `scr_pkg`.

## Checks

The testbench ends with `CONTROL UNIT PASS`, or with `CONTROL UNIT FAIL` and a non-zero exit. A watchdog stops it after 5 ms of simulated time.

| Area | What is checked |
|------|-----------------|
| Registers | POINTS, ENABLE, COMMIT, STATUS, MAP and GAIN reads and writes, ignored upper bits, writes to read-only registers, unmapped addresses and the reserved command (code 10) |
| Forwarding | hop count decremented, responses passed unchanged, one cycle per byte, truncated frames discarded |
| Overrun | a frame directly behind a taken request and frames sent while a gain access waits give code 11 |
| Gain table | every crossbar read returns the written field in cycle e - 3, ring accesses reach the pins only outside cycles 5N - 5 to 9N - 6, a request that arrives in the window reaches the pins in cycle 9N - 5, accesses around the window start |
| Map | the active bank changes only at the end of cycle P - 1, a write or commit at the copy edge waits for the next boundary |
| Core reset | a gain write pending at the reset is executed after it with code 00, requests during the reset get code 01, ENABLE and both map banks are cleared |
| Ring reset | a gain write with the core is completed, and a read sent in the first cycle after the reset gets its own answer |
| Pass-through | two-cycle latency, data held between valid words, zero after a core reset |

## Handshake testbench

The testbench `handshake_tb.sv` uses the units and the harness of `control_tb.sv` and cuts the ring handshake with resets of the minimum length. The request fields and the acknowledge fields cross as held data under a 7.5 ns max-delay bound with no hold check, so two monitors watch them in every test and print the time, test, sweep point and margin of each failure.

| Monitor | What is checked |
|---------|-----------------|
| M1 | At each ring edge that loads the response code or read data, `ack_code` and `ack_rdata` have not changed in the 7.5 ns before the edge and do not change in the 1.0 ns after it |
| M2 | At each core edge in the execute state, `req_write`, `req_addr` and, for a write, `req_wdata` have not changed in the 7.5 ns before the edge and do not change in the 1.0 ns after it |

| Test | What is checked |
|------|-----------------|
| `ack_sweep` | A core reset starts 0 to 24 core cycles after the acknowledge of an ENABLE read, at 80 ring phases 0.5 ns apart. The read gets code 00 with 0x00FF or 0x0000, and ENABLE reads 0 once POINTS is answered again |
| `gain_cut` | A ring reset starts at 20 points of a GAIN read that waits for the busy window, and a COMMIT read follows in the first ring cycle after the reset. COMMIT is answered `80 00 02 00 00` and the gain entry keeps its value |
| `ring_cut` | A ring reset starts d ring cycles after the request of a map write A rises, for every d up to 5 core periods or 24 ring cycles, whichever is longer, and a map write B follows in the first ring cycle after the reset. B gets code 00 with its data, the core executes only whole requests, B's slot reads B and A's slot reads A or its earlier value |

`run.sh` builds the testbench once and runs each configuration to its end. It prints one line per configuration with the verdict and the simulated time, and fails if any configuration fails.

| Test | Core clock | Ring clock | With `+old_rule` |
|------|------------|------------|------------------|
| `ack_sweep` | 7.5 ns | 40 ns | fails in M1 |
| `gain_cut`, `ring_cut` | 4000 ns | 40 ns | both fail |
| `gain_cut`, `ring_cut` | 80 ns | 5.05 ns | both fail |
| `gain_cut`, `ring_cut` | 7.5 ns | 40 ns | both pass |
| `gain_cut`, `ring_cut` | 7.5 ns | 750 ns | both pass |

The 5.05 ns ring clock is faster than the rated 40 ns and serves only as a second case of a core much slower than the ring.

You run one configuration by hand with

    /var/cache/stowe-work/control/handshake/obj/Vhandshake_tb +test=gain_cut +core_ns=80 +ring_ns=5.05

and add `+old_rule` to hold each pin for only 3 rising edges of its own clock, as the old reset rule allowed. The last column of the table gives the result of each configuration with it. The testbench ends with `HANDSHAKE PASS`, or with `HANDSHAKE FAIL` and a non-zero exit. A watchdog stops it when no sweep point ends within 4 periods and 4000 ring cycles.
