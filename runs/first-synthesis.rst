First synthesis and the choice of POINTS
========================================

The whole RTL was synthesized at both transform lengths that the radix-2^2
lanes support, with ``make synth`` and ``make synth POINTS=64`` (Yosys with
read_slang, ABC's area script at a 7.5 ns target, slow corner library).

================================= ==================== ==================
Figure                            POINTS = 128         POINTS = 64
================================= ==================== ==================
Netlist SHA-256 prefix            89a65fad             e0e29e1d
Cells, buffers and ties aside     45,684               37,033
Cells with buffers and ties       96,885               52,601
Flip-flops                        10,463               6,613
Clock gates                       187                  153
Placed cells (trial placement)    62,547               48,952
================================= ==================== ==================

The planned size is about 32,000 placed cells, and N = 64 comes nearest
(48,952 against 62,547), so ``POINTS`` is set to 64. No length between 64 and
128 is possible, because the lanes emit in bit-reversed order and need a
power of two.

Both counts exceed the estimate. The synthesis log shows why:

* The engine alone is 34,722 cells at N = 128 (a synthesis of scr_engine by
  itself), of which the five complex multipliers, built as radix-4 Booth
  trees with carry-save outputs, are most of the logic.
* Every flip-flop of this library has a reset pin, so each datapath
  flip-flop without a reset gets its own tie cell: 8,735 tie cells at
  N = 128 and 5,507 at N = 64 in the synthesized netlist.
* Placement repair adds about 7,000 buffers at N = 128.

The tie cells were the cheapest place to cut cells: the floorplan stage now
shares each tie cell among up to eight pins, which brings the placed count
at POINTS = 64 to 43,147 (run tie-sharing-64 in ``trial-placement.rst``).
