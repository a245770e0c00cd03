R02: input ports during a core reset
====================================

The testbench run ``+test=resets_abort +seed=3`` stopped on its watchdog at 521 us
("results 0 received 1 expected"). The run asserts a core reset while the next
configuration packet and the first frame are offered. The frame port still had
``s_frame_tready`` high for two pixel edges after the assertion, because the pixel
side learns of a core reset only through a two-stage synchroniser. It took both
configuration beats and the frame-start beat, then discarded them as beats taken
during the reset. The rest of the frame had no start mark, so it was discarded too,
and no result came.

The requirements allow no port to accept a transfer while the logic behind it is in
reset. Each input port now has the core reset through a reset synchroniser on its own
clock, which asserts at once and releases on that clock, and it clears the port's
ready register. The same was done for ``s_tile_tready`` on the fabric clock. The
testbench now requires both readies low at every edge of a core reset but the edge
that meets the assertion.

.. list-table::
   :header-rows: 1

   * - Run (Verilator, RTL)
     - Before
     - After
   * - ``resets_abort`` seeds 1, 3, 4, 5
     - watchdog at 521 us (seeds 1, 3, 5)
     - pass
   * - other nine runs
     - pass
     - pass

The four-state simulator also passes ``resets_abort`` at seed 3. Layout was not rerun
for this record.
