# Control unit tests

The testbench `control_tb.sv` connects `scr_ring_node`, `scr_config`, `scr_map`, `scr_gain_table` with the gain macro (`scr_sram_1p`) and `scr_passthrough`, as they are connected in `stowe_scr`. A simple period counter stands in for the scheduler, and a crossbar model reads every gain of every transmit beam throughout the inverse read window. A second `scr_map` is driven directly by the testbench to place writes and commits on the copy edge.

The core clock runs at 7.5 ns and the ring clock at 40.06 ns. The ring clock is kept slightly off 40 ns because 216 ring cycles fill one period exactly, and its phase would otherwise never move against the period counter.

## Running

You run the lint and the testbench with

    tests/unit/control/run.sh

and the per-unit synthesis with

    tests/unit/control/synth.sh [module ...]

Build products and logs are written to `/var/cache/stowe-work/control/`. The PDK cell and SRAM models are read in place from `$PDK_ROOT`, and the SRAM model is built with `FUNCTIONAL` defined. `kit_waiver.vlt` turns off lint messages inside the PDK models and the unused-constant messages of `scr_pkg`.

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
