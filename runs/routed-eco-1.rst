First routed ECO
================

Run routed-eco-1 applied ``flow/eco_extract.tcl`` and ``flow/eco.tcl`` (commit
``72f113a``) to ``6_route.odb`` of run first-pass-64, at 6 threads in a work
folder outside ``build/``, and judged the result with ``signoff run
--only slack,electrical,antenna,clocks,routing,sdc`` on a copy of the
configuration whose database is ``6_3_eco.odb``. The ECO does not feed the
final stage yet, so the whole run and the GDS stay those of first-pass-64.

The first attempt extracted parasitics inside the ECO session and stopped in
the detailed router (DRT-1010, non-orthogonal wires on SRAM tie nets):
extraction had rewritten the router's patches in the session's database.
Extraction now runs in a session of its own and writes a SPEF that the ECO
reads.

What the ECO did: repair_design inserted 5 buffers on 24 nets, hold repair
inserted 242 buffers (its own view ended at +0.020 ns), setup repair resized
one gate (its own view ended at +0.188 ns), one gated clock got a buffer
beside its register, 33 diodes went beside the gates of 10 antenna nets, and
1,345 nets were rerouted. The detailed router ended with no violation.

============ =================================== ===================================
Check        first-pass-64                       routed-eco-1
============ =================================== ===================================
setup, slow  -0.070 ns, 2 endpoints              -0.073 ns, 2 endpoints
hold, slow   -0.106 ns, 23 endpoints             passes
hold, typ    -0.119 ns, 68 endpoints             passes
hold, fast   -0.176 ns, 211 endpoints            -0.020 ns, 28 endpoints
electrical   SRAM outputs up to 101.5 fF of 64   SRAM outputs up to 101.2 fF of 64
antenna      9 nets, worst ratio 237             6 nets, worst ratio 750
clocks       9 pins up to 251 ps at typical      8 pins up to 229 ps at typical
sdc          scan ports without func budget      passes
============ =================================== ===================================

Hold closed at the slow and typical corners. The rest did not close, and the
reasons are visible:

* The ECO's own timing read one nominal extraction at both corners, while
  sign-off scales it to maximum and minimum RC, so setup repair stopped at
  +0.188 ns on a path that sign-off times at -0.073 ns. The next round reads
  the sign-off tool's own parasitics per corner.
* repair_design left the SRAM output loads, so these need a buffer placed
  by hand beside each SRAM data output.
* The diodes went beside gates only. The worst antenna net now ends on an
  SRAM input (``u_obuf_even.u_macro/A_BIST_DIN[30]``, a shared tie net),
  which needs a diode beside the macro pin as well.
* The remaining clock-slew pins hang on one tree buffer of the pass-through
  stage, which the ECO's rule (gates that drive registers directly) does not
  cover.
