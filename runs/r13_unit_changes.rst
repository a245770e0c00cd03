R13: area recovery by unit
==========================

Release 1.1 cuts the RTL unit by unit, on the size report of record R10 and the plan's
section on the area recovery. Each unit was changed on a branch of its own, passed its
unit bench, every locked case and the capture margin probe there, and was then merged
and checked again on ``main`` together with the units before it. The cells below come
from ``make size-report`` at each merge commit (synthesis with every module kept, the
release synthesis settings, ``LANES`` = 1), so a step's saving is the difference to the
row above. The flat synthesis of the last row gives 46,685 cells.

.. list-table::
   :header-rows: 1

   * - Commit
     - Step
     - Cells
     - Registers
     - Cell area (um2)
   * - 8f38906
     - release 1.0 RTL with the ready reset fix
     - 68,638
     - 11,912
     - 1,120,275
   * - cc4a5e0
     - blender
     - 65,829
     - 11,154
     - 1,064,406
   * - 7b3a505
     - stream ends, FIFOs and pyramid builder
     - 62,499
     - 10,096
     - 991,243
   * - 6aa5d6b
     - fetch unit
     - 53,047
     - 9,291
     - 877,035
   * - 5965011
     - solver
     - 51,014
     - 9,140
     - 853,651
   * - 5665276
     - lane, lane tree, accumulators and warp generator, with the lane's clearing of
       J3 and the error
     - 47,157
     - 7,988
     - 773,092

By unit (cells as the size report groups them, without R10's sharing of the top-level
cells among the units):

.. list-table::
   :header-rows: 1

   * - Unit
     - 8f38906
     - 5665276
     - Registers before
     - Registers after
   * - fetch
     - 12,185
     - 5,168
     - 2,249
     - 1,455
   * - solver
     - 11,359
     - 9,072
     - 956
     - 799
   * - lane, lane tree and accumulators
     - 12,823
     - 9,803
     - 1,354
     - 626
   * - blender
     - 7,234
     - 4,297
     - 1,527
     - 796
   * - warp generator
     - 6,644
     - 5,423
     - 691
     - 228
   * - pyramid builder
     - 4,847
     - 3,571
     - 959
     - 680
   * - frame input
     - 2,154
     - 1,419
     - 1,373
     - 801
   * - tile input, tile output and results
     - 4,399
     - 3,346
     - 1,862
     - 1,662
   * - top-level logic
     - 4,042
     - 2,099
     - 0
     - 0

The accumulators grew from 3,537 to 7,461 cells because at one lane the nine products
now go straight into them and synthesis merges the multipliers into the adds; the lane
fell from 8,525 to 2,342 and the lane tree to nothing.

Cycles and decisions
--------------------

Every locked case passes on the merged RTL. The full-resolution iteration is 8,183 to
8,187 lane cycles (release 1.0: 8,186 to 8,198, limit 8,600) and the turnaround 90 to
91 cycles (95 to 96, limit 128). The capture margin probe gives the same decisions and
the same single drop in every case. Its smallest distances, release 1.0 against the
merged RTL:

.. list-table::
   :header-rows: 1

   * - Case
     - Decisions, drops
     - Release 1.0
     - 5665276
   * - ``sweep``
     - 32, 0
     - 42
     - 42
   * - ``workload``
     - 6, 0
     - 43
     - 42
   * - ``settings``
     - 10, 0
     - 43
     - 43
   * - ``texture``
     - 4, 0
     - 44
     - 43
   * - ``config_between``
     - 3, 0
     - 44
     - 44
   * - ``backpressure``
     - 3, 0
     - 49
     - 47
   * - ``resets_alone``
     - 11, 0
     - 58
     - 57
   * - ``drop``
     - 8, 1
     - 23
     - 24
   * - ``notiles``, ``resets_abort``, ``resets_together``
     - 2, 18, 12 and no drop
     - 1,593 and more
     - 1,592 and more

No edge near a decision moved by more than three cycles.

The changes
-----------

- Blender: one output register with reads replayed after back-pressure instead of a
  four-beat queue, two old-word entries at one lane (derived from the six-cycle refill
  against the eight cycles the words held last), a two-stage blend, and state that
  duplicated the job header removed. Blend cycles per frame changed by +1 to -52.
- Stream ends: each FIFO side counts its quiet time in a 5-bit counter, the frame FIFO
  has eight entries now that the pyramid builder's pause is five cycles (its unit
  bench shows eight entries and the skid ride out six cycles at the full pixel rate and
  fail at seven), and the tile input writes straight into its FIFO with ready held by
  the FIFO's free count. The tile output and result FIFOs keep eight entries: at four,
  a ``resets_alone`` decision moved by 52 cycles, and the result packet came late
  enough to change a locked reset case.
- Pyramid builder: one write register for both full-resolution banks, pixel-pair sums
  through the read-back wait, and only the used half of each read-back word.
- Fetch unit: rebuilt around the raster order, with a short line of beats, a ring of
  four current-image words a bank (bound asserted in every run), reference streams of
  two words in slots fixed by column, and no reset on data registers.
- Solver: one 26 x 24 product stage, the divisor and scaled updates on the operand A
  normaliser in its idle cycles, and sums that start from a set value, with every
  solve's cycle count unchanged.
- Lane, tree, accumulators and warp generator: a two-stage lane whose products are all
  zero for a cycle without a sample, so nothing downstream needs an enable, and row
  starts by addition on one setup multiplier.

Merging the datapath after the fetch unit showed one fault that neither branch had:
the fetch unit's taps and positions hold no reset now, so in a four-state run J3 and the
error of an idle cycle were unknown, and an unknown product reached the accumulators.
Ten of the eleven locked cases failed. The lane now clears J3 and the error for a
cycle without a sample, as it did the gradients (commit 5665276).

Tests added with the steps are in the unit benches. The sign-off's mutant check ran
once on each branch and passed its bars there. Its survivors in the changed units were
the blender's ``idle`` (killed by the blender bench's property), a FIFO pointer clear
without its hold (no zero-delay test can tell it apart) and the warp generator's output
register reset (killed by a new check in the warp generator bench). The merged RTL's
mutant run is part of the sign-off of the 1.1 layout. Equivalence was run only on the
solver's synthesized netlist on its branch. Power is measured on the layouts.

After this record
-----------------

The 5-bit quiet counter of the stream ends was taken back in commit 2d78e9b. Every RTL
run passed with it, but from an unknown start it left the quiet state only by the
simulator's choice of branch, and the four-state workload run of the synthesized
netlist kept ``s_frame_tready`` unknown after reset. The 16-bit shift register fills
with ones from any start. The flat synthesis of that commit, which is the frozen RTL of
release 1.1, gives 47,016 cells and 8,078 registers; every locked case passes on it with
the same decisions, and the capture margin probe gives the same smallest distances (42
after a release, 24 after a need).
