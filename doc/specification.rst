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
                             ys = y + ((dv_y + 2) >> 2), clamped first to the CTU row of y, then to the
                             source picture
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
and ``source1_tag`` or ``source2_tag`` for sources 1 and 2. A fetch that the scoreboard has held for
``LATE_LIMIT`` cycles leaves stage 4 in the next cycle with status late.

Memory organization
-------------------

Each source has four banks, one fakeram_256x128 each, 1,024 records in all. In the 128x8 shape, bank
``4 * s + 2 * by[0] + bx[0]`` holds block (bx, by) of source ``s``, so horizontal and vertical neighbours fall into
different banks. Sources 0 and 2 always use 128x8. Source 1 can use 256x8 instead (``SRC1_CFG`` bit 28), which takes
the banks of source 2 as well. Its CTU rows then alternate between bank group 1 (banks 4 to 7) and bank group 2
(banks 8 to 11), and each group holds one CTU row of up to 256 blocks.

=====  ==========================================  ==============================  ==================  ================
Shape  Bank                                        Address                         pos_hi              Use
=====  ==========================================  ==============================  ==================  ================
128x8  4 * s + 2 * by[0] + bx[0]                   {by[2] ^ flip, by[1], bx[6:1]}  {by[8:3], bx[8:7]}  collocated
                                                                                                       picture, any
                                                                                                       view, layers up
                                                                                                       to 128 blocks
                                                                                                       wide
256x8  4 + 4 * (by[2] ^ flip) + 2 * by[0] + bx[0]  {by[1], bx[7:1]}                {by[8:3], bx[8:7]}  source 1 only,
                                                                                                       any view, layers
                                                                                                       up to 256 blocks
                                                                                                       wide
=====  ==========================================  ==============================  ==================  ================

``flip`` is ``set & rows[0]``, where ``rows`` is the source picture's number of CTU rows, ``(height_blocks + 3) >> 2``.
With an odd number of CTU rows, consecutive pictures (which alternate sets) then place their CTU rows in alternate
halves of the window across the picture boundary too. Without it, the last CTU row of a picture and the first CTU row
of the next share a half, and a reference view that is ahead by one CTU row overwrites blocks that the current view
still needs (2560x1600 has 25 CTU rows).

Both shapes hold two CTU rows of the source. A reference view is read only in the current CTU row, because Locate
clamps it there, and the second row lets the view's decoder run ahead. A base layer needs both rows. At a layer ratio
of 1 to 2, an enhancement CTU row maps to 32 to 64 base sample rows, and these often straddle a base CTU row
boundary. At ratio 2 the last block row of every odd enhancement CTU row maps into the next base CTU row (y = 127
gives ys = 64), and at ratio 1.5 most enhancement CTU rows span two base CTU rows. So while the current CTU's
top-left lies in base CTU row ``rc``, the current view still reads row ``rc`` and may already read row ``rc + 1`` at
the same columns, and the window must hold both. With ``scale_y`` at most 0x4000 (a ratio of 1 or more) no block of
an enhancement CTU row lies further down than ``rc + 1``.

A view can use either shape at any width, and 256x8 lets its decoder run further ahead. A base layer up to 128 blocks
wide uses 128x8, and one of 129 to 256 blocks uses 256x8 on source 1, which leaves source 2 without a window
(Adzebill-MVB interface, section Fetch request). A base layer wider than 256 blocks (ratio 1.5 at 8K) is outside
the supported range.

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
pass serves (``current_tag`` of its set, as the pass took it when it started), because a collocated picture can be
read by several current pictures, and in any order.

A writer advances its frontier with a marker that follows the CTU's last record through its in-order write queue. The
marker takes effect two cycles after the last record is granted, when that write reaches the SRAM, never from the
flag at the port. A fetch of CTU (r, c) of a source picture is ready when the frontier is valid and either its tag is
newer than the tag that the fetch needs, or the tags are equal and (row, column) of the frontier is at or after (r, c)
in raster order. The needed tag is ``current_tag`` for source 0 and ``source1_tag`` or ``source2_tag`` for the others,
all taken from the request's set. ``rst_n`` and the end of BIST make every frontier invalid.

A fetch that is not ready waits in its lane's stage 4 and is tested again each cycle. Fetches behind it in the same
lane wait too. When it has waited ``LATE_LIMIT`` cycles it leaves in the next cycle with status late, so a stalled
upstream decoder cannot hang a lane. A ``LATE_LIMIT`` of zero never releases a fetch late.
The wait is counted from the cycle in which the fetch enters stage 4. A fetch that is never ready is therefore
answered ``LATE_LIMIT`` cycles later than a ready one.

The current view has a spill frontier as well, which no fetch reads. It holds the tag and CTU (row, column) of the
last current-view CTU all of whose spill beats the hub has taken (``hub_req_valid`` and ``hub_req_ready`` high),
and whether that CTU is the last of its picture. The tag is ``current_tag`` of the picture's set, kept from the time
the current view was in that picture. The spill frontier can trail the hub by a few cycles, but it never runs ahead
of it. ``rst_n`` and the end of BIST make it invalid.

Fill engine
~~~~~~~~~~~

For each armed set with ``fill_enable``, in set order 0, 1, 0, and so on, the fill engine reads the collocated
picture's records from the hub, CTU by CTU in raster order, and writes them into source 0's window with the
collocated tag and the block's ``pos_hi``. It starts the pass for a set only when the set is armed and the previous
pass is complete. A set without ``fill_enable`` makes its pass empty. The fill engine keeps to the lead rule below
with R = 0, counting rows across the picture boundary as the current view does.

A pass takes ``fill_enable``, ``col_base``, ``current_tag`` and ``col_tag`` of its set when it starts and uses
these copies until it ends, never the registers. Software may program a set as soon as the block has cleared its
``armed`` bit, while a pass of the old picture can still be writing what it has read.

The current view's kept records go to the spill queue and are written to the hub at ``spill_base`` of their set,
two records per beat. Spill has priority over fill reads, so ``mw_ready`` never waits for a fetch. The spill engine
keeps its own copy of each set's ``spill_base`` and ``current_tag``, which follows the registers only while the
current view is in that set's picture. The beats of a picture that has ended therefore go to its own spill area,
even when they are still queued behind a stalled hub after software has programmed the set for a later picture.

The fill engine does not read the collocated picture ahead of the block's own spill of it. A read of collocated CTU
(r, c) for a pass whose ``col_tag`` is T waits while T is the tag of the picture that the current view is in, or of
the picture it has left while spill beats of it are still owed, and the spill frontier is not at tag T at or after
(r, c) in raster order. The read then enters the hub's in-order request port behind every spill write of that CTU,
and the hub answers it with their data (Adzebill-MVB interface, section Memory hub). This holds whatever the number
of CTU rows, and the lead rule applies as well. For example, with pictures of one CTU row, the pass of picture 1
whose collocated picture is picture 0 may start while the current view is still in picture 0, but it reads
collocated CTU (0, 2) only after the hub has taken the last spill beat of picture 0's CTU (0, 2).

A fill pass ends when the current view leaves its picture, whether it is running or has not yet started, so a
re-armed set is never filled ahead of the other set's pass. Each set is filled once per arming, so the fill engine never refills a set that is still armed from its last
pass. A pass whose set is disarmed before it ends (the current view has overtaken the fill) stops reading, writes
what it has already read and leaves the unfinished CTU's frontier where it was. An empty pass moves the frontier to
the picture's last CTU one cycle after it starts. The fill engine checks the lead rule and the spill frontier once
per CTU, before the CTU's first read, and keeps at most two hub reads outstanding. That is enough to keep a
collocated CTU (8 beats) ahead of every current-view CTU (256 beats).
The fill engine reads all eight beats of every CTU, partial CTUs included, and steps over the blocks outside the
picture without a bank access.

Queues are short because the writers are slow. Only one beat in 16 is kept, so the write queue of each source and
the spill queue hold three entries, and ``mw_ready`` falls when a queue would hold two or more after the edge. The
spill engine pairs a block with its right neighbour, which follows it in z-order. A block whose neighbour lies
outside the picture is written at once with a zero partner.
An entry of a write queue holds a record, the end marker of a CTU or both, and an entry of the spill queue holds one
record.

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
256x8, view                  d >= 2, or d = 1 and bx > 255 - R, or d = 0 and bx > P + 255 - R
layer                        the rule of its shape with R = 0, in base-layer blocks
============================ ===================================================================================

For a layer, ``rc`` and ``P`` are the current CTU's top-left corner mapped into the base layer under the Locate
formula. The base layer may then write all of base CTU row ``rc + 1``, which is the lowest row that the current
enhancement CTU row can read, and nothing below it. The current view position counts the current view's
``end_of_ctu`` beats, so it does not depend on their ``unit_x`` and ``unit_y``. A write that breaks the rule is still
made, and is counted in ``COUNT_LEAD``. The fill engine never breaks it: it waits instead.

For example, at 8K with R = 20 the reference view may be at most 107 blocks ahead of the current view within a
CTU row, and may start the next CTU row only up to column 107. At ratio 2 with the current view in CTU (1, 0),
y = 64 maps to base CTU row 0, so the base layer may write all of base CTU row 1, and a fetch at y = 127 of that CTU
(base block row 4) is answered once the base layer has written it.

Fetch pipeline
--------------

A request taken at the port on edge 1 has its response valid at the port register after edge 15, and the response
can be taken at edge 16 at the earliest. That is 15 cycles, one inside the requirement of 16 for a ready row with no
bank conflict.

====== ============================================================================== =========================
Edge   Stage                                                                          Placed
====== ============================================================================== =========================
1      port register                                                                  west edge
2, 3   locate: disparity add, or layer-ratio multiply in two stages, then clamp       lane
4      map to bank, address and pos_hi; scoreboard compare; hold here if not ready    lane
5      arbitrate per bank among the lanes and the bank's writer, grant and command    crossbar, west of centre
6      command register to bank slice input register                                  bank slice
7      SRAM read                                                                      macro
8      bank output register                                                           bank slice
9      return 1: per source and lane, AND-OR of its four banks, registered            west strip beside the row
10     return 2: across the three sources, registered                                 lane
11     select: collocated list, long-term and no-scaling rules                        lane
12-14  scale: tx, distScaleFactor, vector multiply in two stages, round and clip      lane
15     response queue head, which is the port register                                west edge
====== ============================================================================== =========================

The arbiter grants in the cycle that it sees requests, but the SRAM address is driven one cycle later from the bank
slice register beside the macro, so no arbiter path crosses the outline. Each lane receives at most one record per
cycle, so the return network is an AND-OR and needs no multiplexer select from far away.

A lane issues only with a free credit in its response queue. A credit taken at edge 5 returns when its response
leaves the queue head at edge 16, and can be granted again at edge 17. That loop is 12 cycles, so the queue has 12
entries and one fetch per lane per cycle is sustained with ``fetch_rsp_ready`` high. With 11 entries a lane would
give 11 fetches in 12 cycles.

Size
----

The requirements plan about 50,000 cells plus the macros, and sign-off allows 1.5 times that, 75,000. Synthesis of the
present RTL (``make synth``, Yosys with ASAP7 LVT, RVT and SLVT at SS, runs repair-1 and repair-2) gives 88,859
cells, so the size is a miss by 13,859 cells.

================== ========= ======== =========== ==============================================
Unit               Copies    Cells    Area um2    Notes
================== ========= ======== =========== ==============================================
``mvb_lane``       3         46,397   6,450       eight multipliers each, 12-entry queue
``mvb_xbar``       1         10,908   1,686       command, return-1 and return-2 registers
``mvb_bank``       12        10,116   17,923      includes the twelve macros (16,854 um2)
``mvb_write``      1         8,869    1,177       lead rule with its layer mapping
``mvb_fill``       1         8,096    1,103       fill and spill, with their frontiers
``mvb_scoreboard`` 1         484      65
``mvb_regs``       1         2,903    360         counters and two picture sets
``mvb_csr_bridge`` 1         727      95
``mvb_bist``       1         337      43          comparators sit in the bank slices
Total                        88,859   28,907      SLVT 8.4% of cells
================== ========= ======== =========== ==============================================

About 11,300 of the cells are the inverters that go with ASAP7's inverted-output flops, and the lanes are
registered between partial products for 1.0 GHz. Scan, the clock tree and hold buffers come on top.

The lane count moves the size most. ``LANES`` is 3, because every lane sustains one fetch per cycle and two lanes
reach the 2.0 fetches per cycle that worst-case prediction units need only with no bank conflict and no bubble at
all. A synthesis with two lanes gave 65,146 cells, still above 50,000, and four lanes would add about 14,000.

Resets
------

Each reset is asserted asynchronously and released through ``mvb_reset_sync`` (two flops). Flops behind it take a
synchronous reset and data registers have none, so every flop but the synchronizers can be a scan flop. The
handshake outputs of each domain are ANDed after their flops with that domain's synchronized reset, so none is high
in the cycle a reset arrives.

The register port bridge has one half in each clock domain. Each domain's synchronized reset is passed to the other
domain through a plain two-flop synchronizer, for assertion as well as release, and only that copy clears the other
half and gates ``csr_ack``. A reset that arrived asynchronously in a running domain could otherwise change a
register strobe inside its setup window. The minimum reset length of 25 ns covers two edges of the reset's own
clock, two edges of the other clock for its copy, and three ``csr_clk`` cycles to return the handshake to zero.

Memory BIST
-----------

``mvb_bist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on all twelve macros in
parallel with all-zero and all-one words. It drives one command per cycle to all banks, 2,560 commands (ten
operations on each of 256 words), so a BIST takes at least 2,560 cycles from its start write, and about 2,600 with
an idle block. A write of 1 to ``BIST_CTRL`` starts it. The block first lowers every functional ready and waits
until credits, held fetches, the write and spill queues and hub reads have drained (``busy`` in ``STATUS``), and
only then switches the bank slices' multiplexers. The comparator sits in the slice, so only a fail bit per bank
travels to ``mvb_bist``. When BIST ends, the frontiers, fill state and position are
cleared as at a core reset, and ``windows_empty`` reads 1. A fetch after BIST waits until its row is written again.

``bist_running`` is 1 from the start write, the drain included, until BIST ends, and a start in that time is ignored.
A current-view record that still waits for its right neighbour when BIST starts is kept through BIST. The next kept
current-view record replaces it if that record's bx is even, as it is for the first block of a CTU. If that bx is
odd, the kept record is spilled as its left partner. After BIST, every set that is still armed is filled again from
its first CTU, set 0 first.

Scan and clock gating
---------------------

The design has full scan with 16 chains on ``clk`` and one on ``csr_clk``. Flops are swapped for scan flops and
stitched by location after placement. The synchronizer flops stay plain flops, and no chain ends on a synchronizer's
first stage. In shift mode ``scan_mode`` holds both synchronized resets inactive and ``scan_en`` opens every clock
gate. The ASAP7 scan flop has only an inverted output, so the shift test expects every other polarity change that
the chain order gives.

A ``clk`` chain stays within one region of the floorplan, which is either the west logic strip or one macro row
of the macro strip together with its channels and the band north of it. A hop between regions can join flops on
distant leaves of the clock tree, which may then fail hold at the fast corner. Within a chain the leaves follow each
other from late to early clock arrival, so that a hop seldom captures on a later leaf. The chains are shared out among the regions
so that the longest chain is as short as the regions allow. The west strip holds just over half of the ``clk``
flops, so its chains come out a few percent longer than an even split of all flops would give.

Clock gates sit in ``mvb_clock_gate`` (the ASAP7 ICG cell in the netlist) at each lane, each bank slice, the fill
engine, BIST and the register file.

Clocks and timing
-----------------

================ ========= ============================================================================
Clock            Period    Notes
================ ========= ============================================================================
``clk``          1.0 ns    core; stereo 8K at 120 frames/s and eight pixels per clock set it
``csr_clk``      5.0 ns    register port, asynchronous to ``clk``
both, shift      10 ns     scan shift
================ ========= ============================================================================

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV on cells and nets and 10% on the SRAM,
whose timing view is typical-only. Setup uncertainty is 30 ps on ``clk``, 150 ps on ``csr_clk`` and 300 ps in
shift; hold uncertainty is 8 ps.

============ ================= =====================================================================
Interface    External delay    Internal budget at 1.0 GHz
============ ================= =====================================================================
``fetch_``   350 ps            620 ps from the pin to the port register, after 30 ps uncertainty
``mw_``      400 ps            570 ps
``hub_``     550 ps            420 ps
``csr_``     2.0 ns            2.85 ns on ``csr_clk``
============ ================= =====================================================================

Every port goes straight to or from a register placed at its edge, so these budgets hold a buffer and the wire
from the pin. External delays count from the mean clock arrival at the registers. Crossings between ``clk`` and
``csr_clk`` and the asynchronous resets are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns with hold
cut, because their synchronizers tolerate any phase but the held data must settle within one ``clk`` cycle.

``clk`` has one tree. The SRAM clock pins are taken off the macro tree and hung on the register tree. A macro input
needs 50 ps of hold at every corner plus 10% derate and 8 ps uncertainty, against a flop's 28 ps clock-to-output at
FF. The derate applies to the macro's setup and hold checks as well as to its arcs, so both checks read 55 ps. Each
macro's clock is scheduled early against the flops that launch into it, as far as the skew allows: no more than 42 ps
before the latest flop at SS on the tree stage's estimate (routing moved the macros up to 14 ps earlier against the
flops on the first routed layouts of this tree). The hold its inputs still need is met with the kit's hold cells. SLVT
is kept to at most 32% of cells, and flops are LVT.
The tree stage builds the clock network from SLVT buffers and clock gates, because they give the tree less insertion
delay and skew at SS and the network is a small share of the cells. Only a leaf driver that must slow an early leaf
may take one of the slower steps below the smallest SLVT size, RVT ``ICGx1`` and RVT or LVT ``BUFx2``.

Floorplan
---------

The outline is a 2:1 rectangle standing upright, with the long edges west and east, because the west edge carries
most pins and the lanes, and a narrow outline keeps every macro within about 100 um of them.

================================= ================== ============================================================
Item                              Value              Derivation
================================= ================== ============================================================
Macros                            16,854 um2         12 x 16.72 x 84 um
Standard cells (estimate)         8,500 um2          about 60,000 cells at the first estimate
Core at 56% utilization           45,275 um2         (16,854 + 8,500) / 0.56
Core outline                      150 x 300 um       2:1, width sqrt(45,275 / 2)
East strip                        about 100 um       4 x 16.72 um + 2 channels of 14 um + halos
West strip                        about 50 um        lanes, crossbar, return stages, write unit, registers
================================= ================== ============================================================

The core size was recomputed from the synthesized area at RTL freeze (RTL of commit 0c758bf), with the tap count
that ``flow/floorplan.tcl`` estimates before the rows exist:

================================= ================== ============================================================
Item                              Value              Derivation
================================= ================== ============================================================
Standard cells                    12,174.7 um2       87,506 cells from synthesis, before the scan swap
Macros                            16,853.8 um2       12 x 16.72 x 84 um
Taps (estimate)                   314.6 um2          about 10,790 taps of 0.029 um2, every 25 um and at both ends of each row
Core at 56% utilization           52,400 um2         (12,174.7 + 16,853.8 + 314.6) / 0.56
Core outline                      162.0 x 324.0 um   2:1, height sqrt(2 x 52,400) = 323.7 um, on 2.16 um rows
Die                               166.32 x 332.64 um 2.16 um margin east and west, 4.32 um north and south
================================= ================== ============================================================

The placed rows hold 7,931 taps, so the floorplan is at 55.7% (cells, taps and macros over the 52,488 um2 core).

The macros stay unrotated, because their pins are all on one 84 um side on M4, a horizontal layer. They sit in the
east strip as three rows of four, one row per source, with the collocated row at the north under a band of about
16 um along the north edge that holds the fill engine and the hub pins. In each row the macros face pin to pin in two
pairs (mirrored, then unmirrored) around two channels of at least 14 um plus halos, the middle two stand back to
back, and the east macro is flush with the core's east edge, so no cell row shorter than 14 um is left beside a
macro. Bank slices sit in the channel in front of their macro's pins. Lanes and the crossbar fill the west strip at
mid-height, each source's return-1 stage sits in the west strip beside its row, the write unit is north-west of the
lanes near ``mw_``, and the register file, bridge and BIST are in the south-west.

==================== ======== ====== ====================================================================
Pins                 Edge     Count  Pitch
==================== ======== ====== ====================================================================
``fetch_``, ``mw_``  west     678    0.44 um over 300 um, on M4
``clk``, ``rst_n``   west     2      centre of the west edge
``hub_``             north    549    0.27 um over 150 um, on M5
``csr_``, ``scan_``  south    113    1.3 um over 150 um
==================== ======== ====== ====================================================================

M6 is the only horizontal signal layer over the macros, because their obstructions cover M1 to M4, M5 and M7 run
north to south, and M8 and M9 carry the grid. West-going traffic from a row (up to about 900 wires: three banks' read
data, commands and write data) therefore uses M6 over the macros and M2, M4 and M6 in the horizontal channels between
the rows. The channels' height is set from the first global route's congestion map.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails under every cell row, M5 and M6 straps at a 5.4 um pitch, M7 straps at 10.8 um, and M8
and M9 meshes fed by a 50 um bump array whose VDD and VSS bumps alternate along each row and column, with the first
bump centre 25 um from the die's lower-left corner and each bump landing on the M9 straps under a 16 um square.

The M5 and M6 straps run over the whole core, the SRAM columns and the channels between them included. Over an SRAM
the M5 straps are connected down to its horizontal M4 power pins, and the M6 straps take the current across to M7,
so no cell row and no SRAM pin is more than 2.7 um of M5 away from an M6 strap. The rails just above and below an
SRAM get their via stacks under its edge as well, because its pins are on its sides only. Together they take about 9% of the
M5 tracks and 16% of the M6 tracks over the macro strip, which leaves the channels most of M5 for their vertical
signals. The M8 mesh is 2 um wide at a 6 um pitch and the M9 straps are 2 um wide, the widest the layout rules allow
on both layers, because a cell can be 50 um or more from the nearest bump of its net and the mesh carries its
current all that way.

The bump array leaves two strips farther from the bumps than the rest of the core: north of the last bump row
(y = 275 um, 57.6 um below the north edge) and east of the last bump column (x = 125 um, 41.3 um inside the east
edge). Every hot spot lies in them. There the grid gets a second M7 strap of each net midway between its own, laid
with the rest of the grid (``flow/pdn_straps.tcl``) so that the router sees it, and each strap runs between its
outermost crossings with an M6 and an M8 strap of its net, with vias at every crossing. The clock gates, their
clones, the leaf buffers and the SRAM clock buffers are kept out of the two strips as far as their sinks allow.

Each rail may drop 3% of 0.70 V at 1.25 times the virus power. Static drop is linear in current, so that is 2.4%
(16.8 mV) at the virus power itself, the limit that sign-off applies.

=================== ======== =======================================================================
Part                Budget   Notes
=================== ======== =======================================================================
M8 and M9           4 mV     mesh between bumps
M5 to M7            5 mV     straps and their vias
M1 to M4            6 mV     rails, macro pins and their vias
Reserve             1.8 mV   hot spots
Total               16.8 mV  2.4% of 0.70 V
=================== ======== =======================================================================

Sign-off writes the voltage of every pin and the current of every grid segment, but not the voltage of the nodes
between layers. ``scripts/ir_layers.py`` therefore rebuilds each segment's resistance from the grid in the DEF and
adds up the drop along the path to the worst pin of each rail, layer group by layer group. The result is an
estimate, and the script prints how far its rebuilt drops are from the solver's at the worst pins.

The first estimate is 36 mW for the SRAMs (3 mW each, as the specification counts them) and about 45 mW of logic at
the virus load, 2.2 W/mm2 on average at 1.25 times, with the crossbar and lane scalers as the hot spot. In a
hierarchy the limit would be shared out between the levels, since their drops add. This block is signed off flat,
so the whole 2.4% is its own, and the decoder top must budget its own grid on top of it.

The drop is checked at the two loads that the next section describes.

Power loads
-----------

Sign-off takes the activity for power and IR from one run of the testbench on the final netlist, over a window
that the run prints. Two loads are signed off, the virus load for the functional mode and the shift load for scan.

Virus load
~~~~~~~~~~

The virus load (``+test=workload +load=virus``) streams four pictures of 64x16 blocks through all three sources.
It is meant to keep every lane fetching in every cycle across all banks, the write port and the hub port (fill
reads and spill writes) busy in every cycle, and half of the data bits toggling. Every beat is a kept unit, and
each lane keeps to one source for a whole picture, so lanes never meet on a bank. The sources rotate over the
lanes from picture to picture. The writers run as far ahead as the lead rule allows, and the hub is always ready
and answers reads after one cycle. The window is pictures 2 and 3 (``virus_start_ns`` to ``virus_end_ns``).

A CTU brings 48 write beats (16 kept blocks for each destination), so each lane asks 48 fetches per CTU. Lanes and
write port then run at one transfer per cycle together. With the earlier 60 fetches the lanes set the pace, and
the write port could not move more than 48 beats in the 60 or so cycles of a CTU.

The beats are offered in a fixed rotation over the three destinations, so each destination gets every third
beat. A writer that waits two cycles for its bank therefore never fills its queue, and the testbench knows which
bank each writer will hold. Inside a CTU a writer's banks follow z-order (0, 1, 2, 3 and again), and a request
driven at one edge reaches the crossbar six edges later, when the writer holds the bank of the beat after the one
now offered at ``mw_``. Each lane therefore sets bit 4 of ``x`` and ``y`` so that it reads the bank before the
offered beat's, which the writer has already left. For example, with a beat for bank 2 of source 1 offered, the
lane reading source 1 goes to bank 1.

The data is built to toggle. Every record of the run is one base record or its complement, chosen by
``bx[0] ^ bx[1]``, and each lane sets bit 5 of ``x`` so that every fetch reads the other parity than the one
before. A lane's responses and a bank's read data then complement from one read to the next. ``pred0``, ``pred1``,
``lt0`` and ``lt1`` are left out of the complement (both lists used, neither long-term), so every candidate is
available and goes through the scaler. ``ref0`` and ``ref1`` carry the block's ``by[2:1]`` and ``bx[6:1]``, which
with ``pos_hi`` tell every slot of a bank apart, so a read of the wrong slot still shows.

Each free request bit changes from the lane's previous request with a probability of 72%, with ``dv_x`` of a view
complemented as a whole because its complement stays within the disparity range. The request's ``lt0`` and ``lt1``
stay 0. Idle lanes change their data in the same way, and idle hub read data is random. The rotation keeps the phase
between the three destinations for long stretches, and in some phases successive beats repeat most motion bits. While
fewer than 55% of the motion bits of ``mw_data`` change per beat (a running average), the testbench breaks the
rotation once, taking the next destination a beat early, at most once every 16 beats.

The testbench prints the figures in the first part of the table below (a Verilator run of the RTL, seed 1, window
3,831.5 to 10,000.5 ns or 6,169 cycles) and, with all three lanes fetching, fails the run below these floors:

================================================ =========
Figure                                           Floor
================================================ =========
Fetches per cycle, three lanes                   2.9
Motion write port duty                           0.95
Hub requests per cycle                           0.30
SRAM accesses per cycle                          3.85
``fetch_req_data`` toggle rate                   47%
``mw_data`` toggle rate                          48%
``hub_rsp_rdata`` toggle rate                    47%
``fetch_rsp_data`` toggle rate                   55%
``hub_req_wdata`` toggle rate                    14%
================================================ =========

A port's duty is the fraction of cycles in which it transfers (valid and ready), and a bus's toggle rate is the
fraction of its bits that change from one cycle to the next. The SRAM pin figures at the end come from the
activity of the final netlist in sign-off run virus-2 (``make signoff`` at 55d245e on the release 1.2 layout), at
this load, over its window of 4,035.5 to 10,199.5 ns. The netlist run's port figures are within 0.005 per cycle and
0.3 points of the RTL's, except ``fetch_rsp_data`` at 69.9% against 63.6%.

=============================================== ======== =============== ===================== ==============
Figure                                          Intended Ceiling         Measured              Verdict
=============================================== ======== =============== ===================== ==============
Fetches per cycle, three lanes                  3.0      3.0             2.993                 miss (0.2%)
Fetch port duty, lanes 0, 1 and 2               1.0      1.0             0.997, 0.998, 0.999   miss (0.3%)
Banks touched                                   12       12              12                    met
Accesses per bank and cycle                                              0.323 to 0.337
SRAM accesses per cycle                         12       3 + D = 4.0     3.995                 miss (0.1%)
Motion write port duty (``mw_``), D             1.0      1.0             1.000                 met
``mw_valid`` high                                                        1.000
Hub request duty, fill and spill together       1.0      D / 3 = 0.333   0.332                 at ceiling
Fill request duty (hub reads)                            D / 6           0.166
Spill request duty (hub writes)                          D / 6           0.166
Fill data duty (``hub_rsp_``)                            D / 6           0.166
``fetch_req_data`` toggle rate                  50%      75%             51.1%                 met
``mw_data`` toggle rate                         50%      71%             54.5%                 met
``hub_rsp_rdata`` toggle rate                   50%      100%            51.4%                 met
``fetch_rsp_data`` toggle rate                  50%      100%            63.6%                 met
``hub_req_wdata`` toggle rate                   50%      33%             15.4%                 miss
SRAM ``ce_in`` duty, sum of twelve macros       12       3 + D = 4.0     3.990                 miss (0.3%)
SRAM ``we_in`` duty, sum of twelve macros                D = 1.0         1.000                 met
SRAM ``wd_in`` toggle rate                      50%      33%             13.7%                 miss
SRAM ``rd_out`` toggle rate                     50%      33%             29.2%                 miss
=============================================== ======== =============== ===================== ==============

The ceilings follow from the ports and the write path:

- A lane takes at most one request per cycle and the write port one beat, so the fetch rate is at most 3.0 and
  the write duty D at most 1.0. Three short runs of the same load with only some lanes fetching
  (``+virus_lanes=0``, ``1`` and ``3``) all give a write duty of 1.000, so with the lanes steered the arbitration
  costs the write port nothing. The random stimulus gave 0.807.
- Each cycle brings at most three lane reads and D writes: two thirds of the beats go to sources 1 and 2 (one
  write each), and the current view's third comes back a picture later as fill beats, one per two blocks, each
  writing two banks. The SRAMs therefore see at most 3 + D accesses per cycle, never 12.
- A CTU needs 8 fill reads and 8 spill writes for its 48 beats, so the hub port is busy at most D / 3 of the
  cycles. The window spans 128 CTUs of the current view but 128.5 CTUs of beats, so 16 requests per CTU read
  as 0.332.
- In a fetch request the source, the set and the reserved bit stay fixed (reserved bits are written as zero),
  and so do bits 12:6 of ``x`` and ``y`` within a CTU, which leaves 54 of 72 bits (75%) free. In a motion write
  beat the 14 reserved bits stay zero and ``dest``, ``unit_x``, ``unit_y``, ``tag``, ``set`` and ``end_of_ctu``
  follow the decoding order, which leaves the 113 motion bits (71%) free. The order fields add a few changes on
  top. Every bit of ``hub_rsp_rdata`` and ``fetch_rsp_data`` can change in every cycle.
- ``hub_req_wdata`` is the data of the head entry of the fill engine's hub request queue. That entry loads the spill
  path's beat in every cycle in which it is free, whether a beat is pushed or not, so the port does not hold the last
  spill beat. Between beats the spill queue is empty and its head shows the unused entry behind it, which stays zero
  through the window because the queue never holds two records. The spill path then offers an all-zero beat, and fill
  reads carry it as well. Each spill beat therefore shows the even record in the lower half with zeros above, then
  both records, then zero again. A record bit changes twice in a beat if it is set and never if it is clear, whatever
  the record before it. A beat takes six cycles at D = 1, so the port toggles at most D / 3 = 33%, and only if every
  record bit is set. With 1,024 beats in the 6,164 cycles of the window, a bit set in every record toggles 2,048
  times (33.2%), and the bus reaches that ceiling times its share of set bits (46.3%).

  The base-or-complement records set each free bit in exactly half of the beats, so 226 of the 256 bits toggle 1,024
  times and give 14.67 points. Five bits are set in every record and toggle at the ceiling, for 0.65 points:
  ``pred0`` and ``pred1`` of both records, and bit 0 of ``ref0`` in the odd record. The 25 bits that are never set
  give nothing: ``lt0`` and ``lt1``, seven of the eight ``pos_hi`` bits (only ``by[3]`` is ever nonzero in a picture
  of 64x16 blocks), tag bits 1, 5 and 6 (tags 13 and 16), and bit 0 of ``ref0`` in the even record. The other 0.08
  points come mostly from beats whose odd block reached the spill head a cycle late, so that the lower half went to
  zero and back in between (10 of the 1,024 beats in the Verilator run of the RTL). That makes 231,424 + 10,240 +
  1,270 = 242,934 toggles, or 15.4% of 256 bits over 6,164 cycles. The figures per field below come from the
  activity of the final netlist in sign-off run virus-2.

  ============================== ===== ========= ======== ====== ======================================================
  Field, both records            Bits  Toggles   Per bit  Points Set in
  ============================== ===== ========= ======== ====== ======================================================
  ``mv0_x`` to ``mv1_y``         128   131,764   0.167    8.35   half of the beats
  ``ref0``, ``ref1``             16    16,456    0.167    1.04   half, except bit 0 (never when even, always when odd)
  ``pred0``, ``pred1``           4     8,236     0.334    0.52   every beat
  ``lt0``, ``lt1``               4     0         0        0      no beat
  ``td0``, ``td1``               32    32,936    0.167    2.09   half
  ``dv_x``, ``dv_y``             42    43,242    0.167    2.74   half
  ``pos_hi``                     16    2,052     0.021    0.13   half for ``by[3]``, no beat for the others
  ``tag``                        14    8,248     0.096    0.52   half for bits 0, 2, 3 and 4, no beat for 1, 5 and 6
  All                            256   242,934   0.154    15.40
  ============================== ===== ========= ======== ====== ======================================================

  Per bit is toggles per bit and cycle, and points are shares of the bus figure. Holding the last spill beat would
  lower the figure rather than raise it. In the Verilator run the same beats, one after the other, differ in 6.9% of
  the bus bits per cycle, because successive beats often cover the same two columns in two rows (blocks (0, 0) and
  (1, 0), then (0, 1) and (1, 1)) and so make the same choice of base or complement. The testbench can raise the
  figure only by setting more bits in the current view's records.
- Each macro sees at most (3 + D) / 12 = 0.33 commands per cycle. Its write data register loads only with a
  command and its read data changes only after one, so neither can reach 50%. Changes to and from X, which the
  model gives while ``ce_in`` is low, come on top of the read data figure. The read data reaches 29.2% of its
  33%, while the write data reaches only 13.7%. From the RTL: a bank's write data register in the crossbar loads
  its source's write head on every command at that bank, lane reads included, and the head moves every third
  cycle. Because the records alternate between the base and its complement, the register changes only when an
  odd number of heads has passed since the bank's last command, and two heads later it holds nearly the same
  record again. We have not measured how the commands fall against the heads.

The fetch lanes lose 0.1% to 0.3% of their cycles (6 to 18 cycles per lane in the window), in short stretches
at the start of the window and at the picture boundaries, where a fetch waits in stage 4 for the scoreboard.
``fetch_rsp_data`` toggles above its intended half, because each response complements the one before,
which is what makes the SRAM read data change on every read.

``+virus_data=random`` brings back the earlier stimulus (every field random, beats in random order, 60 fetches
per lane and CTU). It gives 2.966 fetches and 0.807 write beats per cycle, 0.265 hub requests and 3.773 SRAM
accesses per cycle, and toggle rates of 37.1% (``fetch_req_data``), 31.1% (``mw_data``), 49.9%
(``hub_rsp_rdata``), 34.7% (``fetch_rsp_data``) and 13.2% (``hub_req_wdata``), so it fails every floor but those
of the fetch rate and ``hub_rsp_rdata``.

Shift load
~~~~~~~~~~

The shift load (``+test=latency +load=shift``) holds ``scan_mode`` and ``scan_en`` high and inverts every scan input
on each rising edge of its clock, with both clocks at 10 ns. The ASAP7 scan flop has only an inverted output, so
once a chain is full every one of its flops changes in every shift cycle. The window (``shift_start_ns`` to
``shift_end_ns``) is the 500 cycles after a fill of 1,500 cycles, which covers the longest chain (1,237 flops on run clean-3).

=============================================== ============ ===================== =======
Figure                                          Intended     Measured              Verdict
=============================================== ============ ===================== =======
Toggles per scan flop and shift cycle           1.0          1.000 (18,489 flops)  met
=============================================== ============ ===================== =======

The measured rate comes from the activity of the final netlist in the sign-off of run clean-3 (commit 47969e0) at
the shift load. Of the 18,515 flops, 18,489 switch at 100 MHz, in every shift cycle of the window, 16 switch in 499
of its 500 cycles, and the 10 flops of the reset synchronizers, which are not on a chain, do not switch. The chains
hold 18,501 flops. (Sign-off run signoff-1 read 1.000 on all 18,177 scan flops of that netlist.) The testbench also counts the changes at the 17 chain outputs over the window
(``shift_chain_toggle_pct`` and ``shift_chains_toggling_every_cycle``). These read 0 on the RTL, where
``scan_out`` is tied low until the chains are stitched, and are meant for the netlist runs.
