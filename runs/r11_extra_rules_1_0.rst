R11: the deck's extra rules through the sign-off command on the release 1.0 layouts
====================================================================================

The sign-off command's drc check is the project's DRC. A release of more than 10,000
cells runs the kit's main deck alone, so the release runs of record R09 left the extra
rules out, and R09 ran them with the kit's deck outside the command. That own run and
its marker counter are gone. The extra rules now run through the command: the
configurations ``signoff/efov_extra.toml`` and ``signoff/efov_eco_extra.toml`` are
those of the two designs without ``extra_rules = false``, and ``make
signoff-extra-frozen`` and ``make signoff-extra-eco`` run their drc check alone, each
with its own output folder, outside ``--release`` and outside ``make signoff``.

Both ran at commit a64c71a in the clean checkout of record R09, on the release
layouts themselves (``6_final.gds`` and ``eco/7_eco.gds`` of flow run ``main``, the
same SHA-256 as at the release sign-off), side by side, one core each::

    PASS  drc          3 of 3 items passed, 4767 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL efov_extra (not signed off): 1 passed; not run: lock, design, ...

    PASS  drc          3 of 3 items passed, 4733 s
    SIGNOFF PARTIAL efov_eco_extra (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 862 KLayout rules" with no marker, and the GDS matched the
database in wires and cells. The command takes the kit's SRAMs as black boxes, so the
10,240 ``metal1_pin_Offgrid`` markers that the own run of R09 found, all inside the
kit's SRAM layouts, are outside what it checks. The density rules were not run (the
block has no metal fill, record R07).

.. list-table::
   :header-rows: 1

   * - Layout
     - Extra rules (command)
     - Time
   * - frozen design, release 1.0
     - pass, 0 markers
     - 79 min
   * - ECO, release 1.0
     - pass, 0 markers
     - 79 min

The release 1.1 layouts get the same two runs once they are built.
