Interface specification
=======================

The engine takes B-mode frames on a 64-bit AXI4-Stream at the pixel clock, registers
a 128 x 64 window of each frame against the previous window, and blends each
registered window into 64 x 64 mosaic tiles that the fabric streams in and takes back.
One result packet per registered frame leaves on a 32-bit stream. This page fixes what
is seen at the ports, and the outcome wherever two requests can meet on one bank,
address or resource. The testbench and the reference model are written from it.

Ports
-----

All inputs are registered at the port and all outputs come from registers. The three
clocks are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock (115 MHz), active-low asynchronous reset
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - 1
     -
     - pixel clock (80 MHz) and its reset
   * - ``fab_clk``, ``fab_rst_n``
     - in
     - 1
     -
     - fabric clock (100 MHz) and its reset
   * - ``s_frame_tdata``
     - in
     - 64
     - pix
     - eight pixels, pixel k in bits 8k+7 to 8k
   * - ``s_frame_tuser``
     - in
     - 2
     - pix
     - bit 0 start mark, bit 1 configuration beat
   * - ``s_frame_tlast``, ``s_frame_tvalid``
     - in
     - 1
     - pix
     - end of line or packet, valid
   * - ``s_frame_tready``
     - out
     - 1
     - pix
     - ready
   * - ``s_tile_tdata``, ``s_tile_tuser``, ``s_tile_tlast``, ``s_tile_tvalid``
     - in
     - 64, 1, 1, 1
     - fab
     - tile input, ``tuser`` marks the header beat
   * - ``s_tile_tready``
     - out
     - 1
     - fab
     - ready
   * - ``m_tile_tdata``, ``m_tile_tuser``, ``m_tile_tlast``, ``m_tile_tvalid``
     - out
     - 64, 1, 1, 1
     - fab
     - blended tile output
   * - ``m_tile_tready``
     - in
     - 1
     - fab
     - ready
   * - ``m_result_tdata``, ``m_result_tlast``, ``m_result_tvalid``
     - out
     - 32, 1, 1
     - fab
     - result packets
   * - ``m_result_tready``
     - in
     - 1
     - fab
     - ready
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - eight scan chains, stitched by the flow

Frame stream
------------

A frame is a sequence of lines. Its first beat has ``tuser = 01``, other beats have
``tuser = 00``, and the last beat of every line has ``tlast = 1``. The window is 16
words wide and 64 lines tall. It starts at word ``crop_x`` of line ``crop_y``, both
taken from the configuration in force when the frame's first beat is accepted.

A configuration packet has exactly two beats. Its first beat has ``tuser = 11`` and its
second ``tuser = 10`` with ``tlast = 1``. A packet of any other shape is discarded
whole: a ``tuser = 10`` beat outside a packet, ``tlast`` on the first beat, or a first
beat that is followed by anything but a ``tuser = 10`` beat. A ``tuser = 10`` beat
inside a frame is discarded the same way, also inside its open window, where it is
neither a frame word nor a line end. A beat with ``tuser[0] = 1``
always starts a new frame or packet. Reserved bits are ignored.

.. list-table:: Configuration, first beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Reset value
     - Meaning
   * - 3:0
     - ``iter_quarter``
     - 0 to 15
     - 4
     - iterations at quarter resolution (0 skips the level)
   * - 7:4
     - ``iter_half``
     - 0 to 15
     - 4
     - iterations at half resolution
   * - 11:8
     - ``iter_full``
     - 0 to 15
     - 4
     - iterations at full resolution
   * - 19:12
     - ``conv_t``
     - 0 to 255
     - 8
     - translation threshold, 1/256 pixel of the level
   * - 27:20
     - ``conv_theta``
     - 0 to 255
     - 8
     - rotation threshold, 2^-16 rad
   * - 32:28
     - ``singular_log2``
     - 0 to 31
     - 12
     - singular ratio q (see Solver)
   * - 35:33
     - ``feather_log2``
     - 0 to 7
     - 3
     - feather width f, values above 4 act as 4

.. list-table:: Configuration, second beat
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Reset value
   * - 7:0
     - ``crop_x`` (words)
     - 0 to 255
     - 0
   * - 19:8
     - ``crop_y`` (lines)
     - 0 to 4095
     - 0

A packet updates the active configuration when its second beat is accepted. A window
copies the active configuration into its own set when its frame start is accepted.
Registration, blending and the result packet of that frame use only this copy, so a
packet never changes work that has started.

The stream is never stalled to wait for the engine. Once the pixel and core domains
are out of reset, ``s_frame_tready`` stays high.

Window capture
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frame start while the target set is free
     - capture starts; the target set is the set that does not hold the newest window
   * - 64th window line written
     - capture completes, the window becomes the newest, frame number plus one
   * - frame start while the target set is still read
     - window dropped whole, drop count plus one
   * - new start mark (frame or configuration) before the window is complete
     - capture ends as truncated, drop count plus one
   * - a line inside the window ends before its 16 window words
     - capture ends as malformed, drop count plus one
   * - pixel reset during a capture
     - capture ends as truncated, drop count plus one

A set is still read from the completion of the window that registers against it until
that registration ends, with or without iterations, and while a frame in it is
blended. A window that is dropped, truncated or malformed leaves the newest window and
its set untouched. The drop count is 16 bits, saturating, cleared by a core reset. The first
window completed after a core reset has frame number 1.

Tile streams
------------

Tile input and tile output use the same format. A tile packet is one header beat
(``tuser = 1``, ``tlast = 0``) followed by 512 data beats, eight tile pixels a beat in
raster order, pixel i of the beat in bits 8i+7 to 8i, with ``tlast`` on the last data
beat. An end packet is a header beat alone with the end bit set and ``tlast = 1``.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``tile_x``, signed tile column; the tile's first pixel is mosaic x = 64 tile_x
   * - 31:16
     - ``tile_y``, signed tile row
   * - 47:32
     - frame number
   * - 48
     - end packet
   * - 49
     - abort (output only)
   * - 63:50
     - zero

Tile pixel value 0 means "never written". The engine never writes 0 into a pixel that
it blends, so the fabric must clear a new tile to 0.

The engine accepts tile beats only while it blends a frame. For the frame with the
number in the header it returns exactly one output packet per input packet, in input
order. The header is copied with the abort bit clear. A tile of another frame number,
or whose first pixel lies more than 4096 pixels from the frame's position (``Ox``,
``Oy`` of the result, integer part) in x or in y, is returned unchanged. An end packet
is returned after every earlier tile of the frame, and ends the blending of that frame.
Every frame needs an end packet, also one that gets no tile.

A packet that breaks the format is discarded without an output: a data beat with no
header before it, ``tlast`` before the 512th data beat, no ``tlast`` on the 512th data
beat, a tile header with ``tlast``, or an end header without it. Discarding runs to the
next header beat. A header inside a tile drops the partial tile and starts a new packet.

An end packet with another frame number is returned without ending the blend. Tiles
that arrive after the end packet wait until the next frame is blended, and are returned
unchanged if their frame number is not that frame's. The port takes no beat after an
end packet of the frame being blended until the next frame's result packet has left.

Result packet
-------------

One packet of eight 32-bit words leaves for each completed window, with ``tlast`` on
the eighth word. It leaves before any tile of that frame is accepted, so the fabric can
choose the tiles that the window's footprint touches.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - 0x5E
   * - 0
     - 23:16
     - flags: bit 16 first frame, bit 17 singular, bit 18 converged, bit 19 clamped
   * - 0
     - 15:0
     - frame number
   * - 1
     - 15:0, 31:16
     - ``tx``, ``ty``: frame-to-frame translation, signed, 1/256 full-resolution pixel
   * - 2
     - 15:0
     - ``th``: frame-to-frame rotation, signed, 2^-16 rad
   * - 2
     - 19:16, 23:20, 27:24
     - iterations run at quarter, half and full resolution, an iteration that ends its
       level as singular included
   * - 3
     - 15:0, 31:16
     - pose ``C``, ``S``: cosine and sine of the frame's angle in the mosaic, 1/16384
   * - 4
     - 31:0
     - pose ``Ox``: mosaic x of the window centre, 1/256 pixel
   * - 5
     - 31:0
     - pose ``Oy``
   * - 6
     - 13:0
     - samples outside the window in the last full-resolution iteration, also when it
       was singular, and 0 when the full level was skipped
   * - 6
     - 31:24
     - longest turnaround of this frame, core cycles, saturating at 255
   * - 7
     - 15:0
     - drop count when the frame's pose is complete
   * - 7
     - 31:16
     - longest full-resolution iteration of this frame, core cycles times lanes,
       saturating at 65535

Bits not listed are zero. The flags are set as follows. First: the frame had no
reference, so it was not registered and its pose is the starting pose. Singular: some
level ended on a singular system. Converged: the convergence test passed in the last
full-resolution iteration, also when that iteration was the last allowed. Clamped: an
update or a parameter hit its range.

The turnaround is counted from the last sample read of one iteration to the first
sample read of the next iteration of the same frame, level changes included. The
iteration length is counted from the first to the last sample read of one
full-resolution iteration, both included. Both are 0 when nothing was measured.

Registration
------------

Registration runs at quarter (32 x 16), half (64 x 32) and full (128 x 64) resolution,
in that order. Each half-level pixel is (a + b + c + d + 2) >> 2 of its 2 x 2 block
(a, b, c, d) of the full level, and each quarter-level pixel the same of its 2 x 2
block of the half level. Each level runs until the convergence test passes, until its
configured iteration count is reached, or until its system is singular. The parameters
start at zero for each frame.

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Format
     - Range
   * - ``tx``
     - signed 16 bits, 1/256 full-resolution pixel
     - -8192 to 8192 (32 pixels)
   * - ``ty``
     - signed 16 bits, 1/256 full-resolution pixel
     - -4096 to 4096 (16 pixels)
   * - ``th``
     - signed 16 bits, 2^-16 rad
     - -8192 to 8192 (0.125 rad)

The arithmetic below is exact. In it ``>>`` is an arithmetic shift that rounds towards
minus infinity, ``//`` is floor division, and ``blen(v)`` is the bit length of ``v``
for ``v >= 0`` and of ``-v - 1`` otherwise.

Rotation terms, Q2.14::

    t2   = (th * th) >> 16
    cosv = 16384 - ((t2 + 4) >> 3)
    sinv = ((th + 2) >> 2) - ((th * t2 * 43691 + 2**35) >> 36)

Warp of level L (0 quarter, 1 half, 2 full, width W and height H), for each reference
pixel (x, y) in raster order::

    u2 = 2x - (W - 1)
    v2 = 2y - (H - 1)
    X  = ((W - 1) << 13) + (tx << (4 + L)) + ((cosv * u2 - sinv * v2) >> 1)
    Y  = ((H - 1) << 13) + (ty << (4 + L)) + ((sinv * u2 + cosv * v2) >> 1)
    ix = X >> 14,  fx = (X >> 6) & 255
    iy = Y >> 14,  fy = (Y >> 6) & 255
    inside = 0 <= ix <= W - 2 and 0 <= iy <= H - 2

Sample of the current window I and reference window T at the same level, with the
reference's border replicated::

    top = I[iy][ix] * (256 - fx) + I[iy][ix + 1] * fx
    bot = I[iy + 1][ix] * (256 - fx) + I[iy + 1][ix + 1] * fx
    s   = (top * (256 - fy) + bot * fy + 2048) >> 12
    gx  = T[y][min(x + 1, W - 1)] - T[y][max(x - 1, 0)]
    gy  = T[min(y + 1, H - 1)][x] - T[max(y - 1, 0)][x]
    e   = s - (T[y][x] << 4)
    j3  = gy * u2 - gx * v2

A sample that is not inside adds nothing. The others add gx gx, gx gy, gx j3, gy gy,
gy j3, j3 j3, gx e, gy e and j3 e into nine sums H11, H12, H13, H22, H23, H33, B1,
B2, B3 of 48 bits, and one into ``nvalid``. The sums cannot overflow: the largest,
H33, is at most 8192 x 48450^2, below 2^45.

Solver, with k = 4, 5, 6 at quarter, half and full resolution and q = ``singular_log2``::

    H13 >>= k;  H23 >>= k;  H33 >>= 2k;  B3 >>= k
    s1 = max(0, max(blen) of the nine - 23);  each of the nine >>= s1
    c11 = H22*H33 - H23*H23    c12 = H13*H23 - H12*H33    c13 = H12*H23 - H13*H22
    c22 = H11*H33 - H13*H13    c23 = H12*H13 - H11*H23    c33 = H11*H22 - H12*H12
    s2 = max(0, max(blen) of the six - 23);  each cofactor >>= s2
    det = H11*c11 + H12*c12 + H13*c13
    n1  = c11*B1 + c12*B2 + c13*B3
    n2  = c12*B1 + c22*B2 + c23*B3
    n3  = c13*B1 + c23*B2 + c33*B3
    pd  = ((H11 * H22) >> 23) * H33
    singular = det <= 0 or nvalid < 16 or blen(det) + s2 + q < blen(pd) + 23

A singular system ends its level with no update. Otherwise::

    e  = blen(det)
    d  = det >> (e - 24) if e >= 24 else det << (24 - e)
    r  = 2**47 // d
    sn = max(0, max(blen(n1), blen(n2), blen(n3)) - 23)
    E  = sn - 47 - (e - 24)
    dx  = clamp(-scale((n1 >> sn) * r, E + 5), 1024)
    dy  = clamp(-scale((n2 >> sn) * r, E + 5), 1024)
    dth = clamp(-scale((n3 >> sn) * r, E + 14 - k), 2048)
    converged = |dx| <= conv_t and |dy| <= conv_t and |dth| <= conv_theta
    tx = clamp(tx + (dx << (2 - L)), 8192)
    ty = clamp(ty + (dy << (2 - L)), 4096)
    th = clamp(th + dth, 8192)

Here ``scale(p, s)`` is ``p << s`` for ``s >= 0`` and ``p >> -s`` otherwise, and
``clamp(v, m)`` limits v to the range -m to m and sets the clamped flag when it cuts.
The update is applied in the converged iteration too.

Pose in the mosaic
^^^^^^^^^^^^^^^^^^

The pose maps full-resolution window coordinates into the mosaic. ``C`` and ``S`` are
Q2.14, ``Ox`` and ``Oy`` are signed 32-bit with 8 fraction bits. The first frame after
a core reset gets ``C = 16384``, ``S = 0``, ``Ox = 16256``, ``Oy = 8064``, so its window
centre (63.5, 31.5) lies at the same mosaic position. A registered frame's pose follows
from the previous pose (``Cp``, ``Sp``, ``Oxp``, ``Oyp``) and the final ``tx``, ``ty``,
``th``, with ``cosv`` and ``sinv`` of ``th``::

    C1 = (Cp * cosv + Sp * sinv) >> 14
    S1 = (Sp * cosv - Cp * sinv) >> 14
    f  = (3 * 2**28 - (C1 * C1 + S1 * S1)) >> 15
    C  = (C1 * f) >> 14
    S  = (S1 * f) >> 14
    Ox = Oxp - ((C * tx - S * ty) >> 14)
    Oy = Oyp - ((S * tx + C * ty) >> 14)

Blending
--------

Tile pixel (i, j) of a tile at (``tile_x``, ``tile_y``) sits at mosaic pixel
(64 tile_x + i, 64 tile_y + j). With the pose of the frame being blended, its
position in the frame's full-resolution window is::

    dx = ((64 tile_x + i) << 8) - Ox
    dy = ((64 tile_y + j) << 8) - Oy
    X  = (127 << 13) + ((C * dx + S * dy) >> 8)
    Y  = (63 << 13) + ((C * dy - S * dx) >> 8)

``ix``, ``fx``, ``iy``, ``fy``, ``inside`` and ``s`` follow as for registration at full
resolution, on the frame's own window. With F = 2^f and p the incoming tile pixel::

    v    = (s + 8) >> 4
    dist = min(ix, 126 - ix, iy, 62 - iy)
    w    = min(dist, F)
    out  = p                                       if not inside
         = v                                       if inside and p = 0
         = (v * w + p * (F - w) + F / 2) >> f      otherwise
    out  = min(max(out, 1), 255)                   if inside

Sharing of banks and other resources
------------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - frame banks of the set under capture
     - pyramid writes, read-back of the row above
     - only the pyramid builder addresses them; it issues one access a bank a cycle
   * - frame banks of the other set
     - lane reads for registration and blending
     - only the fetch unit addresses them, one read a bank a cycle
   * - a set as capture target
     - a new window and a registration or blend that still reads the set
     - the registration or blend keeps the set, the window is dropped
   * - tile banks
     - tile input filling, blending and output of the other tile
     - one bank fills while the other is blended; they swap when the fill is complete
       and the blend of the other has been sent
   * - active configuration
     - a packet's update and a window's copy
     - stream order decides: a window takes every packet accepted before its frame
       start
   * - lanes
     - registration of a new window and blending of the previous frame
     - blending finishes first; registration waits for the end packet or a fabric reset
   * - result stream
     - a new result and a result not yet taken by the fabric
     - the sequencer blends a frame only once its result packet has left, so the
       next result waits behind that blend

Back-pressure on ``m_tile_tready`` holds the tile output. A tile whose blend has
started finishes into its own bank, and the next tile waits for a free bank.
Back-pressure on ``m_result_tready`` holds the sequencer before it blends. Neither
stops the frame stream, whose windows are dropped instead while the engine is busy.

Resets
------

Each reset is asserted asynchronously and released through two synchronising stages of
its own clock. Each end of a FIFO also sees, through two stages, whether the other end's
domain is in reset. ``test_mode`` bypasses the synchronisers. Every reset must be held low for at
least 16 cycles of the slowest clock in use (200 ns in functional mode, 640 ns in scan
shift), which covers its own synchroniser, the indication in the other domains and the
clearing of every FIFO between them.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
   * - ``core_rst_n``
     - clears the sets, frame number, drop count, configuration (reset values), pose and
       all queued results and tiles. The pixel side discards until the next beat with
       ``tuser[0] = 1``. The fabric side finishes an output beat already offered, then
       closes an open packet with an abort beat (below), and discards tile input until
       the next header. A beat offered up to four fabric cycles after the reset is
       asserted counts as already offered, since the fabric side learns of the reset
       through its synchronisers.
   * - ``pix_rst_n``
     - empties the frame FIFO and ends a capture in progress as truncated. The
       configuration and the sets are kept. After it, beats are discarded until the
       next beat with ``tuser[0] = 1``.
   * - ``fab_rst_n``
     - empties the tile and result FIFOs and ends the blending of the current frame as
       if its end packet had arrived. Tiles taken before the reset are dropped, and none
       of them comes out after it. A queued result packet is lost, and its frame is not
       blended. Tile input discards until the next header.

A core reset with no output packet open gives the fabric no sign, and frame numbers
start again at 1, so a tile or end packet of an earlier frame would be blended into,
or end, the new frame of the same number. After a core reset the fabric must send no
tile or end packet of a frame from before it. The next result packet carries the first
flag.

No port accepts a transfer while the logic behind it, or the other end of its FIFO,
is in reset, and no output is valid during its own domain's reset. A core reset lowers
``s_frame_tready`` and ``s_tile_tready`` as it is asserted, and they rise again only once
both ends of their FIFO are out of reset. An abort beat closes
an open output packet towards a fabric that was not reset. On the result stream it is
one word with the value 0 and ``tlast = 1``. When exactly seven words have left, one
more word with the value 0 and ``tlast = 0`` goes ahead of it, so a packet of other than
eight words was aborted. On the tile stream it is a beat with ``tuser = 1``,
``tlast = 1`` and only the abort bit set. New packets follow only after the abort beat.
