R17: release 1.1 read again
===========================

We read the release 1.1 build of record R16 (flow run ``main`` in the clean checkout
of commit e487f1e) against what the README and the integration notes say about it.
Three things needed fixing: the worst setup path was quoted without saying what it
is, the integration notes' pin figures came from another build, and the README did
not say why the RTL keeps its vectors zero-based.

Worst setup path
----------------

The sign-off's worst setup slack of the frozen design, +0.577 ns, is not a register
path on ``core_clk``. It is a scan path in functional mode at the slow corner, in the
timer's ``path delay`` group (``timing/func/slow_1p08V_125C/setup.rpt`` of the release
sign-off, clock tree stages left out)::

    Startpoint: scan_in[7] (input port clocked by core_clk)
    Endpoint: u_tile_rx.u_fifo.storage[7][56]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by fab_clk)
    Path Group: path delay
                        0.0010    2.9355 ^ u_tile_tx.u_fifo.storage[1][4]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                  4.0000    6.9355 ^ input external delay
         1   10.8710    0.0436    0.0155    6.9510 ^ scan_in[7] (in)
         1  107.0023    0.1835    0.2501    7.2011 ^ input17903/X (sg13g2_buf_4)
         1   80.9001    0.1667    0.2177    7.4188 v rebuffer12871/Y (sg13g2_inv_4)
         1  136.8413    0.2364    0.2761    7.6949 ^ rebuffer12872/Y (sg13g2_inv_4)
                        0.2462    0.0398    7.7347 ^ u_tile_rx.u_fifo.storage[7][56]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                                  8.6950    8.6950   max_delay
                                 -0.3829    8.3121   library setup time
                                            0.5775   slack (MET)

Chain 7 starts in the tile input FIFO, placed at (2205.6, 1398.6) um, far from the
south scan pins, so the port drives a long wire through its input buffer and two
inverters from timing repair. The path is timed this way for four reasons:

- The case analysis on ``scan_en`` (0 in ``constraints/efov_func.sdc``) holds the scan
  flops' SCE pins at 0, but the library's setup check on SCD has no condition, so the
  timer keeps the SCD check in functional mode.
- ``scan_in`` has the functional input delay of every test port, 4.0 ns after the
  ``core_clk`` mean arrival, which the reference pin carries (2.9355 ns).
- The first flop of chain 7 is on ``fab_clk``, so the path is a core-to-fabric
  crossing, and the crossing bound (``set_max_delay -ignore_clock_latency 8.695``
  from ``core_clk`` to ``fab_clk``) times it. The bound counts no capture latency and
  no uncertainty, while the launch keeps the reference pin's latency inside the input
  delay. ``set_false_path -hold`` on the same pair removes its hold check.
- In shift mode the same path is timed at the 40 ns period with the 10 ns test port
  budget: +26.948 ns of setup and +1.047 ns of hold (``timing/shift/slow_1p08V_125C``).

Verdict on the constraints
--------------------------

The constraints are not too kind. We checked each way in which they could be:

.. list-table::
   :header-rows: 1

   * - Question
     - Functional mode
     - Shift mode
   * - Input delay on ``scan_in``
     - 4.0 ns of 8.695 ns, the limits' bar for every port without its own entry
     - 10.0 ns of 40 ns, the specification's test port budget
   * - Case analysis on ``scan_en`` and ``test_mode``
     - both 0 (``effective.sdc``)
     - both 1 (``effective.sdc``)
   * - Clock periods
     - 8.695, 12.5 and 10.0 ns
     - 40 ns on all three clocks
   * - ``scan_in[7]`` to its first flop
     - +0.577 ns under the 8.695 ns crossing bound
     - +26.948 ns

The scan path is timed at the functional period in functional mode, where no data
uses it. That is harder than it needs to be, not kinder. We kept it: the limits give
every port a functional budget, and the sign-off's constrained check wants every
crossing to keep a bound, which a false path would remove.

What was wrong is the written reason of the crossing bounds. It said that every path
between two clocks ends in a synchroniser or is FIFO data, but in functional mode the
same bounds also time the scan paths that change clock (``scan_in`` into a chain's
first flop, the link where a chain changes domain, and a chain's last flop into
``scan_out``). The comment in ``constraints/efov_func.sdc`` now says so. No command
changed.

We ran the sign-off's timing checks alone on the 1.1 layout, from a worktree whose
build links to the release build (``--only slack,sdc,constrained,exceptions``),
before the change (``build/signoff/findings_before``) and after it
(``build/signoff/findings_func``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, worst (ns)
     - +0.577
     - +0.577
   * - Setup slack, functional, slow, typical, fast (ns)
     - +0.577, +2.130, +2.989
     - +0.577, +2.130, +2.989
   * - Setup slack, shift, slow (ns)
     - +16.134
     - +16.134
   * - Hold slack, worst (ns)
     - +0.078
     - +0.078
   * - Exceptions, excepted endpoints
     - 22, 6,712
     - 22, 6,712
   * - slack, constrained, exceptions, sdc
     - pass (39, 19, 3, 22 items)
     - pass (39, 19, 3, 22 items)

Worst ``core_clk`` register paths
---------------------------------

From the same reports of the release sign-off, functional mode at the slow corner in
both designs:

.. list-table::
   :header-rows: 1

   * - Design
     - Worst setup path, all groups
     - Worst ``core_clk`` register to register
   * - frozen
     - ``scan_in[7]`` to ``u_tile_rx.u_fifo.storage[7][56]`` (SCD), +0.577 ns
     - ``u_tile_blend.proc_slot`` to ``u_warp_agen.acc_x[45]``, +0.669 ns
   * - ECO
     - the register path beside it, +0.393 ns
     - ``u_solver.step[0]`` to ``u_solver.u_mul.b[1]``, +0.393 ns

The ECO's ``scan_in[7]`` path comes fourth at +0.410 ns. The frozen design's next
register paths are the blender's slot select into other bits of the warp generator's
row start accumulators (+0.673 ns into ``acc_x[43]``), and its worst macro input is
``u_banks.u_pyr_b_even.u_macro/A_ADDR[7]`` at +0.730 ns. The README now gives the
register figure beside the worst one.

Integration notes
-----------------

The notes named the clean checkout of c6a015c as their build, and R16 signs off the
build of e487f1e. We compared every figure of the notes with both builds' hand-off
views, checks and sign-off reports:

- The clock tables, the timing models' latencies, the sign-off means, the feed points
  and the IR drop were taken from the release build of e487f1e. They match it.
- The pin spans and positions were taken from the build of c6a015c (layout ``1.1c`` of
  record R15). The pin placer chose another order in the release build, so they did
  not describe the hand-off's ``efov.pins``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Notes and the build of c6a015c
     - Release build of e487f1e
   * - West pin span (um)
     - y 722.40 to 927.36
     - y 865.20 to 1018.08
   * - ``pix_clk``
     - y = 788.76 um
     - y = 895.44 um
   * - ``fab_clk``
     - y = 823.20 um
     - y = 871.92 um
   * - East edge, bottom to top
     - tile input, ``fab_clk``, tile output, results
     - results, ``fab_clk``, tile output, tile input
   * - South pin span (um)
     - x 803.52 to 906.24
     - x 802.56 to 906.24

The east span (y 442.68 to 1185.24 um), ``core_clk`` (x = 853.44 um) and the pin
counts are the same in both. The notes now name e487f1e and give that build's pins.
They also say that eight ``VSS`` straps run from y = 10.71 to 1614.69 um, as the
abstract and ``efov.pins`` of both builds have them, where the notes gave every strap
as 11.12 to 1614.28 um.

The plan says that pin sides and order stay for release 1.1. The sides are held by
the flow's regions, but the order is the pin placer's and moved between release 1.0,
the build of c6a015c and the release build. Only the ECO's pins are held to the
frozen design's, by the sign-off's frozen check. This is left open here.

RTL comparison and vector ranges
--------------------------------

Record R15 found that the sign-off's comparison of the final netlist with the RTL
paired the bits of the pyramid builder's ``[5:1]`` row vectors and ``[3:2]`` write
registers with the wrong RTL bits, and commit 6937aca made them zero-based. The
README now states this beside the sign-off command as a limit of the command, and
that new RTL declares its vectors zero-based. A few ranges that do not start at 0 stay
in the frozen RTL (``stage_valid [5:1]`` and the ``[1:5]`` stage arrays of the
pyramid builder, the flag bits of ``stream_out_port``). The release comparison proved
those registers equal to the RTL, and none of them is among the 585 points in its
``points.txt`` that rest on random runs.

Not run
-------

- No whole sign-off and no ``--release`` run. The change is a comment, and the four
  timing checks above gave the same figures.
- The ECO's timing checks were not run again. Its configuration reads the same SDC.
- The hand-off copies of the SDC in the release build still hold the old comment
  until ``make handoff`` runs again.
- The pin order question above has no check and no fix.
