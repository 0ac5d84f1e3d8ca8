Saturation status ECO
=====================

These patches turn release 1.1 into release 1.2, which adds the SATURATION
register (0x0004) of ``doc/interface.rst``. The release 1.1 sources stay as
they are, and make applies the patches to a copy in
``build/eco/saturation/src``.

============== ================================================================
Patch          Content
============== ================================================================
``rtl.patch``  the flags and read path in ``scr_config``, the gain events in
               ``scr_crossbar``, the registered output events in
               ``scr_output_reorder`` and their wiring in ``stowe_scr``
``test.patch`` the model's saturation events, the case generator's two new
               cases, the bench's ``saturation`` and ``saturation_reset`` runs
               and the ring run's accepted 0x0004, and the two runs in
               ``design.json``
============== ================================================================

``make ECO=saturation gds`` builds the change on the release 1.1 final
database. ``flow/eco_diff.py`` compares the two RTL versions and the two
netlists and writes the patch table (``eco_patch.txt``), and
``flow/eco_saturation.tcl`` applies it to the routed database and writes the
final views into ``build/eco/saturation/flow``. The sign-off configuration is
``signoff/stowe_scr_saturation.toml``.

To make a patch again, apply the existing ones to a clean checkout
(``git apply eco/saturation/rtl.patch``), edit, and write the difference of
the touched files with ``git diff``, RTL into ``rtl.patch`` and the rest into
``test.patch``.
