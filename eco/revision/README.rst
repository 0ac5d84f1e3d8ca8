Revision register ECO
=====================

These patches turn release 1.3 into release 1.4, which adds the read-only
REVISION register (0x0005) of ``doc/interface.rst``. The release 1.3 sources
stay as they are, and make applies the patches to a copy in
``build/eco/revision/src``.

=================== ===========================================================
Patch               Content
=================== ===========================================================
``rtl.patch``       the ``hit_revision`` decode in ``scr_config``, its place in
                    the read list of rejected addresses, and the read value
                    0x0104
``interface.patch`` the REVISION row of the register map and its section in
                    ``doc/interface.rst``
``test.patch``      the model's register map with its self-tests, the bench's
                    REVISION checks in the workload and ring runs, the ring
                    run's rejected address 0x0006 in place of 0x0005, and the
                    REVISION accesses of the control unit test
=================== ===========================================================

make applies ``rtl.patch`` first and the others in name order, with no fuzz.
``scripts/eco_source.sh`` copies every file that a patch names into the copy
before it patches, ``doc/interface.rst`` included. It then runs
``model/gen_cases.py`` in the copy and stops if a committed case changes.
This ECO adds no case and no bench run, because the bench already has the
twelve runs that the sign-off tool allows.

You make the patched copy and run the model self-tests and the bench on it
with::

    make eco-source ECO=revision
    make function-eco ECO=revision THREADS=4

The sign-off configuration is ``signoff/stowe_scr_revision.toml``. The
gate-level change is a hand-written patch in spare cells, in
``eco/revision/gates.txt``, which ``flow/eco_revision.tcl`` applies.

To make a patch again, apply the existing ones to a clean checkout
(``git apply eco/revision/rtl.patch``), edit, and write the difference of
the touched files with ``git diff``, RTL into ``rtl.patch``,
``doc/interface.rst`` into ``interface.patch`` and the rest into
``test.patch``.
