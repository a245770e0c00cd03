R39: four faults at the ports
=============================

Four legal inputs broke rules of the interface specification at the ports of the
frozen RTL (commit 43fd228, unchanged since 6937aca). The mends are in the pyramid
builder, the sequencer, the result port, the stream output port and the tile receiver,
merged at commits ee854d1 (pyramid builder) and 68a1138 (the others). The unit bench
``port_rules_tb`` drives each input at the top level with every clock at its rated
frequency, and the unit benches of the changed modules test each cause alone.

Faults and causes
-----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Seen before the mend
     - Cause
   * - back-to-back frames of one or two beats (Frame stream)
     - ``s_frame_tready`` low after 22 one-beat frames, after 93 beats of two-beat
       frames, and 11 beats into a complete frame behind one malformed and four
       truncated one-beat frames
     - the pyramid builder held a start mark one core cycle while a capture was open,
       so each truncation cost a core cycle on top of its beats
   * - a tile sent while the frame's result waits at the port (Result packet,
       Sharing)
     - 513 beats taken and the tile blended and returned with none of the eight result
       words taken
     - the sequencer left its result state when the eighth word entered the result
       FIFO, not when it left the port
   * - a tile of frame n + 1 right behind frame n's end packet (Tile streams)
     - 12 and 13 beats taken before frame n + 1 was sent
     - the tile port stayed open until the blender had handled the end packet
   * - a core reset after seven result words (Resets)
     - word 6, then one zero word with ``tlast``: eight words, the shape of a complete
       result
     - the port closed every open packet with one zero word
   * - a pixel reset while a capture waits, during a blend or with a fabric reset
       (capture table)
     - drop count 8 after four cut captures (expected 4); 2 with the pixel reset 50
       or 100 ns after a fabric reset (expected 1)
     - the builder's pixel-reset failure was formed under the pyramid clock gate and
       counted on the sequencer's gated clock, which could see it on two edges

Mends
-----

- A start mark that arrives while a capture is open ends that capture in its own cycle
  and opens the new one. Only the truncated capture's flush is cut, not the new
  capture's first full-resolution write, and a malformed one-beat start that also ends
  an open capture counts as a drop, so each ended capture counts one. The plan's
  derivation of the frame FIFO now covers the worst stream the interface allows.
- The builder samples the pixel-reset indication on its own clock and fails a capture
  only once it has seen it, so the failure lasts exactly one edge of a running clock.
  Every other pulse that crosses from one clock gate to another was read in the RTL and
  is held by an open gate or an assertion; no other was found that can be counted twice
  or missed (reading only, no test).
- The sequencer has a state that waits, after the packet is queued, until the result
  FIFO's write side counts every entry free. The result port pops the last word only
  when the fabric takes it, so that count is reached only once the packet has left. A
  fabric reset in that state loses the packet and the frame is not blended, as before.
  No new signal crosses a clock boundary: the wait reads the FIFO's synchronised read
  pointer.
- The tile port drops ready in the cycle that takes an end packet and stays closed
  until the blend ends. An end packet of another frame does not end the blend, so when
  the blender takes one, the core side lowers accept for four cycles to open the port
  again. The ready register's input now also reads ``s_tile_tvalid``, ``tuser``,
  ``tlast`` and bit 48 of the data (three gates from the pins).
- After exactly seven words, the result port's abort is a zero word without ``tlast``
  and then the zero word with ``tlast``. After fewer words it is one zero word with
  ``tlast``, as before. The interface specification now says that a result packet of
  other than eight words was aborted.

Tests
-----

Each test was run on the RTL before its mend and failed, and passes after it (seed 1
unless given).

.. list-table::
   :header-rows: 1

   * - Bench
     - Before the mend
     - After
   * - ``port_rules_tb`` (cases 1A to 4B)
     - all ten FAIL, for example ``case 1A: FAIL, s_frame_tready low at beat 22 of the
       24-beat burst`` and ``case 4A: FAIL, drop count 8 after 4 cut captures,
       expected 4``
     - ``port_rules_tb: all 10 cases PASS``
   * - ``pyr_build_tb`` (bursts of short frames, first writes after a start, a pixel
       reset with the builder's gate shut)
     - ``a_never_stalled`` 9 times, stalls of 6, 2 and 1 cycles, 4 times ``2 counted
       as dropped, expected 0 and 1``, ``BENCH FAIL``
     - ``BENCH PASS``
   * - ``seq_ctrl_tb`` (blend only after the packet has left)
     - 99 errors, such as ``blend starts before its result packet has left the port``
     - pass, seeds 1 to 6
   * - ``result_tx_tb`` (abort after seven words, queue empty only once taken)
     - 7 errors, such as ``seven words and a core reset: words 6 to 8 are 002065f5c
       100000000 002103016, expected 002065f5c 000000000 100000000``
     - ``BENCH PASS``, seeds 1 to 5
   * - ``tile_rx_tb`` (nothing taken behind an end packet)
     - ``tile behind an end packet: 40 beats taken after it with accept high``
     - ``BENCH PASS``, seeds 1 to 4

Three parts of these benches need ports that the mends add (the tile receiver's frame
number, the result port's sent flag, the sequencer bench's fabric-reset rate), so they
ran only on the mended RTL. ``port_rules_tb`` does not test the loss of a waiting
result by a fabric reset; ``seq_ctrl_tb`` does. Only one lane was simulated.

Locked cases
------------

Every locked case passes unchanged on the merged RTL (``make cases``), with turnaround
91 cycles and the full-resolution iteration 8,187 lane cycles, as before. The capture
margin probe (``make cases MARGINS=1``) gives every case the same decisions with the
same outcomes and the same drops, and the smallest margins are equal or larger
(backpressure 47 to 49, resets_alone 57 to 63, settings 43 to 44, workload 42 to 43
core cycles). The core cycles of 63 decisions moved, because the sequencer now waits
for the result to leave and the bench's own stimulus follows the outputs:

.. list-table::
   :header-rows: 1

   * - Case
     - Decisions
     - Moved
     - Core cycle, before and after
   * - ``backpressure`` seed 2
     - 3
     - 1
     - 30,894 to 30,903
   * - ``drop``
     - 8
     - 3
     - 28,757 to 28,756 (the start that truncates, now in the truncation's cycle),
       43,429 to 43,434, 45,273 to 45,279
   * - ``resets_abort`` seed 3
     - 18
     - 5
     - 23,598 to 23,604, 27,601 to 27,613, 34,101 to 34,120, 34,774 to 34,791, 41,238
       to 41,262
   * - ``resets_alone`` seed 1
     - 11
     - 10
     - 6,533 to 6,540, 20,748 to 20,764, 48,659 to 48,681, 69,763 to 69,790, 70,718
       to 70,745, 77,181 to 77,214, 94,663 to 94,705, 95,643 to 95,685, 116,882 to
       116,931, 123,816 to 123,874
   * - ``resets_together`` seed 2
     - 12
     - 10
     - each of the ten decisions from 1,977 to 4,267 by 5 or 6 cycles later
   * - ``settings``
     - 10
     - 7
     - 39,124 to 39,130, 43,896 to 43,909, 58,787 to 58,800, 60,522 to 60,536, 78,682
       to 78,697, 83,455 to 83,473, 191,678 to 191,697
   * - ``sweep``
     - 32
     - 23
     - the 23 decisions from 136,908 to 504,414, each 6 to 20 cycles later
   * - ``workload``
     - 6
     - 4
     - 22,252 to 22,261, 46,880 to 46,894, 79,767 to 79,787, 116,018 to 116,053
   * - ``config_between``, ``notiles``, ``texture``
     - 3, 2, 4
     - 0
     -

Not checked here
----------------

The input path into the tile port's ready register, the eight new registers clocked in
idle (the result port's word count and hold flag, the tile port's closed flag and
reopen count) and the crossings are judged by the layout run and sign-off of record
R40.
