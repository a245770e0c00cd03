R33: tie cells beside their loads (release 1.4)
===============================================

Record R31 found the scan lockup latches of the SRAM clock taps far from their tie
cells, because the clock tree step moves each latch to its SRAM's clock pin and left
its tie cell where placement had put it. We first wrote a check of every tie net and
then fixed the flow.

Check
-----

``scripts/tie_nets.py`` reads the DEF and the kit's LEFs, and takes for each net
driven by a tie cell the longer of its routed wire and the reach from the tie cell's
pin to its farthest load pin. A net whose loads are all standard-cell pins is held to
50 um. A net with an SRAM pin among its loads is held to 70 um, the 40 um halo plus
30 um, and listed apart, since its tie cell can't stand inside the halo (design review
R28). ``make check-ties``, ``eco-check-ties`` and ``metal-check-ties`` run it on the
three layouts and join the own checks. Each has a ``-bad`` target that moves one
standard-cell tie cell 300 um away in a copy of the layout, and each of those fails.

On the three 1.3 layouts (the release build of 8d72041) the check fails:

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard-cell tie nets over 50 um
     - Longest
     - SRAM tie nets over 70 um
     - Longest
   * - frozen 1.3
     - 112 of 5,889
     - 1,301.9 um
     - 195 of 2,066
     - 213.7 um
   * - ECO 1.3
     - 112 of 5,889
     - 1,301.9 um
     - 195 of 2,066
     - 213.7 um
   * - metal 1.3
     - 105 of 5,886
     - 1,301.9 um
     - 195 of 2,066
     - 213.7 um

Three causes showed up, not one:

- ten lockup latch tie nets of 57 to 1,302 um (eight over 272 um), the fault of R31;
- 93 spare group tie nets of 50 to 97 um, each tie cell holding about seven inputs
  across a group of 30 um rows;
- the tie cells of SRAM pins and of the read registers' resets, about 2,700 made by
  the tie split after global placement, crowded into the rows past the halos where
  the read registers already stand, and slid up to 213.7 um along them (nine read
  register ties of 50.5 to 112 um, 195 SRAM ties over 70 um).

Fix
---

Commits 3668a69 and 44be624 change the flow so that no step leaves a tie cell far
from its load:

- Before global placement, each SRAM's clock gate and tap enable register are fixed
  at the free site nearest the SRAM's clock pin, so the lockup latch that scan
  stitching puts beside the register, and the tie cell that the tie split puts beside
  the latch, start there. A sink that the clock tree step still brings to the pin
  takes its tie cells along (10 on the 1.4 layout).
- Before global placement, the tied pins of the SRAMs and of the read registers (and
  of the port registers, which are fixed too) get tie cells of their own at the free
  site nearest them, fixed, so the placer keeps room for them. A bit's two test
  inputs of the same value share one, which takes the SRAM tie nets from 2,066 to
  1,366 and eases the channels between the banks.
- Each spare cell has a tie cell of its own beside it, in place of one per seven
  inputs across the group.
- After each legalization, a tie cell more than 8 um clear of its only load is
  moved beside it and legalized again, and after the last one a load still 25 um
  off joins another tie cell of the same value beside it (one on the 1.4 layout, a
  spare in a crowded channel).

Result
------

On the trial runs to routing, and on the 1.4 layouts of record R35:

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard-cell tie nets, longest
     - SRAM tie nets, longest
     - Over a limit
   * - trial ``t4`` (routed, no port registers fixed)
     - 6,703, 52.0 um
     - 1,366, 63.6 um
     - one spare tie net
   * - trial ``t6``, commit 3668a69 (routed)
     - 6,702, 32.4 um
     - 1,366, 68.6 um
     - none
   * - frozen 1.4
     - 6,660, 46.3 um
     - 1,366, 63.6 um
     - none
   * - ECO 1.4
     - 6,660, 46.3 um
     - 1,366, 63.6 um
     - none
   * - metal 1.4
     - 6,608, 46.3 um
     - 1,366, 63.6 um
     - none (52 spare tie nets without a load, not judged)

The spare tie net of ``t4`` stood in a crowded channel, where legalization had parted
the tie cell from its spare cell by 50 um. The rejoin after the last legalization is
its cure.

Length bounds the coupling but not all of it. The noise bound of the tie-net class
(``make noise-bound``, ``noise-bound-eco``, ``noise-bound-metal``, on the parasitics of
the whole sign-off runs) no longer reads a lockup latch tie over half the supply, but
reads the reset ties of the port registers now fixed at the stream pins, beside the
wires of the idle bus data:

.. list-table::
   :header-rows: 1

   * - Design
     - Tie nets over half the supply
     - Worst
   * - frozen 1.3
     - 2
     - 0.658 (lockup latch)
   * - frozen 1.4
     - 3
     - 0.529 (``u_frame_rx`` port register reset)
   * - ECO 1.4
     - 6
     - 0.549 (``u_frame_rx`` port register reset)
   * - metal 1.4
     - 6
     - 0.549 (``u_frame_rx`` port register reset)

The router judges these nets with their driver and flagged none on any design.
