Integration notes
=================

The engine is one flat hard block, ``efov``, in IHP SG13G2. It holds all its logic and
its ten SRAMs, runs on three mutually asynchronous clocks with a reset each, and talks
to the chip over four AXI4-Stream ports and the scan ports. The chip feeds it from
TopMetal2, which the block leaves free, and routes no signal over it below TopMetal2.

Three designs are handed off, with the same outline, pins, macros and supply grid:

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
   * - metal revision
     - the kit update
     - ``handoff/metal/``, see the last section

The ECO is the frozen database with every delay cell replaced by buffers and its
timing repaired under the updated views, so it differs from the frozen design only in
buffers, their sizes and the wires of the nets they touch. Each design is signed off
on its own kit setup (README). The figures on this page are those of release 1.6:
the hand-off views of flow run ``main`` of the main checkout, made again at commit
502da6e with the layouts of commit 9de2ec8, and the whole sign-off runs with
``--record`` on that build (record R42), unless a figure names another run. Release
1.6 has the layouts and views of release 1.5, since its RTL differs in one check alone
(record R42). Release 1.5 is a new layout of the RTL with the port mends of record
R39. Its outline, pins, pin order, macro places and supply straps equal
those of releases 1.1 to 1.4 (record R40), and the views of all three designs have the
same pin order (``make handoff`` compares them).

Views
-----

``make handoff`` builds the frozen design's views from the run's final database into
``build/flow/$(RUN)/handoff/frozen/``, and the ECO's and the metal revision's from
their databases and the kit update's extraction rules into
``build/flow/$(RUN)/handoff/eco/`` and ``handoff/metal/``. It then reads each netlist
back with Yosys, and each abstract, timing model and pin order back in OpenROAD, and
fails unless all of them carry exactly the netlist's ports with the same directions.
The ECO's and the metal revision's pin orders must equal the frozen one. It then holds the timing
models to the order of their corners: at every point of every delay table (clock to
output and clock tree paths), the fast model must lie below the typical one and the
typical one below the slow one. A model written with several corners loaded takes
the slow corner's delays and would hide hold misses at the chip; ``make
handoff-check-bad`` shows the check failing on a copy whose fast model is the slow
one. On the views of releases 1.5 and 1.6 the smallest margins are 0.191 ns (fast
below typical) and 0.338 ns (typical below slow) for the frozen design, and 0.198 ns
and 0.350 ns for the ECO and for the metal revision.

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

The die is 2437.92 x 1625.40 um (3:2) with its origin at the lower left corner. The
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
     - y 865.20 to 1018.08
     - frame stream, ``pix_clk``, ``pix_rst_n``
   * - east
     - Metal3
     - 173
     - y 442.68 to 1185.24
     - tile output, tile input, results, ``fab_clk``, ``fab_rst_n``
   * - south
     - Metal2
     - 20
     - x 802.56 to 906.24
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, scan chains
   * - north
     -
     - 0
     -
     -

From the bottom up, the east edge holds ``m_result_*``, ``fab_clk`` at y = 871.92 um,
the tile output's control pins and ``m_tile_tdata``, then ``fab_rst_n`` with the tile
input's control pins, and ``s_tile_tdata`` at the top. The west edge holds
``pix_rst_n``, ``s_frame_tready`` and ``s_frame_tvalid``, ``pix_clk`` at
y = 895.44 um, ``s_frame_tdata``, and ``s_frame_tuser`` and ``s_frame_tlast`` at the
top. Each data bus is placed in bit order at a pitch of 0.84 um, its highest bit
lowest. ``core_clk`` sits at x = 853.44 um and ``core_rst_n`` beside it, in the gap
between the two columns of SRAMs through which the clock trunk enters.

Every signal pin stands where the pin placer put it for release 1.4. The placer's
choice follows the netlist, and the netlist of release 1.5 moved most fabric pins in a
first layout, so the flow now places each pin from ``flow/pin_positions.tcl``,
generated from the 1.4 layout, and stops if a port has no position there (record
R40). The ``efov.pins`` and ``efov.lef`` of the hand-off are the reference, and the
ECO's and the metal revision's pins equal the frozen design's.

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
and fast corners. The leaf figures come from the project's clock report (the script
behind ``make check-clocks``) on the frozen release layout, with the flow's own
extraction. The report measures them as follows:

- A register's insertion is the middle of its early and late arrival of the rising
  clock edge, with the clock ports driven as the constraints say. This takes the 5%
  derates out again.
- Leaf registers are all flip-flops and latches on the clock except the enable
  registers of the RTL's own clock gates (root gates and SRAM tap gates) and the
  lockup latches that follow them in a scan chain. The spare groups' flops are among
  them: they hang on the root-gated trees like any register.
- Skew is the latest leaf insertion less the earliest.

The sign-off reference is the arrival, in the sign-off's own timing run with the
parasitics it extracts, of the register that it names nearest to the clock's mean
arrival (``reference`` in its timing tables, functional mode). The port budgets count
from that arrival. The leaf figures of the ECO and the metal revision were not
measured for this release.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Corner
     - Leaf registers
     - Frozen min, mean, max (ns)
     - Frozen skew (ns)
     - Sign-off reference, frozen (ns)
     - Sign-off reference, ECO (ns)
     - Sign-off reference, metal revision (ns)
   * - ``core_clk``
     - 8.695 ns
     - slow
     - 6,594
     - 2.376, 2.674, 2.782
     - 0.406
     - 2.718
     - 2.784
     - 2.784
   * -
     -
     - fast
     -
     - 1.008, 1.117, 1.145
     - 0.137
     - 1.179
     - 1.204
     - 1.204
   * - ``pix_clk``
     - 12.5 ns
     - slow
     - 797
     - 2.310, 2.516, 2.573
     - 0.262
     - 2.520
     - 2.554
     - 2.554
   * -
     -
     - fast
     -
     - 0.955, 1.051, 1.070
     - 0.115
     - 1.073
     - 1.084
     - 1.084
   * - ``fab_clk``
     - 10.0 ns
     - slow
     - 844
     - 2.365, 2.534, 2.610
     - 0.245
     - 2.535
     - 2.569
     - 2.568
   * -
     -
     - fast
     -
     - 0.995, 1.064, 1.096
     - 0.101
     - 1.079
     - 1.089
     - 1.089

The tree feeds each SRAM's clock pin and the enable register of its tap gate from an
early tap, so that the SRAMs' input hold times are met without delay cells. Each
SRAM's clock passes its own gate at the macro, which is shut while the SRAM is not
selected. The taps of the eight frame banks start at copies of the banks' root gate
and those of the two tile SRAMs at a copy of the blender's, so a tap is quiet while
its banks are shut. The lead is the ``core_clk`` leaf mean less the insertion at the
SRAM's clock pin. The root gates' enable registers sit on the trunk near the leaf
mean and are listed apart only because they feed a gate.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` sinks
     - Count
     - Frozen slow (ns)
     - Frozen fast (ns)
   * - SRAM clock pins
     - 10
     - 1.169 to 1.432
     - 0.484 to 0.590
   * - SRAM lead
     - 10
     - 1.242 to 1.505
     - 0.527 to 0.633
   * - tap gate enable registers and their lockup latches
     - 20
     - 0.986 to 1.265
     - 0.408 to 0.515
   * - root gate enable registers
     - 6
     - 2.557 to 2.652
     - 1.073 to 1.097

The sign-off's clock check reads every register clock pin, the early tap gate enable
registers and their lockup latches among them, so its skew is the SRAM tap's lead
plus the leaf spread and not a leaf skew; the skew column above is the one to use for
the chip's clock. Record R12 explains the clock figures of release 1.0 in the same
terms.

The timing models hold the latencies of their own session in their arcs, so the chip
must not add a latency of its own for the block's clock pins, and its own clock driver
adds to them in flat timing. The models' sessions give a mean ``core_clk`` latency of
1.105, 1.657 and 2.635 ns at the fast, typical and slow corners for the frozen design,
1.125, 1.694 and 2.697 ns for the ECO and 1.125, 1.694 and 2.698 ns for the metal
revision, from the extraction of the views with ideal clock ports. A chip register
that talks to a stream port should be clocked near the block's mean for that clock,
because the port budgets below count from it. Note that the inputs' hold times at the
pins follow the latency. Their values per pin are in each model's tables.

Resets
------

``core_rst_n``, ``pix_rst_n`` and ``fab_rst_n`` are active low. Each is asserted
asynchronously and released through two synchronising stages of its own clock, so
the chip needs no synchroniser of its own. They may be asserted alone or together and
released in any order. Each must be held low for at least 16 cycles of the slowest
clock in use, which is 200 ns in functional mode and 640 ns in scan shift (interface
specification, Resets). With ``test_mode`` high the resets bypass their
synchronisers and reach the registers straight from the pins.

A core reset with no output packet open gives the fabric no sign of itself, and frame
numbers start again at 1. After a core reset the fabric must send no tile or end
packet of a frame from before it, and the next result packet carries the first flag
(interface specification, Resets).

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

``VDD`` and ``VSS`` are pins on TopMetal1, as 24 vertical straps each, 5 um wide,
from y = 11.12 to 1614.28 um. ``VSS`` straps are centred at x = 35.28 + 100.8 k um and
``VDD`` straps at x = 85.68 + 100.8 k um, for k = 0 to 23. Eight ``VSS`` straps
(x = 841.68 um and the seven from x = 1748.88 um east) run from y = 10.71 to
1614.69 um instead. A further ``VDD`` strap at x = 854.44 um, in the strips' column
gap, stands in four pieces (y = 11.12 to 174.51, 188.37 to 469.35, 1163.61 to 1444.59
and 1450.89 to 1614.28 um). The block has one supply. The SRAMs' array supply
(``VDDARRAY!``) is joined to ``VDD`` inside.

Inside, the Metal1 rails drop straight to the TopMetal1 straps through via stacks.
Over each SRAM, Metal5 straps 2 um wide at a 15 um pitch cross its Metal4 supply pins
and join TopMetal1. Signals use Metal2 to Metal5. TopMetal2 is left to the chip.

The chip runs horizontal TopMetal2 straps across the block and joins each
TopMetal1 strap of the same net where they cross. The sign-off feeds the block at a
pitch of 150 um for each net, ``VDD`` and ``VSS`` alternating 75 um apart, so the
chip's straps must cross at that pitch or closer:

- ``VDD`` at y = 100.2 + 150 k um, for k = 0 to 9
- ``VSS`` at y = 175.2 + 150 k um, for k = 0 to 9

The block's limit for static IR drop is 3% of the supply on each rail, measured from
those crossings. The sign-off of record R42 measured 0.121% on VDD and 0.107% on VSS
for the frozen design, 0.127% and 0.111% for the ECO, and 0.127% and 0.111% for the
metal revision. The chip's own drop from its pads to the crossings adds to it, so the chip
must share its limit out between its grid and the block's 3%.

What is not signed off
----------------------

The three designs of release 1.6 went through whole sign-off runs with ``--record``,
each on its own kit setup (record R42). The frozen design gives ``SIGNOFF PASS efov:
29 passed`` on the kit as installed; on the kit update the ECO gives ``SIGNOFF PASS
efov_eco: 30 passed`` and the metal revision ``SIGNOFF PASS efov_metal: 30 passed``.
The release run, ``make signoff SIGNOFF_FLAGS=--release`` at commit 4582bc8, then
gave ``SIGNOFF PASS efov: 30 passed``, ``SIGNOFF PASS efov_eco: 31 passed`` and
``SIGNOFF PASS efov_metal: 31 passed``. The setup slack is +0.486 ns, +0.274 ns and
+0.273 ns, as in release 1.5.

All three designs pass the project's own checks beside them, timing with fill
included. Idle power is 14.2%, 14.3% and 14.3% of full load (4.037 of 28.357 mW, 4.142
of 29.009 mW and 4.144 of 29.041 mW), inside the limit of 15% and over the aim of 11%
(record R40 gives the cause). With the fill as a grounded net it is
14.4% on each (record R41).

The density configurations of all three designs run apart from the main runs, because
TopMetal2 is the chip's and its rule (``TM2.c``) stands in ``signoff/pending``. Their
1.5 results pass every rule but ``TM2.c`` on all three designs, the strict antenna
check finds no marker on any, and the deck's extra rules pass on all three (record
R41).

The hand-off has its own limits:

- The timing models leave out exceptions given with ``-through`` or ``-to``, so they
  may be too tight where a port path crosses between clocks (``scan_in`` into pixel or
  fabric registers).
- The abstract blocks TopMetal1 over the whole outline, the supply straps included.
  A chip grid that joins the straps with TopVia2 from TopMetal2 is not affected.
- Releases 1.2 to 1.6 fill every layer but TopMetal2 (below), and the chip fills
  only TopMetal2 over the block. Release 1.1 had no fill, and a chip that takes it
  must fill its whole area.
- The deck's extra rules run through the sign-off command on the three release
  layouts, with the kit's SRAMs as black boxes (record R41). The chip's own DRC reads
  the SRAMs' layouts, which these runs do not.
- The reset tie nets of a few stream input registers, which stand at their pins, have
  a noise bound over half the supply: 2 nets up to 0.511 of the supply on the frozen
  design, 5 nets up to 0.530 on the ECO and on the metal revision (record R41). The
  router judged them with their driver and flagged none. A glitch there would clear
  one bit of a stream input register.
- The chip's own IR drop up to the feed points is not checked here.

Fill and protected nets
-----------------------

The block's GDS carries its own fill in its top cell: Activ and GatPoly in the macro
halos, channels and core margin, Metal1 to Metal5 and TopMetal1 everywhere the kit's
fill spacing allows, Metal5 and TopMetal1 also over the SRAMs. It draws nothing on
TopMetal2, so the chip must fill TopMetal2 over the block and everything outside it. The
LEF abstract and the DEF carry no fill. Fill keeps 1 um clear, on their own and the
neighbouring metal layers, of the wires of the nets that a first fill, taken as a
grounded net, leaves with less than 0.1 ns of setup slack (records R21 and R34). Each
design takes its list from its own first fill. The frozen design has none (its worst
setup under the first fill is +0.148 ns), the ECO has 419 nets (14,025 wire shapes) and
the metal revision 439 nets (14,627 wire shapes, record R41). Ports held by case
analysis (``scan_en``, ``test_mode``) are left out of the list (record R26). A chip fill
over the block must stay off TopMetal1 and below, which the block has filled. The metal
revision's fill below Metal1 is the ECO's, shape for shape.

The table gives the density of the release 1.5 layouts. The global figures come from
the sign-off's density configurations and the worst windows from ``make
density-windows``, ``density-windows-eco`` and ``density-windows-metal``. The kit's
floors are 35% global on Activ and Metal1 to Metal5, 25% on TopMetal1 and TopMetal2,
and 25% in every 800 um window. GatPoly is 18.24% on each against 15%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global: frozen, ECO, metal revision
     - Worst 800 um window: frozen, ECO, metal revision
   * - Activ
     - 36.80%, 36.81%, 36.81%
     - 36.09%, 36.10%, 36.10%
   * - Metal1
     - 36.35%, 36.35%, 36.35%
     - 31.63%, 31.65%, 31.65%
   * - Metal2
     - 37.64%, 37.42%, 37.41%
     - 28.71%, 28.63%, 28.63%
   * - Metal3
     - 37.43%, 36.51%, 36.48%
     - 27.43%, 26.60%, 26.60%
   * - Metal4
     - 40.83%, 39.56%, 39.53%
     - 29.65%, 28.11%, 28.11%
   * - Metal5
     - 45.92%, 44.70%, 44.58%
     - 30.83%, 29.04%, 29.05%
   * - TopMetal1
     - 47.44%, 45.08%, 45.05%
     - none
   * - TopMetal2
     - 0%, 0%, 0% (the chip's)
     - none

Every worst metal window is (400,400)-(1200,1200) um. There Metal3 keeps 2.43 points
over its floor on the frozen design and 1.60 on the ECO and on the metal revision, so
a later metal change there must check density first.

Reset, ``test_mode``, clock nets above the leaf level and the synchronisers' inputs
are routed with a non-default rule of twice the layer spacing (record R19), and no
protected net is flagged by the router's noise analysis in any design (7,931 nets in
the frozen design, 7,956 in the ECO and in the metal revision, record R41).

In release 1.3 seven scan lockup latches on SRAM clock taps were tied high through tie
cells 272 to 714 um away (record R31). This was fixed in release 1.4 (record R33).
Every tie cell now stands beside its loads. On all three designs no tie net to
standard-cell pins is longer than 46.3 um against a limit of 50 um, and no tie net to
SRAM pins longer than 63.6 um against 70 um.

The sign-off's timing does not see the fill. With the fill as a grounded net, the
upper bound for floating fill, the frozen design keeps +0.148 ns of setup, the ECO
+0.192 ns and the metal revision +0.193 ns (record R41). Chip timing that
reads the block's parasitic files reads them without fill.

Spare cells and the metal revision
----------------------------------

Releases 1.5 and 1.6 hold 84 spare groups in the base layers of every design (record
R27 gives their plan). Each group is one clock gate, two scan flops with asynchronous
reset and twelve logic cells, each but the gate followed by a tie cell of its own,
packed within about 30 um of its site:

.. list-table::
   :header-rows: 1

   * - Instances
     - Cell
   * - ``spare_NN_flop_0``, ``spare_NN_flop_1``
     - ``sg13g2_sdfrbpq_1``
   * - ``spare_NN_gate``
     - ``sg13g2_slgcp_1``
   * - ``spare_NN_nand_0``, ``spare_NN_nand_1``
     - ``sg13g2_nand2_1``
   * - ``spare_NN_nor_0``, ``spare_NN_nor_1``
     - ``sg13g2_nor2_1``
   * - ``spare_NN_inv_0``, ``spare_NN_inv_1``
     - ``sg13g2_inv_1``
   * - ``spare_NN_and``, ``spare_NN_or``, ``spare_NN_mux``, ``spare_NN_xor``, ``spare_NN_aoi``
     - ``sg13g2_and2_1``, ``or2_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1``
   * - ``spare_NN_buf``
     - ``sg13g2_buf_4``
   * - ``spare_NN_tie_0`` to ``spare_NN_tie_13``
     - ``sg13g2_tielo``

Every register of the block is within 200 um (Manhattan) of a complete group: 181.7 um
at most in the core rows and 148.4 um in the pyramid channels on the frozen layout of
flow run ``main`` (``make check-spares``). Three groups stand in each pyramid channel
and in the tile pair's channel, denser groups over the sequencer, configuration and
stream units, and a cover elsewhere. ``spares.rpt`` of the run lists each group's site,
kind, root gate and reset.

A group's clock gate is a sink of one of the root-gated clock trees (``u_cg_*``), its
test enable is on the ``scan_en`` tree, and its enable comes from the group's second
flop, which resets to 0 and loads 0. The flops' resets are on the reset tree of their
own clock, their scan enables on the ``scan_en`` tree, their data and scan inputs and
every logic input on the group's tie cells, and their outputs open. The flops stand
outside the scan chains. In functional mode and in idle the spares see no clock edge,
and in shift mode their flops load zeros. A metal fix that uses a group's flops moves
the gate's enable to a driver of its own (the metal revision uses a spare inverter
whose input stays tied), so the fix adds no load to any clock, reset or scan enable
leaf. Every spare is held against repair in the flow and in the ECO.

The metal revision is the kit-update ECO's layout with one change of function made on
the spares by metal only. It is a third design with its own views:

.. list-table::
   :header-rows: 1

   * - Design
     - Kit setup
     - Views
   * - metal revision
     - the kit update
     - ``handoff/metal/``

Its interface differs from the other two in result word 0 only: bits 22:20 report
which levels ended on a singular system (bit 20 quarter, 21 half, 22 full
resolution), and bit 17 stays their OR. In the other designs bits 22:20 are 0. Its
outline, pins, pin order, macros, supply grid and every layer below Metal1 equal the
ECO's (``make metal-check-base``), and its pin order equals the frozen design's.
