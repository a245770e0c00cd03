R01: lane count from the first synthesis
========================================

The whole engine was synthesized at 1, 2 and 3 lanes with the same script, constraints
and clock (8.695 ns), and placed on the first floorplan (flow runs ``lanes1``, ``main``
and ``lanes3``). The RTL was the working tree just before commit c80ca6b, when some
units were not yet committed. Cells as placed are the placed standard-cell instances
without fill, decap, tie and antenna cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Registers
     - Cells as placed
     - Cell and macro area (um2)
   * - 1
     - 67,859
     - 11,856
     - 74,978
     - 2,381,419
   * - 2
     - 83,807
     - 12,983
     - 91,484
     - 2,577,142
   * - 3
     - 97,407
     - 13,812
     - 106,452
     - 2,740,967

Every count lies far above the target of about 32,000, and each lane adds about 16,000
cells. By the plan's rule the lane count nearest the target is chosen, so ``LANES`` is 1.
At one lane the testbench passes every registering run with an iteration of 8,186 to
8,198 lane cycles (limit 8,600) and a turnaround of 95 to 96 cycles (limit 128).

The units were also synthesized one by one at their default parameters, to find where
the plan's estimates went wrong (cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - ``lane_fetch`` (2 lanes)
     - 3,000
     - 17,168
   * - ``solver``
     - 4,000
     - 10,101
   * - ``tile_blend``
     - 1,500
     - 9,325
   * - ``lane`` (each)
     - 8,000
     - 7,746
   * - ``warp_agen``
     - 1,200
     - 6,438
   * - ``frame_rx``
     - 900
     - 5,682
   * - ``pyr_build``
     - 1,800
     - 4,449
   * - ``lane_tree`` and ``acc_bank``
     - 2,800
     - 5,686
   * - ``tile_rx``, ``tile_tx``, ``result_tx``
     - 2,500
     - 8,544

The fetch unit's word windows and byte selection, the solver's bit-exact normalisation
of 48-bit sums, and the stream ends' FIFOs and skid registers are the largest overruns.
The size target stays open in signoff/pending with this figure.
