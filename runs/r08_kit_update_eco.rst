R08: kit-update ECO on the frozen database
==========================================

The kit update bans every delay-gate and four-input mux cell and raises the wire
capacitance of Metal1 to Metal5 by 12%. ``make eco`` absorbs it on the frozen routed
database of flow run ``main`` (clean checkout of commit 081ce12), whose RTL, scripts and
database stay as they are.

Kit update views
----------------

``make kit-update`` derives them from the installed kit into ``build/kit_update/``:

- The banned list, from each corner's Liberty by function, pins and delay: a
  one-input cell whose output follows its input and whose smallest delay is over
  twice the fastest buffer's, and a cell whose function passes one of four data
  inputs by two selects. All corners give ``sg13g2_dlygate4sd1_1``,
  ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and ``sg13g2_mux4_1``.
- The technology LEF, the extraction rules and the estimation RC with the
  capacitance of Metal1 to Metal5 times 1.12. The ratio check prints 1.1200 on each of
  these layers, 1.0000 on TopMetal1 and TopMetal2, and 1.0000 on every resistance.
- Each generator was seen to fail on a stripped input (``kit-update-bad-*``).

ECO run
-------

The frozen layout, timed under the updated views before the ECO, and the ECO's
layout, from ``eco.rpt`` (slack in ns, both modes, both corners, the ECO's own
extraction with the updated rules scaled as sign-off scales them)::

    figure                                 before      after
    func_slow_setup_wns_ns                  0.173      0.182
    func_slow_hold_wns_ns                   0.262      0.262
    func_fast_setup_wns_ns                  2.952      2.955
    func_fast_hold_wns_ns                   0.068      0.063
    shift_slow_setup_wns_ns                15.011     14.996
    shift_slow_hold_wns_ns                  0.235      0.232
    shift_fast_setup_wns_ns                17.454     17.450
    shift_fast_hold_wns_ns                  0.050      0.049
    max_capacitance_violations                  4          0
    banned_cells                              178          0
    frozen_cells                            86543
    added                                     434
    removed                                     0
    resized                                   378
    changed_pct                              0.94
    router_violations                           0
    fixed_shapes_lost                           0

- Each delay cell became the smallest plain buffer in its place (a resize), and hold
  repair added the buffers that its path still needed. The layout had no mux4 cell.
  Repair ran with the banned cells as don't-use while every other cell stayed
  locked.
- 812 of 86,543 frozen standard cells changed (0.94%, limit 8%), none was removed,
  and 1,229 nets were rerouted. The router left no violation, and all 59,085 macro,
  pin and supply shapes equal the frozen ones.
- The heavier wires cost the frozen layout 0.35 ns of setup on its worst path (+0.525
  ns in the frozen flow's own report, +0.173 ns under the update). The post-route
  setup margin of 0.6 ns (commit dfd3139) was set for this.

What went wrong on the way
--------------------------

- On layout ``idle2`` one net was over its capacitance limit once rerouted, so the
  ECO check failed. Slew and capacitance are now repaired with 20% to spare
  (commit 081ce12).
- The first ECO sign-off configuration held standard-cell places. On layout
  ``idle1`` 8 of 121 resized cells had no room and were legalized to the nearest
  free site, up to 103 um away, so places are no longer held (record R07 gives the
  frozen table that is checked).

Not checked by this record: equivalence and the sign-off's own figures of the ECO,
which record R07 gives.
