R25: source patch of the metal revision (release 1.3)
=====================================================

The metal revision reports in result word 0 bits 22:20 which levels ended on a
singular system (bit 20 quarter, 21 half, 22 full resolution), and bit 17 stays their
OR. The frozen RTL, bench, model, cases and specification stay as they are. The change
is four patches in ``eco/metal/``, which ``make metal-source`` applies to a copy of the
committed tree in ``build/metal/src/``:

- ``rtl.patch``: the sequencer's three flags and the result word.
- ``interface.patch``: the word 0 row of the result table and the meaning of the bits.
- ``model.patch``: the model's per-level flags, a self-test of them, the new case
  ``singular_levels`` and its row in the case list.
- ``bench.patch``: a check in every result packet that bit 17 equals the OR of bits
  22:20, the new run, and the run in the bench list of ``design.json``.

A failed hunk stops the target. The patched model then writes the expected files of
every case again in the copy, and its ``--check`` and ``--self-test`` must pass there.

New case
--------

Skipping levels would make any scene singular at one chosen level, but the level's
neighbours would then not run. We chose scenes instead, so that every level runs in
every registered frame and the singular ratio alone decides. Each scene is shown twice,
first under a packet that skips every level and then registered with iterations 2/2/2:

- layers at 45 degrees over faint speckle, ratio 3: quarter alone (frame 2)
- stripes at 45 degrees of period 8 over soft blobs with pixel noise, ratio 1: half
  alone (frame 4)
- stripes of period 4 over soft blobs, ratio 4: full alone (frame 6), and ratio 1
  against frame 6: quarter, on its second iteration, and full (frame 7)
- stripes of period 8 without noise, ratio 3: half and full (frame 9)

The generator's expectations hold these outcomes, so a later change of the scenes that
moves one fails ``gen_cases.py``. Word 0 of frames 1 to 9 reads ``5e010001``,
``5e160002``, ``5e000003``, ``5e220004``, ``5e000005``, ``5e420006``, ``5e520007``,
``5e000008`` and ``5e620009``.

Changed expected packets
------------------------

Against the locked cases, the regenerated copy differs in ``result.hex`` of two cases,
in word 0 of three packets, and in the README tables, which gain a column of singular
levels. Every other line of every other file is equal.

.. list-table::
   :header-rows: 1

   * - Case
     - Frame
     - Word 0 locked
     - Word 0 metal revision
     - Singular levels
   * - ``texture``
     - 2
     - ``5e020002``
     - ``5e720002``
     - quarter, half, full
   * - ``texture``
     - 3
     - ``5e020003``
     - ``5e720003``
     - quarter, half, full
   * - ``settings``
     - 5
     - ``5e060005``
     - ``5e160005``
     - quarter

These are the three packets of design review R24, with the values it gives for
``texture`` frame 2 and ``settings`` frame 5. Frame 3 of ``texture`` is singular on
every level as well.

Runs
----

At commit d3f8a2b, with ``build/metal`` removed first:

- ``make metal-source``: all four patches applied, ``CASES PASS`` and ``SELF-TEST PASS``
  in the copy, 64 s.
- ``make metal-cases CASE_JOBS=1``: all 12 runs pass on the patched RTL, 132 s in all.
- ``make metal-source-bad``: the copy's vectors on the unpatched RTL fail in all five
  runs, as they must.

.. list-table::
   :header-rows: 1

   * - Run (with ``+cases=build/metal/src/tests/cases``)
     - Result
     - Time (s)
   * - ``+test=workload``
     - pass
     - 14
   * - ``+test=backpressure +seed=2``
     - pass
     - 6
   * - ``+test=drop``
     - pass
     - 6
   * - ``+test=config_between``
     - pass
     - 6
   * - ``+test=sweep``
     - pass
     - 45
   * - ``+test=texture``
     - pass
     - 5
   * - ``+test=notiles``
     - pass
     - 2
   * - ``+test=settings``
     - pass
     - 19
   * - ``+test=singular_levels``
     - pass
     - 8
   * - ``+test=resets_alone +seed=1``
     - pass
     - 11
   * - ``+test=resets_together +seed=2``
     - pass
     - 3
   * - ``+test=resets_abort +seed=3``
     - pass
     - 6

The bad input fails first on the new bench check, and the locked bench, which has no
such check, fails on the vectors themselves::

    copy_bench_texture: ... result word 0 is 5e020002, its singular flag disagrees with the level flags 000
    copy_bench_settings: ... result word 0 is 5e060005, its singular flag disagrees with the level flags 000
    copy_bench_singular_levels: ... result word 0 is 5e060002, its singular flag disagrees with the level flags 000
    locked_bench_texture: ... result packet of frame 2, word 0 is 5e020002, expected 5e720002 under mask ffffffff
    locked_bench_settings: ... result packet of frame 5, word 0 is 5e060005, expected 5e160005 under mask ffffffff

Paths for the sign-off
----------------------

The sign-off takes the paths in ``design.json`` from the repository root, not from the
file's folder. A first copy whose ``design.json`` kept paths such as
``rtl/efov_pkg.sv`` passed the sign-off's design check while its command line compiled
the base RTL in ``rtl/``. The bench also runs from the root and reads its vectors from
``tests/cases`` there. ``eco/metal/relocate.py`` therefore rewrites the copy's
``design.json`` to name the copy's files (``build/metal/src/rtl/...``, the bench, its
data, specification and model), adds ``+cases=build/metal/src/tests/cases`` to each
run, and writes the simulator's list ``build/metal/bench.f`` from the same files. A
configuration in ``signoff/`` with ``design = "build/metal/src/design.json"`` can then
use it as it stands.

A temporary configuration of that form (not committed) gave, with ``--only
design,bench`` at commit d3f8a2b, ``PASS design 14 of 14`` and ``PASS bench 17 of 17``,
every one of the 12 runs ``BENCH PASS``, 24.1 s of simulation in all. Its compile
commands name ``build/metal/src/rtl/seq_ctrl.sv`` and ``build/metal/src/tb/efov_tb.sv``.

Not run
-------

- Synthesis, equivalence, gate-level simulation, coverage and mutants of the patched
  RTL, and the sign-off configuration of the metal design, which is not written yet.
- The copy's bench list now holds 12 runs, the sign-off's largest number, so a further
  run must replace one.
- The copy holds no unit testbenches or four-state reset checks, which the change does
  not touch.
- Frame 4 of ``singular_levels`` is singular at half resolution by one bit of margin
  (half 2, quarter and full 0, ratio 1). The model is bit-exact, so the RTL sees the
  same figures, but a change of the solver's rounding would move it. The generator's
  expectations would then fail.
