Adzebill-MVB specification
==========================

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps compressed motion
(one 128-bit record for each 16x16 block) of three sources: the current view's collocated picture (source 0) and up to
two reference views or base layers of the same access unit (sources 1 and 2). Three fetch lanes answer the
prediction pipes' requests for temporal and inter-view or inter-layer candidates, one request per lane per cycle.
Each lane moves its position by the request's disparity vector or scales it by the layer ratio, reads the record, and
scales the record's vectors by POC distance as HEVC TMVP does. The block is one level, ``mvb``, implemented flat on
ASAP7 at 1.0 GHz. Ports, fields and registers are in the interface document (Adzebill-MVB interface).

Fetch function
--------------

Locate
~~~~~~

A request names a source ``s`` and a sample position (x, y) in the current picture. The lane maps it to a sample
position (xs, ys) in source ``s`` as follows, with ``>>`` an arithmetic shift.

============================ ============================================================================
Source                       Position
============================ ============================================================================
0 (collocated)               xs = x, ys = y, clamped to the current picture
view (kind 0)                xs = x + ((dv_x + 2) >> 2), clamped to 0 .. 16 * width_blocks - 1;
                             ys = y + ((dv_y + 2) >> 2), clamped to the CTU row of y and to the source picture
layer (kind 1)               xs = (x * scale_x + 8192) >> 14, ys = (y * scale_y + 8192) >> 14, each clamped
                             to the source picture
============================ ============================================================================

The block is (bx, by) = (xs >> 4, ys >> 4). The vertical clamp of an inter-view position to the current CTU row is a
limit of the inter-view fetch: the window cannot hold the next CTU row of a reference view at the same column, so a
disparity that points into the next or previous CTU row reads the nearest block row of the current one. For example,
a prediction unit at y = 56 with a vertical disparity of +16 quarter samples reads block row 3 of its CTU row, not
block row 4.

TMVP select and scale
~~~~~~~~~~~~~~~~~~~~~

For each target list X (0 and 1) the lane forms one candidate from the record, following HEVC's derivation of the
collocated motion vector (H.265 clause 8.5.3.2.9).

1. If the record has neither ``pred0`` nor ``pred1``, list X is not available.
2. The collocated list N is 1 if ``pred0`` is 0, else 0 if ``pred1`` is 0. For a bi-predicted record, N is X when
   ``no_backward`` is 1, and ``col_from_l0`` otherwise.
3. If ``ltX`` of the request differs from ``ltN`` of the record, list X is not available.
4. Otherwise the candidate is the record's vector N. It is copied unchanged when ``ltX`` is 1, when ``tdN`` equals
   ``tbX``, or when ``tdN`` is zero. Otherwise it is scaled:

   - tx = (16384 + abs(td) / 2) / td, with division truncating toward zero
   - factor = clip(-4096, 4095, (tb * tx + 32) >> 6)
   - mv = clip(-32768, 32767, sign(factor * mv) * ((abs(factor * mv) + 127) >> 8)), for each component

A ``td`` of zero can only come from an inter-view reference, which decoders mark long-term, so it never reaches the
division. The response carries the record's ``ref0``, ``ref1`` and disparity vector as stored.

For example, a record predicted from list 1 only, with mv1 = (64, 0) and td1 = 4, asked by a P slice with tb0 = 2 and
lt0 = lt1 = 0, gives list 0 the vector (32, 0): N is 1, tx = 4096, factor = 128.

Status
~~~~~~

The record read must carry the expected picture tag and the block's ``pos_hi``; otherwise the window no longer (or
not yet) holds that block and the status is absent. The expected tag is ``col_tag`` of the request's set for source 0
and ``source1_tag`` or ``source2_tag`` for sources 1 and 2. A fetch held by the scoreboard for more than
``LATE_LIMIT`` cycles is answered with status late.

Memory organization
-------------------

Each source has four banks, one fakeram_256x128 each, 1,024 records in all. Bank ``4 * s + 2 * by[0] + bx[0]`` holds
block (bx, by) of source ``s``, so horizontal and vertical neighbours fall into different banks. The window shape is
set per source (source 0 always uses 128x8).

================ ============================================ ========================= ==================
Shape            Address                                      pos_hi                    Use
================ ============================================ ========================= ==================
128x8            {by[2] ^ flip, by[1], bx[6:1]}               {by[8:3], bx[8:7]}        views, collocated
256x4            {by[1], bx[7:1]}                             {by[8:2], bx[8]}          base layers up to 256 blocks wide
================ ============================================ ========================= ==================

``flip`` is ``set & rows[0]``, where ``rows`` is the source picture's number of CTU rows, ``(height_blocks + 3) >> 2``.
With an odd number of CTU rows, consecutive pictures (which alternate sets) then place their CTU rows in alternate
halves of the window across the picture boundary too. Without it, the last CTU row of a picture and the first CTU row
of the next share a half, and a reference view that is ahead by one CTU row overwrites blocks that the current view
still needs (2560x1600 has 25 CTU rows).

A base layer at ratio 2 is read twice per base CTU row (by two enhancement CTU rows), so it uses the 256x4 shape,
which keeps one whole base CTU row. A base layer wider than 256 blocks (ratio 1.5 at 8K) is outside the supported
range.

Every simulation uses the project's own model of fakeram_256x128, which overwrites on write, returns the old word on a
read during a write and gives X while ``ce_in`` is low. The bank output register loads only in the cycle after a read.

Scoreboard and window protocol
------------------------------

Picture sets
~~~~~~~~~~~~

Two register sets describe the current picture and the one after it. A set names the current picture's tag, the tags
of the source pictures it reads and the hub addresses of its collocated picture and its spill area. Software arms a
set when it is written. Every fetch and every motion write names its set. The current view position starts in set
0 after reset, moves to the other set after the current view's last ``end_of_ctu`` beat of a picture, and the block
then clears the old set's ``armed`` bit. Picture tags are decoding-order numbers modulo 128, so a tag ``a`` is newer
than ``b`` when ``(a - b) mod 128`` lies in 1 to 63.

Frontiers
~~~~~~~~~

Each source has a frontier: the tag and CTU (row, column) of the last CTU whose records are all in the SRAM. For
sources 1 and 2 the tag is the source picture's. For source 0 it is the tag of the current picture that the fill
pass serves (``current_tag`` of its set), because a collocated picture can be read by several current pictures, and
in any order.

A writer advances its frontier with a marker that follows the CTU's last record through its in-order write queue. The
marker takes effect two cycles after the last record is granted, when that write reaches the SRAM, never from the
flag at the port. A fetch of CTU (r, c) of a source picture is ready when the frontier is valid and either its tag is
newer than the tag that the fetch needs, or the tags are equal and (row, column) of the frontier is at or after (r, c)
in raster order. The needed tag is ``current_tag`` for source 0 and ``source1_tag`` or ``source2_tag`` for the others,
all taken from the request's set. ``rst_n`` and the end of BIST make every frontier invalid.

A fetch that is not ready waits in its lane's stage 4 and is tested again each cycle. Fetches behind it in the same
lane wait too. When it has waited ``LATE_LIMIT`` cycles it leaves with status late, so a stalled upstream decoder
cannot hang a lane.

Fill engine
~~~~~~~~~~~

For each armed set with ``fill_enable``, in set order 0, 1, 0, and so on, the fill engine reads the collocated
picture's records from the hub, CTU by CTU in raster order, and writes them into source 0's window with the
collocated tag and the block's ``pos_hi``. It starts the pass for a set only when the set is armed and the previous
pass is complete. A set without ``fill_enable`` makes its pass empty. The fill engine keeps to the lead rule below
with R = 0, counting rows across the picture boundary as the current view does.

The current view's kept records go to the spill queue and are written to the hub at ``spill_base`` of their set,
two records per beat. Spill has priority over fill reads, so ``mw_ready`` never waits for a fetch.

Lead rule
~~~~~~~~~

``mw_`` has one valid and ready, and its ready falls only while the write queue or the spill queue is full. Both
drain without any fetch. The window is protected by a rule on the decoder top instead. Let the current view position
be CTU row ``rc`` and block column ``P = 4 * cc`` of the CTU after the last completed one, and let a write be of block
(bx, by) of CTU row ``rw = by >> 2``. Rows count on across a picture boundary: a write in the set after the
current position's adds ``rows`` of the source picture. With ``d = rw - rc`` and R the disparity range:

============================ ===================================================================================
Shape                        The write breaks the rule when
============================ ===================================================================================
128x8, view                  d >= 2, or d = 1 and bx > 127 - R, or d = 0 and bx > P + 127 - R
128x8, layer                 the same with R = 0, in base-layer blocks
256x4, layer                 d >= 2, or d = 1 unless the current CTU row is the last one that reads the base
                             row and bx < the current position in base blocks
============================ ===================================================================================

For a layer, ``rc`` and ``P`` are the current position mapped into the base layer with ``scale_y`` and ``scale_x``,
and the current CTU row is the last reader of its base row when the next current CTU row maps to another base row.
A write that breaks the rule is still made, and is counted in ``COUNT_LEAD``. The fill engine never breaks it: it
waits instead.

For example, at 8K with R = 20 the reference view may be at most 107 blocks ahead of the current view within a
CTU row, and may start the next CTU row only up to column 107.
