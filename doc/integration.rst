Integration notes
=================

The engine is one flat hard block, ``efov``, in IHP SG13G2. It holds all its logic and
its ten SRAMs, runs on three mutually asynchronous clocks with a reset each, and talks
to the chip over four AXI4-Stream ports and the scan ports. The chip feeds it from
TopMetal2, which the block leaves free, and routes no signal over it below TopMetal2.

Two designs are handed off, with the same outline, pins, macros and supply grid:

.. list-table::
   :header-rows: 1

   * - Design
     - Kit setup
     - Views
   * - frozen
     - the kit as installed
     - ``handoff/frozen/``
   * - ECO
     - the kit update: no delay-gate or four-input mux cell, and 12% more
       capacitance on Metal1 to Metal5 in the technology LEF and the extraction
       rules
     - ``handoff/eco/``

The ECO is the frozen database with every delay cell replaced by buffers and its
timing repaired under the updated views, so it differs from the frozen design only in
buffers, their sizes and the wires of the nets they touch. Each design passes
sign-off on its own kit setup (README). The figures on this page come from the
hand-off views of flow run ``main`` in the clean checkout of commit 081ce12 (records
R07 and R09, whose runs read the same build), unless a figure names another run.

Views
-----

``make handoff`` builds the frozen design's views from the run's final database into
``build/flow/$(RUN)/handoff/frozen/``, and the ECO's from its database and the kit
update's extraction rules into ``build/flow/$(RUN)/handoff/eco/``. It then reads each
netlist back with Yosys, and each abstract, timing model and pin order back in
OpenROAD, and fails unless all of them carry exactly the netlist's ports with the same
directions. The ECO's pin order must equal the frozen one.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``efov.gds``
     - layout, merged with the kit's cell and SRAM layouts
   * - ``efov.lef``
     - abstract: outline, signal pins with their antenna areas, supply pins
   * - ``efov_slow_1p08V_125C.lib``, ``efov_typ_1p20V_25C.lib``,
       ``efov_fast_1p32V_m40C.lib``
     - timing model of each corner, cell ``efov``
   * - ``efov.v``
     - final netlist, fill cells left out
   * - ``efov_slow_1p08V_125C.spef``, ``efov_typ_1p20V_25C.spef``,
       ``efov_fast_1p32V_m40C.spef``
     - extracted parasitics of each corner
   * - ``efov_func.sdc``, ``efov_shift.sdc``
     - the block's constraints in functional and scan shift mode
   * - ``efov.pins``
     - pin order: edge, order, layer and position of every pin shape

Each timing model is written in a session with only its own corner's libraries
loaded, from the functional constraints without their ``set_driving_cell`` line, so
no arc holds the delay of an outside driver. The models keep the block's 5% on-chip
variation derates. The fast model uses the SRAMs' view at -55 C, the nearest that the
kit has to -40 C.

One extraction with the kit's rules gives all three parasitic files. The slow file
scales its capacitance by 1.12 and the fast one by 0.88, as the sign-off derives
maximum and minimum RC. For flat timing of the chip, read ``efov.v`` in place of the
model and each corner's file with ``read_spef -path`` on the block's instance.

Outline and pins
----------------

The die is 2630.88 x 1753.92 um (3:2) with its origin at the lower left corner. The
core is inset by 10.08 um at the sides and 11.34 um at top and bottom. Every signal pin
is a 0.20 um wide shape that reaches 0.72 um into the die, on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - west
     - Metal3
     - 71
     - y 629.16 to 908.88
     - frame stream, ``pix_clk``, ``pix_rst_n``
   * - east
     - Metal3
     - 173
     - y 442.68 to 1313.76
     - tile output, tile input, results, ``fab_clk``, ``fab_rst_n``
   * - south
     - Metal2
     - 20
     - x 802.56 to 865.92
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, scan chains
   * - north
     -
     - 0
     -
     -

From the bottom up, the east edge holds ``m_tile_*`` and ``fab_rst_n``, then
``s_tile_tdata`` and ``fab_clk``, the tile input's control pins, and ``m_result_*``
at the top. Each data bus is placed in bit order at a pitch of 0.84 um, its highest
bit lowest. ``core_clk`` sits at x = 833.76 um and ``core_rst_n`` beside it, in the
gap between the two columns of SRAMs through which the clock trunk enters.

Each line of ``efov.pins`` gives the edge, the order along it, the pin, the layer,
the centre (x, y) and the width and height of one shape, all in um. Pins are ordered
by rising x on the south edge and by rising y on the west and east edges. Supply
straps stand under the edge ``face``, ordered by rising x.

Clocks
------

The three clocks are asynchronous to each other, and no path inside the block needs
them related. There are no generated clocks. In scan shift the tester drives all three
ports from one 25 MHz source.

We give the insertion delay from each clock pin to the block's registers at the slow
and fast corners. The figures come from the project's clock report (the script
behind ``make check-clocks``) run on the release 1.0 layouts, flow run ``main`` of
the clean build at commit 42bec0d, with the parasitics that the sign-off extracted
from those layouts (the ECO's with the kit update's rules). The report measures them
as follows:

- A register's insertion is the middle of its early and late arrival of the rising
  clock edge, with the clock ports driven as the constraints say. This takes the 5%
  derates out again. At the slow corner the late arrival of ``core_clk`` lies about
  0.22 ns above it and the early one as far below.
- Leaf registers are all flip-flops and latches on the clock except the enable
  registers of the RTL's own clock gates (root gates and SRAM tap gates) and the
  lockup latches that follow them in a scan chain.
- Skew is the latest leaf insertion less the earliest.
- The sign-off mean is the sign-off's own mean arrival of that clock at that corner
  (its ``clock_arrival`` figures), taken over the pins that are described below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Leaf registers
     - Frozen min, mean, max (ns)
     - Frozen skew (ns)
     - Frozen sign-off mean (ns)
     - ECO min, mean, max (ns)
     - ECO skew (ns)
     - ECO sign-off mean (ns)
   * - ``core_clk``
     - 8.695 ns
     - slow
     - 9,609
     - 2.711, 2.974, 3.097
     - 0.386
     - 2.973
     - 2.799, 3.079, 3.240
     - 0.441
     - 3.078
   * -
     -
     - fast
     -
     - 1.145, 1.278, 1.315
     - 0.171
     - 1.275
     - 1.181, 1.317, 1.353
     - 0.172
     - 1.314
   * - ``pix_clk``
     - 12.5 ns
     - slow
     - 1,324
     - 2.350, 2.519, 2.560
     - 0.211
     - 2.518
     - 2.380, 2.553, 2.593
     - 0.213
     - 2.553
   * -
     -
     - fast
     -
     - 0.988, 1.075, 1.089
     - 0.101
     - 1.070
     - 0.998, 1.085, 1.100
     - 0.102
     - 1.081
   * - ``fab_clk``
     - 10.0 ns
     - slow
     - 963
     - 2.241, 2.428, 2.492
     - 0.251
     - 2.428
     - 2.298, 2.484, 2.537
     - 0.239
     - 2.484
   * -
     -
     - fast
     -
     - 0.957, 1.037, 1.062
     - 0.105
     - 1.034
     - 0.977, 1.057, 1.091
     - 0.114
     - 1.054

The tree feeds each SRAM's clock pin and the enable register of its tap gate from an
early tap, so that the SRAMs' input hold times are met without delay cells. Each
SRAM's clock passes its own gate, which is shut while the SRAM is not selected. The
lead is the ``core_clk`` leaf mean less the insertion at the SRAM's clock pin. The
root gates' enable registers sit on the trunk at about the leaf mean and are listed
apart only because they feed a gate. The pixel and fabric clocks' root gate enable
registers (one each) lie inside their leaf ranges.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - Count
     - Frozen slow (ns)
     - Frozen fast (ns)
     - ECO slow (ns)
     - ECO fast (ns)
   * - SRAM clock pins
     - 10
     - 1.351 to 1.608
     - 0.548 to 0.654
     - 1.387 to 1.677
     - 0.559 to 0.678
   * - SRAM lead
     - 10
     - 1.366 to 1.623
     - 0.624 to 0.730
     - 1.401 to 1.692
     - 0.638 to 0.757
   * - tap gate enable registers and their lockup latches
     - 20
     - 1.191 to 1.441
     - 0.481 to 0.584
     - 1.224 to 1.506
     - 0.492 to 0.607
   * - root gate enable registers
     - 6
     - 2.959 to 2.978
     - 1.247 to 1.250
     - 3.082 to 3.097
     - 1.293 to 1.297

The sign-off's clock check reports two figures of its own for each design. Both are
for ``core_clk`` at the slow corner in functional mode, from the same parasitics as
our table, and both cover every register clock pin on the clock (9,635 pins, the
enable registers and their lockup latches included, the SRAM pins left out). It takes
each pin at the middle of its early and late arrival, as we do, but a lockup latch at
the falling edge that opens it.

- ``clock_latency_ns`` is their mean: 2.973 ns for the frozen design and 3.078 ns for
  the ECO. The 26 enable sinks move the mean by less than 0.005 ns, so it agrees with
  our leaf mean. Over our 9,609 leaf registers the sign-off's own arrivals give a
  mean of 2.976 ns and a maximum of 3.099 ns, and every leaf flip-flop agrees with
  our figure within 0.006 ns.
- ``clock_skew_ns`` is the latest pin less the earliest: 1.962 ns and 2.077 ns. The
  earliest pin is a lockup latch behind a tap gate enable register
  (``scan_lockup_tap_0_1``, at 1.137 ns and 1.165 ns at its falling edge). This
  figure is therefore the SRAM tap's lead plus the leaf spread. It is not a leaf
  skew, and the skew column above is the one to use for the chip's clock.

Earlier figures of release 1.0 measured other things:

- The hand-off's ``core_clk`` mean of 2.759 ns, with a range of 0.98 to 3.12 ns at the
  slow corner, comes from the session that writes the timing models. That session
  reads the flow's own extraction and the constraints without their driving cells,
  so the clock ports switch ideally. Our report on that input gives a leaf mean of
  2.762 ns, so the clock driver of the constraints adds 0.133 ns to the ``core_clk``
  mean (0.026 ns on ``pix_clk`` and 0.107 ns on ``fab_clk``). The range runs from the
  earliest early arrival (a tap gate enable register) to the latest late arrival
  over all clock pins.
- The clock check beside the release sign-off printed a ``core_clk`` mean of 3.103 ns
  and a skew of 2.016 ns. Those were the late arrivals of every flip-flop on the
  clock, tap gate enable registers included, with the flow's own extraction. That
  skew, too, was the tap's lead plus the leaf spread.
- With the flow's own extraction, which ``make check-clocks`` reads, the ``core_clk``
  leaf mean of the frozen design is 2.895 ns at the slow corner, 0.079 ns below the
  table, and its SRAM lead is 1.315 to 1.550 ns.

The timing models hold the latencies of their own session in their arcs, so the chip
must not add a latency of its own for the block's clock pins, and its own clock driver
adds to them in flat timing. A chip register that talks to a stream port should be
clocked near the block's mean for that clock, because the port budgets below count
from it. Note that the inputs' hold times at the pins follow the latency. Their
values per pin are in each model's tables.

Resets
------

``core_rst_n``, ``pix_rst_n`` and ``fab_rst_n`` are active low. Each is asserted
asynchronously and released through two synchronising stages of its own clock, so
the chip needs no synchroniser of its own. They may be asserted alone or together and
released in any order. Each must be held low for at least 16 cycles of the slowest
clock in use, which is 200 ns in functional mode and 640 ns in scan shift (interface
specification, Resets). With ``test_mode`` high the resets bypass their
synchronisers and reach the registers straight from the pins.

The constraints bound each reset pin by one period of its own clock in functional
mode and by the 40 ns shift period in scan shift, with no hold check.

Port budgets
------------

The block's constraints give each port the delay that the outside path may take,
counted from the clock edge at the block's registers' mean arrival. An input delay of
5.6 ns on ``s_frame_tdata``, for example, means that the data must arrive at the pin
no later than 5.6 ns after that edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Load (fF)
   * - frame stream
     - ``s_frame_*``
     - ``pix_clk``
     - 0.0 to 5.6
     - 0.0 to 5.6
     - 10
   * - tile input
     - ``s_tile_*``
     - ``fab_clk``
     - 0.0 to 5.0
     - 0.0 to 5.0
     - 20
   * - tile output
     - ``m_tile_*``
     - ``fab_clk``
     - 0.0 to 5.0
     - 0.0 to 5.0
     - 20
   * - results
     - ``m_result_*``
     - ``fab_clk``
     - 0.0 to 5.0
     - 0.0 to 5.0
     - 20
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 0.0 to 4.0
     - 0.0 to 4.0
     - 10

Every input is driven by an sg13g2_buf_4 in the constraints. Every stream input goes
to a register at the port and every output comes from one, so each port path inside
the block is one short hop. In functional mode ``test_mode`` and ``scan_en`` are held at 0.
In scan shift every port has 10 ns in and out against the 40 ns period, and both are
held at 1.

The constraints take the mean arrival from the sign-off command's SDC helper. Without
it, ``-clock`` and the clock's name count from the clock pin instead, which shifts each
budget by the mean latency in the table above.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal1, as 26 vertical straps each, 5 um wide,
from y = 11.12 to 1742.80 um. ``VSS`` straps are centred at x = 35.28 + 100.8 k um and
``VDD`` straps at x = 85.68 + 100.8 k um, for k = 0 to 25. The block has one supply.
The SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD`` inside.

Inside, the Metal1 rails drop straight to the TopMetal1 straps through via stacks.
Over each SRAM, Metal5 straps 2 um wide at a 15 um pitch cross its Metal4 supply pins
and join TopMetal1. Signals use Metal2 to Metal5. TopMetal2 is left to the chip.

The chip runs horizontal TopMetal2 straps across the block and joins each
TopMetal1 strap of the same net where they cross. The sign-off feeds the block at a
pitch of 150 um for each net, ``VDD`` and ``VSS`` alternating 75 um apart, so the
chip's straps must cross at that pitch or closer:

- ``VDD`` at y = 89.46 + 150 k um, for k = 0 to 10
- ``VSS`` at y = 164.46 + 150 k um, for k = 0 to 10

The block's limit for static IR drop is 3% of the supply on each rail, measured from
those crossings. The release sign-off of record R09 measured 0.081% on VDD and 0.134% on VSS
for the frozen design, and 0.081% and 0.140% for the ECO. The chip's own drop from its
pads to the crossings adds to it, so the chip must share its limit out between its
grid and the block's 3%.

What is not signed off
----------------------

Both designs are signed off on their own kit setups by one clean ``make signoff`` with
``--release`` at commit 42bec0d (record R09): ``SIGNOFF PASS efov`` on the kit as
installed and ``SIGNOFF PASS efov_eco`` on the kit update, with ``signoff/pending``
empty. Both pass the project's own checks, idle power included (10.1% and 10.3% of
full load).

The hand-off has its own limits:

- The timing models leave out exceptions given with ``-through`` or ``-to``, so they
  may be too tight where a port path crosses between clocks (``scan_in`` into pixel or
  fabric registers).
- The abstract blocks TopMetal1 over the whole outline, the supply straps included.
  A chip grid that joins the straps with TopVia2 from TopMetal2 is not affected.
- The block has no metal fill. The deck's density rules fail on it (107 markers,
  record R07), so the chip's fill must cover the block's area, TopMetal2 included.
- The deck's extra rules, which the sign-off leaves out, fail on both layouts with
  10,240 ``metal1_pin_Offgrid`` markers each, all of them on Metal1 pin shapes inside
  the kit's own SRAM layouts (record R09). The chip's DRC will show the same markers
  in every instance of these SRAMs.
- The chip's own IR drop up to the feed points is not checked here.
