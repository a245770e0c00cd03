R12: clock figures of release 1.0 against the sign-off
======================================================

Release 1.0's documents gave three different figures for the core clock. The
integration notes gave a mean insertion of 2.759 ns and a range of 0.98 to 3.12 ns,
the project's clock check beside the release sign-off gave 3.103 ns and a skew of
2.016 ns, and the sign-off command's clock check gave 2.973 ns and 1.962 ns (frozen
design, slow corner). They measure different things:

.. list-table::
   :header-rows: 1

   * - Source
     - Extraction
     - Arrival
     - Sinks
     - Mean, skew (ns)
   * - sign-off clock check
     - its own, ``buf_4`` driving the port
     - middle of early and late
     - every register clock pin, the tap enable registers and their lockup latches among them, SRAM pins left out
     - 2.973, 1.962
   * - own clock check of release 1.0
     - the flow's
     - late (+5%)
     - every flip-flop, tap enable registers among them
     - 3.103, 2.016
   * - timing model session (integration notes of 1.0)
     - the flow's, no port driver
     - early to late
     - every register
     - 2.759, range 0.98 to 3.12

Both skews of about 2 ns are the SRAM tap's lead. The sign-off's skew is the latest
leaf register (3.099 ns) less ``scan_lockup_tap_0_1`` (1.137 ns), a lockup latch behind
a tap enable register, which is clocked early on purpose.

The own clock check (``scripts/clock_report.tcl``, commit f4e614c) now reports each
clock at the slow and fast corners with the sign-off's measure (middle of early and
late arrival) on the leaf registers, and the root and tap enable registers and the
SRAM clock pins apart. On the release 1.0 layouts with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Leaf min / mean / max (ns)
     - Leaf skew (ns)
     - Sign-off mean (ns)
     - ECO leaf mean / skew (ns)
   * - ``core_clk`` (9,609 leaves)
     - slow
     - 2.711 / 2.974 / 3.097
     - 0.386
     - 2.973
     - 3.079 / 0.441
   * - ``core_clk``
     - fast
     - 1.145 / 1.278 / 1.315
     - 0.171
     - 1.275
     - 1.317 / 0.172
   * - ``pix_clk`` (1,324)
     - slow
     - 2.350 / 2.519 / 2.560
     - 0.211
     - 2.518
     - 2.553 / 0.213
   * - ``fab_clk`` (963)
     - slow
     - 2.241 / 2.428 / 2.492
     - 0.251
     - 2.428
     - 2.484 / 0.239

The SRAM clock pins arrive 1.351 to 1.608 ns (slow), a lead of 1.366 to 1.623 ns on
the leaf mean, and the tap enable registers with their latches 1.191 to 1.441 ns. The
root gate enable registers sit at the leaf mean (2.959 to 2.978 ns). Over the same
leaves the sign-off's arrivals give a mean of 2.976 ns, and every leaf agrees within
6 ps. Of the remaining 0.212 ns between the model session's 2.762 ns leaf mean and the
sign-off, the port driver gives 0.133 ns and the sign-off's extraction 0.079 ns.

The integration notes now take these figures. Not run: the typical corner and shift
mode. The ECO layout was read with the kit's installed technology LEF and its own
parasitics.
