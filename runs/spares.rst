Release 1.3: spare cells and the source change
==============================================

These runs build release 1.3 from RTL: the SATURATION register in the
source, and the spare groups of the specification. Every run is at
POINTS = 64 and ``THREADS=8`` in ``build/flow``, on the netlist ``1_synth.v``
with SHA-256 prefix ``762ed0c3``, which is byte-identical to the synthesis
of release 1.2's ECO (saturation-64a). The bench, coverage and mutants on
the new source passed in run function-13a (mutants 27 of 30 and 19 of 20,
as in release 1.2).

spares-64a: groups placed, global routing did not converge
----------------------------------------------------------

The first build placed 86 groups (2,246 cells, 31,806 um2) and passed the
floorplan check. The clock tree stage ended at +0.06 ns setup and +0.02 ns
hold on the flow's parasitics. Global routing then ran two series of 50
extra iterations without clearing its overflow and was stopped. A scratch
global route of the same tree database with three congestion iterations
gave 637 overflows, against 2 for release 1.1's tree database
(network-64e) with the same settings::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          281604        100267           35.61%             0 /  3 / 204
    Metal3          374315        180959           48.34%             3 /  0 / 150
    Metal4          385745         21983            5.70%             0 /  4 / 130
    Metal5          445268         64904           14.58%             3 /  0 / 153

Most overflow lay along the pin edge of ``u_obuf_even``, in the strip
between it and the middle row, and at the south mouth of the west gap. Two
groups stood in each middle-row gap (a grid group and a gap group), and
three groups stood in the lowest rows of the strip, where the SRAM pin
buffers go.

spares-64b: fewer groups in the gaps and the pin rows, overflow remained
------------------------------------------------------------------------

The grid group within half a pitch of a gap or ring group was dropped, and
the first three rows beyond each SRAM pin edge's halo were kept free of
groups (83 groups). The scratch global route still gave 361 overflows, and
three more scratch routes found the cause elsewhere:

=========================================================== =========
Tree database                                               Overflow
=========================================================== =========
release 1.1 (network-64e)                                   2
spares-64a                                                  637
spares-64b                                                  361
spares-64b, strip groups removed before routing             312
spares-64b, every spare cell removed before routing         369
release 1.3 netlist placed without spares                   396
=========================================================== =========

The new netlist alone overflowed. Its placement packed the strip above
``u_obuf_even`` to 82.1% after placement and 92.2% after the clock tree,
against 79.2% for release 1.1, and the west gap to 82.2% against 69.9%,
while the south band's centre stayed at 22%. After global placement the
strip was only 57.6% dense: the global placer spreads cells over the macro
halos, which hold no rows, and legalization then moves them into the strip
(up to 186 um, against 84 um in release 1.1). The SATURATION compares add
their cells beside the write registers in that strip.

spares-64c: halo and strip blockages during global placement
------------------------------------------------------------

``flow/place_bands.tcl`` now puts blockages over every macro halo and a
blockage of at most 40% density over each strip above an output buffer,
and takes them away after global placement. A test placement with the halo
blockages alone gave 65.9% in the strip and 43.6% in the west gap after
legalization, with moves of 57 um at most. The build with both:

=============================== ================ ================ ================
Figure                          network-64e      spares-64b       spares-64c
=============================== ================ ================ ================
Strip above u_obuf_even, placed not measured     97.6% (tree)     74.7%
Largest legalization move       84 um            193 um           86 um
North band density, placed      not measured     53.4%            53.0%
Setup / hold after the tree     -0.02 / +0.04 ns +0.05 / +0.04 ns +0.03 / +0.03 ns
Global route extra iterations   7                over 100         4
Overflow after global route     0                not reached      0
=============================== ================ ================ ================
