Solver schedule
===============

The solver takes the nine accumulated sums of an iteration, solves the 3 x 3 system by
Cramer's rule and updates ``tx``, ``ty`` and ``th``. It then forms cos and sin of the
new angle for the warp generator. After the last iteration of a frame it composes the
frame's pose in the mosaic. The arithmetic is bit exact and is given in the interface
specification (Registration, and Pose in the mosaic). This note fixes how it is
scheduled, cycle by cycle, on a single multiplier.

Structure
---------

- One multiply-accumulate unit (``solver_mul``) takes a 26-bit operand A and a 24-bit
  operand B and has three register stages: operands, product, sum. An issue in cycle
  t is in the sum register in cycle t + 3. Each issue either starts a new sum or adds
  to the running one, and can subtract its product. A new sum starts from zero or
  from a value given in the cycle before its first product lands. Every
  multiplication of the solver and of the pose composition goes through it.
- The registers of the unit load in every cycle. Outside an issue operand B is zero,
  so the sum adds a zero product and keeps its value. Every product and running sum
  stays below 2^48 in magnitude, so the product and the sum are 49 bits wide.
- The operands are normalised as they are issued. Operand A is normalised from five
  sums (h11, h12, h13, h22, h23), the six raw cofactors and the three numerators.
  Operand B is normalised from seven sums (h11, h12, h13, h33, b1, b2, b3). A square
  takes operand B from the normaliser of A, and so does each scaling by the
  reciprocal, whose operand A is the reciprocal itself. The numerators n1, n2 and n3
  are written into the registers of c11, c12 and c13, whose last products have been
  issued by then (cycles 23, 26 and 29).
- The normaliser of A also aligns the determinant for the divider in cycle 22 and
  takes the window of each scaled update in cycles 51 to 53. No issue needs it then.
- One bit-length counter (``solver_blen``) works on the sum register. Each cofactor
  and numerator is ORed into a running magnitude as it lands, and the exponent of a
  set is formed in the cycle its last member is in the sum register. A second counter
  forms ``s1`` from the OR of the nine pre-scaled magnitudes, where sums with the same
  pre-scale are ORed before their one shift.
- The reciprocal ``r = 2^47 // d`` comes from a radix-2 restoring divider
  (``solver_recip``), one quotient bit a cycle. Because ``d`` lies in [2^23, 2^24), the
  quotient has exactly 25 bits and the first 23 dividend bits need no step.
- The scaled updates are not built at full width. Their low 13 bits come from the
  normaliser of A, and an overflow flag from the bit length of the product and the
  shift. A value that needs more than 13 bits is beyond both clamps, so the flag and
  sign decide it. A shift below 15 bits would reach below bit 0, but then every
  product other than zero has at least 23 bits and is flagged, so the window is
  taken from bit 0 and never used.
- Outside a registration the cofactor registers are free, so the pose composition
  keeps C1, S1 and f there as raw sums. The cos chain keeps th th in c22.

Registration iteration
----------------------

Cycle 0 is the cycle in which ``iter_start`` is high. ``level``, ``singular_log2``,
``conv_t``, ``conv_theta`` and the ``nvalid < 16`` test are latched then. The
accumulator bank must hold ``acc`` unchanged until ``iter_done``, because the sums are
read at issue time. In the table, operand A comes first, "new" starts a sum and a
minus sign subtracts the product.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Issue
     - Other work
   * - 0
     -
     - ``s1`` from the pre-scaled sums
   * - 1 to 12
     - h22 h33 new, -h23 h23, h23 h13 new, -h12 h33, h23 h12 new, -h22 h13,
       h11 h33 new, -h13 h13, h12 h13 new, -h23 h11, h22 h11 new, -h12 h12
     - c11 in cycle 5, c12 in 7, c13 in 9, c22 in 11, c23 in 13
   * - 14
     - ((h11 h22) >> 23) h33 new
     - the sum register holds h11 h22, the first product of c33
   * - 15
     -
     - c33 stored, ``s2`` from all six cofactors
   * - 16 to 18
     - c11 h11 new, c12 h12, c13 h13
     - bit length of pd stored in cycle 17
   * - 21
     -
     - ``e = blen(det)``, singular test
   * - 22
     -
     - ``d`` aligned by the normaliser of A, divider loaded
   * - 23 to 31
     - c11 b1 new, c12 b2, c13 b3, c12 b1 new, c22 b2, c23 b3, c13 b1 new, c23 b2,
       c33 b3
     - n1 stored in cycle 28, n2 in 31
   * - 23 to 47
     -
     - 25 divider steps
   * - 34
     -
     - n3 stored, ``sn`` from all three numerators
   * - 48 to 50
     - r (n3 >> sn) new, r (n1 >> sn) new, r (n2 >> sn) new
     -
   * - 51 to 54
     -
     - scaled windows (51 to 53), update and clamp th (52), tx (53), ty (54),
       convergence over 52 to 54
   * - 54
     - th th new
     -
   * - 57
     - th t2 new
     - th th kept, t2 = (th th) >> 16
   * - 60
     - (th t2) 43691 new, starting from 2^35
     -
   * - 63
     -
     - cosv and sinv stored
   * - 64
     -
     - ``iter_done`` high

Notes on the schedule:

- Cycles 19 to 21 carry no issue, so the determinant stays in the sum register for
  cycles 21 and 22. The normaliser of A then aligns it without a stored copy.
- The numerators and pd finish while the divider runs, so only the cofactors, the
  determinant, the divider, the three scalings and the cos/sin chain are on the path
  to ``iter_done``.
- ``th`` is scaled first because cos and sin depend on it.

A singular system is known in cycle 21 and acted on in cycle 32. The solver then
stops, leaves ``tx``, ``ty``, ``th``, ``cosv`` and ``sinv`` as they were, and raises
``iter_done`` with ``singular`` in cycle 33. The divider and the issued products of
that iteration are discarded.

Turnaround budget
-----------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - lane pipeline and tree drain into the accumulators
     - 20
   * - solver, ``iter_start`` to ``iter_done``, including cos and sin
     - 64 (33 on a singular system)
   * - new coordinates and first read
     - 12
   * - total
     - 96 of 128

This leaves 32 cycles of margin, against 16 in the plan's budget of 80 for the
solver. The cycle count is fixed by the schedule and does not depend on the data.

Pose composition
----------------

Cycle 0 is the cycle in which ``pose_start`` is high. The composition uses the current
``tx``, ``ty``, ``cosv`` and ``sinv``, which are the final ones of the registration, and
the stored pose. It writes the new pose in place, so ``pose`` is valid again only when
``pose_done`` is high. It is outside the turnaround.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Issue
     - Other work
   * - 1 to 4
     - Cp c new, Sp s, Sp c new, -Cp s
     - C1 stored in cycle 5, S1 in 7
   * - 6, 8
     - -C1 C1 new, starting from 3 x 2^28, -S1 S1
     - f stored in cycle 11
   * - 12, 13
     - C1 f new, S1 f new
     - C stored in cycle 15, S in 16
   * - 16 to 19
     - -C tx new, S ty, -S tx new, -C ty, each new sum starting from
       (o x 2^14 + 2^14 - 1) for its offset o
     - Ox stored in cycle 20, Oy in 22, each as the sum shifted right by 14
   * - 23
     -
     - ``pose_done`` high

``pose_first`` loads the starting pose (C = 16384, S = 0, Ox = 16256, Oy = 8064) in one
cycle. ``C`` and ``S`` are kept to 16 bits and ``Ox`` and ``Oy`` to 32 bits, with two's
complement wrap as in the model. Because ``floor((o 2^14 + 2^14 - 1 - x) / 2^14)``
equals ``o - floor(x / 2^14)``, the offsets need no adder of their own.

Widths
------

.. list-table::
   :header-rows: 1

   * - Value
     - Bits (signed)
     - Why it fits
   * - normalised sums, cofactors, numerators
     - 24
     - the common exponent leaves every bit length at 23 or below
   * - raw cofactor
     - 48 (49 for c11, c12 and c13, which also hold the numerators)
     - two products of at most 2^46
   * - determinant, numerator
     - 49
     - three products, below 3 x 2^46
   * - ``(h11 h22) >> 23``, ``th t2``
     - 25 (operand A)
     - at most 2^23
   * - reciprocal ``r``
     - 25 (unsigned, operand A)
     - 2^23 < r <= 2^24
   * - scaled product ``(n >> sn) r``
     - 49
     - at most 2^47
   * - operand A, operand B
     - 26, 24
     - the reciprocal, and the largest operand B (a normalised value)
   * - product and sum registers
     - 49
     - every product and running sum below 2^48

The scale shift ``E + 5`` lies in -67 to 7 and ``E + 14 - k`` in -64 to 12, because
``sn`` is at most 26 and ``e`` at least 1 when the determinant is positive.

Ports and handshakes
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``init``
     - in
     - pulse, sets tx = ty = th = 0, cosv = 16384, sinv = 0 and clears ``clamped``
   * - ``iter_start``, ``level``
     - in
     - pulse, starts an iteration on ``acc`` at ``level``
   * - ``singular_log2``, ``conv_t``, ``conv_theta``
     - in
     - configuration of the frame, latched at ``iter_start``
   * - ``acc``
     - in
     - accumulated system, held until ``iter_done``
   * - ``iter_done``
     - out
     - one-cycle pulse at the end of an iteration
   * - ``singular``, ``converged``
     - out
     - result of the last iteration, valid from ``iter_done`` to the next ``iter_start``
   * - ``clamped``
     - out
     - set when an update or a parameter is cut by its clamp, held until ``init``
   * - ``tx``, ``ty``, ``th``, ``cosv``, ``sinv``
     - out
     - parameters and rotation terms, valid with ``iter_done``
   * - ``pose_first``, ``pose_start``
     - in
     - pulses, load the starting pose or compose the next one
   * - ``pose_done``, ``pose``
     - out
     - one-cycle pulse, pose of the newest frame
   * - ``idle``
     - out
     - no work in progress and no pulse pending

The solver sits behind its own root clock gate. The gate must be open in every cycle
of an input pulse and while ``idle`` is low. ``idle`` stays low in the cycle of a done
pulse, so the pulse is cleared by a clock edge before the gate closes. An
``iter_start`` or ``pose_start`` that arrives while the solver is busy is ignored.

Verification
------------

The unit testbench drives the solver with records computed by the arithmetic model,
covering every level, well-conditioned systems over the whole range of scales, full
48-bit random sums, rank-deficient and near-singular systems at several singular
ratios, systems of fewer than 16 samples, steps and parameters beyond their clamps,
convergence, and pose compositions beyond a half turn. Every output is compared after
each ``iter_done`` and ``pose_done``. A second record file holds the edges of the
arithmetic: scaled updates shifted by less than 15 and more than 78 bits, and
``(h11 h22) >> 23`` at 2^23. The testbench counts the divisor alignments, the scaling
windows, the largest reciprocal and operands, and each cause of a singular system,
and fails if one is never taken. A 64-bit copy of the product and sum stages shows
that no record needs more than 49 bits. The testbench also checks that each pulse
lasts one cycle and that the iteration takes 64 cycles, or 33 on a singular system,
and prints the longest count.
