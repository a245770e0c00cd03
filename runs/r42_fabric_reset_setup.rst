R42: a fabric reset during the setup of a blend pass
====================================================

A fabric reset that met the setup of a tile's blend pass failed the warp generator's
check ``a_setup_offsets_held`` on legal input, so no simulation with assertions on
could take a fabric reset at that moment. What the block did was right: the tile did
not come out after the reset, the frame's blend ended and the frames after it were
registered and blended. The mend, at commit 502da6e, changes the check alone.

Cause
-----

``tile_blend`` drives ``blend_dx0`` and ``blend_dy0`` from the header in slot
``proc_slot`` and from the pose, without a register, and the generator reads them
for eight cycles of its setup. The abort of a fabric reset sets ``proc_slot`` to 0 in
its first cycle. With the tile in flight in slot 1, the offsets then switched to the
other slot's header in mid-setup. The samples of that pass are let through unused,
because ``tile_blend`` takes samples only in ``P_BLEND`` and never during the abort,
so the changed offsets harm no output. The check did not allow for the abort.

The same omission was looked for in the other checks of the blend path, by reading
them and by the sweep below with every assertion on. The blender's checks read
``sample_use``, ``job_done`` and ``write_valid``, which the abort clears, and its read
tags and counters are cleared by it. The lanes and the fetch unit never see a fabric
reset, and the pass that the generator runs on is a whole pass to them. No other check
fails.

Mend
----

- The generator takes the blender's abort as an input that only the check reads. A
  register set by the abort and cleared by the next start leaves out a pass that an
  abort met on its start edge or later.
- The offsets' source is unchanged, so synthesis of the mended RTL gives the same
  netlist as before, byte for byte (``1_synth.v``, SHA-256 78470fe7...). The three
  layouts of release 1.5 stand.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the mend
     - After
   * - ``blend_fab_reset_tb``, new: one engine at one lane and one at three, each
       playing the backpressure vectors from a reset, with a fabric reset of 200 ns
       swept from 0 to 60 ns after frame 1's first tile leaves, while the second tile
       (slot 1) is set up; 80 rounds at each lane count, every result word and
       m_tile beat checked, frame 1's second tile and end packet dropped
     - exit 1, ``a_setup_offsets_held`` failed 137 times, first at 33.65 us in the
       three-lane engine
     - pass, no assertion failed, the window reached in 61 and 80 of the 80 rounds
   * - ``warp_agen_tb``: blend passes cut by an abort at the start edge and 3 and 8
       cycles into the setup, offsets changed one cycle after the abort, then a
       checked blend pass
     - (the abort input is new)
     - pass, 4096, 2048 and 1408 beats in each cut pass
   * - ``warp_agen_tb`` with the abort left low, on a scratch copy
     -
     - exit 1, ``a_setup_offsets_held`` failed at one, two and three lanes, so the
       check still catches offsets that change without an abort

A round reaches the window when the blender's abort meets the generator's setup of
slot 1's pass, or the edge that starts it (a probe in the bench). At one lane the
probe hit 61 of the 80 rounds, none with a delay under 10 ns and three between 14 and
19 ns missing, and each of the 61 failed the check before the mend. At three lanes it
hit every round, and 76 failed the check; the four others are the latest of the sweep
(51 to 61 ns). The bench cannot see an RTL assertion itself, so on the unmended RTL
its last line still reads ``BENCH PASS`` and only the simulator's exit status fails
it, as ``make unit`` reads it. The run takes about 3 minutes.

The bench sweeps the fabric reset alone, with both outputs always ready and no gaps on
the inputs, and at most the second tile's header out before the reset. Its window probe
reads the blender's and the generator's internal names, so a change to them needs a
change to the bench.

All 22 unit benches pass with ``make unit``, and all 11 runs of the locked testbench
pass in the four-state simulator with ``make cases``, at commit 502da6e. The sign-off's
mutant check at that RTL drew the same six survivors as before (28, 90, 91, 98, 100,
102).

Layouts
-------

Flow run ``main`` of the main checkout was made again at commit 502da6e, from
committed files in a new checkout. Synthesis ran again and wrote the same netlist, so
no layout stage ran; the GDS merge and fill, the ECO and the metal revision's chain
ran again because their scripts' dates were newer than their outputs. Against the
1.5 build they gave:

.. list-table::
   :header-rows: 1

   * - File
     - Against release 1.5
   * - ``1_synth.v``, ``6_final.def``, ``6_final.v``
     - the same, byte for byte
   * - ``eco/7_eco.def``, ``eco/7_eco.v``, ``metal/8_metal.def``, ``metal/8_metal.v``
     - the same, byte for byte
   * - ``eco/7_eco.gds``, ``metal/8_metal.gds``
     - the same records, apart from the dates of the library and its 353 cells
   * - ``6_final.gds``
     - not compared, since the 1.5 file was replaced before a copy was kept

The metal revision's patches applied with fuzz 0 to the mended tree, and its synthesis
and mapping gave the same change on the same 52 spare cells. The hand-off views were
written again, with the pins of 1.4 and the corners in order.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 502da6e ran the three whole sign-offs
with the own checks beside each, and ended with status 0 after 45 minutes.
``runs/signoff.csv`` came out the same as that of release 1.5.

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup, hold (ns)
     - IR drop
     - Idle power
   * - ``efov``
     - ``SIGNOFF PASS efov: 29 passed``
     - +0.486, +0.071
     - 0.121%
     - 14.2%
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 30 passed``
     - +0.274, +0.049
     - 0.127%
     - 14.3%
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 30 passed``
     - +0.273, +0.049
     - 0.127%
     - 14.3%

Every figure equals that of record R41. The sign-off's ``bench`` check ran the locked
testbench on the mended RTL (16 items; 17 for the metal revision's patched copy), and
its ``rtl`` check compared each design's netlist with it: every output, clock, reset
and macro input proved equal, 7,550 of 8,121 registers' next states proved (7,537 on
the ECO, 7,552 of 8,124 on the metal revision) and the rest without a difference in 64
random runs of 20,000 cycles. Its ``equiv`` check proved each final netlist equal to
the synthesised one in full. The own checks kept the figures of R41: timing with fill
+0.148, +0.192 and +0.193 ns, density windows, tie nets, scan flush, four-state reset
and spare reach.

Beside the sign-off, ``make equivalence`` proved the placed netlist of the frozen
design (``3_place.v``, unchanged) equal to the mended RTL (``EQUIVALENT``, exit 0). The
same script run on the final netlists of the frozen design and the ECO, with the
synthesis hints, ended ``INCONCLUSIVE`` (exit 2) after 20 minutes, when the search for
a relation between the registers had used up its share of the budget, with 983
registers left without a partner. These two runs prove nothing and are not counted,
so the final netlists stand on the sign-off's checks above.

Release run
-----------

Release 1.6 is commit 4582bc8, whose ``runs/signoff.csv`` is that of the runs above.
``make signoff SIGNOFF_FLAGS=--release`` ran in the main checkout at that commit and
ended with status 0 after 58 minutes, with every own check passing and the figures of
the runs above. The metal revision's chain ran again first, because the bench's notes
changed in that commit, and gave the same DEF file and netlist again.

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - ``record`` check
   * - ``efov``
     - ``SIGNOFF PASS efov: 30 passed``
     - 21 of 21 items
   * - ``efov_eco``
     - ``SIGNOFF PASS efov_eco: 31 passed``
     - 22 of 22 items
   * - ``efov_metal``
     - ``SIGNOFF PASS efov_metal: 31 passed``
     - 22 of 22 items

Not run again: the extra rules, the density configurations, the strict antenna check,
the noise bound and idle power with fill. They belong to the layouts, whose DEF files
are those of record R41, where their results stand.
