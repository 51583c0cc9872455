Adzebill-MVB interface
======================

This is what is seen at the ports and registers of ``mvb``. A testbench can be written from it alone, together with the
window and scoreboard rules in the specification (sections Memory organization and Scoreboard and window protocol).

Conventions
-----------

Every transfer uses valid and ready and happens at a rising edge of its clock where both are high. Valid and the data
stay stable until the transfer. Vectors per lane are packed with lane 0 in the low bits. All fields are little-endian bit
ranges, signed fields are two's complement, and reserved bits are written as zero and ignored. ``LANES`` is 3.

Ports
-----

============================ ===== =============== ======= ==================================================
Port                         Dir   Width           Clock   Use
============================ ===== =============== ======= ==================================================
``clk``                      in    1                       core clock, 1.0 GHz
``rst_n``                    in    1               async   core reset, active low
``fetch_req_valid``          in    LANES           clk     one request per lane per cycle
``fetch_req_ready``          out   LANES           clk
``fetch_req_data``           in    72 x LANES      clk     fetch request, table below
``fetch_rsp_valid``          out   LANES           clk     responses in request order per lane
``fetch_rsp_ready``          in    LANES           clk
``fetch_rsp_data``           out   96 x LANES      clk     fetch response, table below
``mw_valid``                 in    1               clk     one 4x4 motion unit per beat
``mw_ready``                 out   1               clk
``mw_data``                  in    160             clk     motion write beat, table below
``hub_req_valid``            out   1               clk     memory hub request
``hub_req_ready``            in    1               clk
``hub_req_write``            out   1               clk     1 for a write, 0 for a read
``hub_req_addr``             out   32              clk     byte address, 32-byte aligned
``hub_req_wdata``            out   256             clk     two records, lower address in bits 127:0
``hub_rsp_valid``            in    1               clk     read data, in request order
``hub_rsp_ready``            out   1               clk
``hub_rsp_rdata``            in    256             clk
``csr_clk``                  in    1                       register port clock, 200 MHz, asynchronous to ``clk``
``csr_rst_n``                in    1               async   register port reset, active low
``csr_req``                  in    1               csr_clk four-phase request
``csr_ack``                  out   1               csr_clk four-phase acknowledge
``csr_write``                in    1               csr_clk
``csr_addr``                 in    8               csr_clk word address
``csr_wdata``                in    32              csr_clk
``csr_rdata``                out   32              csr_clk valid while ``csr_ack`` is high after a read
``scan_mode``                in    1               static  0 in functional operation
``scan_en``                  in    1               static  0 in functional operation
``scan_in``                  in    17              clk     chains 0 to 15 on ``clk``, chain 16 on ``csr_clk``
``scan_out``                 out   17              clk
============================ ===== =============== ======= ==================================================

Every data and valid input and every output is registered inside the block. ``fetch_rsp_ready`` and ``hub_req_ready``
drive only the enable and pop pointer of their queue heads.

Records
-------

Each 16x16 block has one 128-bit record. A motion write beat carries the same motion fields (bits 112:0). The tag is
added when the record is written into a window.

========= ========= ==========================================================================================
Bits      Field     Meaning
========= ========= ==========================================================================================
15:0      mv0_x     list 0 vector, quarter samples, signed
31:16     mv0_y
47:32     mv1_x     list 1 vector
63:48     mv1_y
67:64     ref0      list 0 reference index
71:68     ref1      list 1 reference index
72        pred0     list 0 used
73        pred1     list 1 used
74        lt0       list 0 reference is long-term
75        lt1       list 1 reference is long-term
83:76     td0       POC of the block's picture minus POC of its list 0 reference, clipped to -128..127
91:84     td1       the same for list 1
104:92    dv_x      disparity vector, whole samples, signed
112:105   dv_y
120:113   pos_hi    block position bits above the window (see the specification, Memory organization)
127:121   tag       picture tag of the block's picture
========= ========= ==========================================================================================

A block with neither ``pred0`` nor ``pred1`` is intra or unavailable.

Fetch request
-------------

========= ================ =======================================================================================
Bits      Field            Meaning
========= ================ =======================================================================================
1:0       source           0 collocated picture, 1 and 2 the reference views or base layers, 3 reserved
2         set              picture set of the current picture that asks (registers SET0 and SET1)
3         col_from_l0      HEVC collocated_from_l0_flag of the current slice
4         no_backward      HEVC NoBackwardPredFlag of the current slice
17:5      x                sample position in the current picture, 0 to 8191
30:18     y
44:31     dv_x             disparity vector, quarter samples, signed
52:45     dv_y
60:53     tb0              POC of the current picture minus POC of its list 0 target reference, clipped to -128..127
68:61     tb1              the same for list 1
69        lt0              list 0 target reference is long-term
70        lt1              list 1 target reference is long-term
71        reserved
========= ================ =======================================================================================

A request with source 3 is answered with status absent. While source 1 is 256x8 (``SRC1_CFG`` bit 28), source 2 has
no window, so a request with source 2 is answered absent at once, never held, and a motion write beat for source 2 is
taken and dropped without a write, a frontier move or a count in ``COUNT_LEAD``.

A fetch is made for the CTU at the current view position or the CTU after it. A collocated fetch must read a block
in the CTU row of its (x, y), and a view fetch a block within R block columns of the CTU of its (x, y). Otherwise a
collocated fetch into the next CTU row of a picture wider than 128 blocks can wait for a fill that waits for the
position, and a view fetch beyond R can read a block that the lead rule lets the view overwrite.

Fetch response
--------------

========= ============ ==========================================================================================
Bits      Field        Meaning
========= ============ ==========================================================================================
1:0       status       0 found, 1 absent, 2 late
2         avail0       list 0 candidate available
3         avail1       list 1 candidate available
19:4      mv0_x        list 0 candidate, quarter samples, signed; zero when not available
35:20     mv0_y
51:36     mv1_x        list 1 candidate
67:52     mv1_y
71:68     ref0         the record's ref0
75:72     ref1         the record's ref1
88:76     dv_x         the record's dv_x
95:89     dv_y         the record's dv_y saturated to -64..63
========= ============ ==========================================================================================

When the status is absent or late, every other field is zero. The candidates follow the TMVP rules of the
specification (section Fetch function).

Motion write beat
-----------------

========= ============ ==========================================================================================
Bits      Field        Meaning
========= ============ ==========================================================================================
112:0     motion       record bits 112:0
114:113   dest         0 current view, 1 source 1, 2 source 2, 3 reserved (the beat is taken and dropped)
125:115   unit_x       4x4 unit column in the destination picture
136:126   unit_y       4x4 unit row
143:137   tag          picture tag of the destination picture
144       set          picture set that the destination picture belongs to
145       end_of_ctu   last beat of its CTU
159:146   reserved
========= ============ ==========================================================================================

Beats of one destination come in HEVC decoding order: CTUs in raster order, and 4x4 units in z-order inside a CTU.
Beats of different destinations may interleave in any way. Only units whose ``unit_x`` and ``unit_y`` are both
multiples of four (the top-left unit of a 16x16 block) are kept. The current view's kept records are spilled to the
memory hub, and its ``end_of_ctu`` beats move the current view position. The decoder must send a CTU's current-view
beats only after every fetch of that CTU has been answered.

Memory hub
----------

A picture's records lie in hub memory in CTU raster order, 16 records (256 bytes) for each CTU, including the blocks
of a partial CTU that lie outside the picture. Inside a CTU the record of block (bx, by) is at index
4 * (by mod 4) + (bx mod 4), so record r of CTU c is at byte ``base + 256 * c + 16 * r``. A beat carries two records,
the even index in bits 127:0. Read responses come back in request order, and ``hub_rsp_ready`` is high whenever the
fill engine has room for the beat. A spilled beat whose odd record lies outside the picture carries zero there.
A spilled record carries its beat's tag and its ``pos_hi`` of the 128x8 shape in bits 127:113, and the fill engine
ignores those bits of what it reads.

The hub must answer a read with the data of every write that it took before the read, even one taken in the
cycle just before it. The block reads back a collocated picture that it may still be spilling, and it orders that
read only by sending it after the spill writes.

The hub port belongs to the core clock domain and is reset by ``rst_n``: the hub must drop every read it owes when
``rst_n`` is asserted.

Register port
-------------

An access is a four-phase handshake on ``csr_clk``. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata``
and raises ``csr_req``. The block raises ``csr_ack`` when the access is done, with read data on ``csr_rdata``. The
master then lowers ``csr_req``, and the block lowers ``csr_ack``. The address and data must stay stable while
``csr_req`` is high. A write takes effect in the core domain before ``csr_ack`` rises. One access takes about
three ``csr_clk`` cycles and four ``clk`` cycles in each direction.

Registers
---------

Every RW field is 0 after ``rst_n``. Writes to read-only fields and to unused addresses are ignored, and reads of
unused addresses and of ``BIST_CTRL`` return zero.

======= ================= ==== =================================================================================
Address Name              Type Fields
======= ================= ==== =================================================================================
0x00    ID                RO   0x4D564201
0x01    CUR_GEOM          RW   width_blocks 8:0, height_blocks 24:16 of the current picture
0x02    SRC1_CFG          RW   width_blocks 8:0, height_blocks 24:16, shape 28 (0 128x8, 1 256x8), kind 29 (0 view, 1 layer)
0x03    SRC2_CFG          RW   as SRC1_CFG, but bit 28 is reserved and reads 0 (always 128x8)
0x04    SRC1_SCALE        RW   scale_x 15:0, scale_y 31:16, unsigned, 14 fraction bits (0x4000 is 1.0)
0x05    SRC2_SCALE        RW   as SRC1_SCALE
0x06    RANGE             RW   disparity range R in blocks 5:0, at most 60
0x07    LATE_LIMIT        RW   cycles 15:0 that a fetch may be held before it is answered late; 0 never
0x10    SET0_CTRL         RW   armed 0, fill_enable 1
0x11    SET0_TAGS         RW   current_tag 6:0, col_tag 14:8, source1_tag 22:16, source2_tag 30:24
0x12    SET0_COL_BASE     RW   hub byte address of the collocated picture's records, 256-byte aligned
0x13    SET0_SPILL_BASE   RW   hub byte address where the current picture's records are spilled, 256-byte aligned
0x18    SET1_CTRL         RW   as SET0
0x19    SET1_TAGS         RW
0x1A    SET1_COL_BASE     RW
0x1B    SET1_SPILL_BASE   RW
0x20    STATUS            RO   busy 0, windows_empty 1, bist_running 2, bist_done 3, bist_pass 4, current_set 8
0x21    BIST_CTRL         WO   start 0
0x22    BIST_RESULT       RO   fail per bank 11:0, bank 4 * source + bank index
0x28    COUNT_FETCH       RO   responses with status found
0x29    COUNT_ABSENT      RO   responses with status absent
0x2A    COUNT_LATE        RO   responses with status late
0x2B    COUNT_LEAD        RO   writes that broke the lead rule
0x2C    COUNT_CONFLICT    RO   one per lane and cycle in which the lane waited for a bank that another lane or a writer held
======= ================= ==== =================================================================================

The source configurations, and the shape above all, may change only while the block is idle and no set is armed,
because records already in a window keep the placement they were written with.

Counters are 32 bits, wrap, and are cleared by ``rst_n`` only. ``armed`` is cleared by the block when the current view
leaves the set's picture (its last ``end_of_ctu`` beat), and software re-arms the set for the picture after next.

Three lanes that ask one bank at three addresses in one cycle add 3 to ``COUNT_CONFLICT``, two in the first cycle
and one in the second. ``windows_empty`` is 1 while no source's frontier is valid, from ``rst_n`` or the end of BIST
until the first frontier moves.

Requests that meet
------------------

================================================= =============================================================
Case                                              Outcome
================================================= =============================================================
Two or more lanes ask for one bank and one        All are granted in the same cycle and read the same record.
address in one cycle
Two or more lanes ask for one bank at different   One is granted per cycle, round-robin over the lanes, and
addresses                                         the others wait. Each lane keeps its own order.
A writer and lanes ask for one bank               Lanes win, and the writer takes the first idle cycle. A writer
                                                  that has waited four cycles wins outright.
A fetch and a write of the same slot              A fetch released by the scoreboard finds its record, because
                                                  the frontier moves only after the write. A fetch of a slot that
                                                  a later block is overwriting (the lead rule broken) sees the
                                                  old record or status absent; the order is free.
Fill and fetch of one slot                        As for a write: the fill engine keeps its own lead rule, so a
                                                  held fetch always finds its record.
Beats of two destinations at ``mw_``              Taken in port order; no destination waits for a fetch.
``fetch_rsp_ready`` low                           The response queue holds 12 entries. A lane takes at most 17
                                                  requests beyond those whose responses have been taken (12
                                                  for the queue and 5 in its first stages) before
                                                  ``fetch_req_ready`` falls. No bank waits.
A register write during BIST                      Takes effect at once. A second BIST start while BIST runs is
                                                  ignored.
A register write to an armed set                  Takes effect at once; software must write a set only while it
                                                  is not armed.
                                                  Writing ``SETx_CTRL`` again with the same value has no effect
                                                  while the set is armed, so software may repeat an arming write
                                                  that ``csr_rst_n`` may have dropped. A repeat that takes effect
                                                  in or after the cycle in which the block clears ``armed``
                                                  leaves the set armed.
Fetch while the block drains for BIST             ``fetch_req_ready`` and ``mw_ready`` are low from the start
                                                  write until BIST is done.
================================================= =============================================================

Resets
------

Each reset is asserted asynchronously and released after two edges of its own clock. While ``rst_n`` is low, or for
two ``clk`` edges after it rises, ``fetch_req_ready``, ``fetch_rsp_valid``, ``mw_ready``, ``hub_req_valid`` and
``hub_rsp_ready`` are low. ``csr_ack`` is low while ``csr_rst_n`` is low, and from the second ``csr_clk``
edge after ``rst_n`` falls until the core has left reset, because the core reset reaches the register port only
through a synchronizer.

``rst_n`` alone clears the whole core domain: lanes, queues, frontiers, position, fill state, registers and
counters. The window contents are kept but no longer trusted (``windows_empty`` is 1). The register port sees the
core reset only through a synchronizer, so an access whose ``csr_ack`` rises before the second ``csr_clk`` edge after
``rst_n`` falls was completed before the reset. It is not repeated, and the reset clears what it wrote like any other
register contents. If the master still holds ``csr_req`` when the core leaves reset, ``csr_ack`` stays low until the
master lowers it, and the next access starts at the next rise of ``csr_req``. Any other access in flight is started
again and completed once after the core has left reset, provided the master still holds ``csr_req``. In either case
``csr_ack`` does not rise while ``csr_req`` is low.

``csr_rst_n`` alone clears the register port and the core half of the bridge. The core keeps running and keeps every
register value. An access that had not yet been acknowledged is dropped; a write that had reached the core before
the reset stays done.
A ``csr_req`` that is still high when ``csr_rst_n`` ends starts a new access.

Each reset must be held low for at least 25 ns, with both clocks running: two edges of its own clock to assert,
two edges of the other clock for its copy in the other domain, and three cycles of the slower clock to clear the
handshake.
