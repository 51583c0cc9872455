Adzebill-MVB integration notes
==============================

These notes are for the decoder top that instantiates ``mvb``. The ports, fields and registers are in the interface
document (Adzebill-MVB interface), and the rules behind them in the specification. Figures that come from the layout
are measured on run reroute-1, the release 1.2 build, and power and IR figures on its sign-off runs at the virus
load of release 1.3 (run virus-2, ``make signoff`` at commit 55d245e), which ended in SIGNOFF PASS. Its stages up to
the route are those of run clean-3, a build from a fresh clone with an empty ``build/``, with the clock stage and
the reroute stage added after the route. The hand-off of record is release 1.3's (README, Releases), and the
small views under ``views/`` are that build's.

Placement and pins
------------------

The block is a 2:1 rectangle standing upright, 166.32 um wide and 332.64 um tall. The fetch lanes and the motion write
port are on the west edge, so the prediction pipes should sit west of it. The memory hub port is on the north edge,
and the register port (with ``csr_clk`` and ``csr_rst_n``) and the scan ports are on the south edge. The east edge
has no pins. Every signal pin is a 0.024 um wide rectangle reaching 0.4 um into the block from its edge.

========= ====== ============================================================================ ==================
Edge      Layer  Ports, in order along the edge                                               Span (um)
========= ====== ============================================================================ ==================
west      M4     ``mw_valid``, ``mw_ready``, ``mw_data`` (bit 159 lowest)                     y 4.6 to 81.3
west      M4     lane 2: ``fetch_rsp_valid``, ``fetch_rsp_ready``, ``fetch_rsp_data``,         y 81.8 to 163.2
                 ``fetch_req_valid``, ``fetch_req_ready``, ``fetch_req_data``
west      M4     lane 1, same order, with ``rst_n`` and ``clk`` near the middle of the edge   y 163.7 to 246.1
west      M4     lane 0, same order                                                           y 246.6 to 328.1
north     M5     ``hub_req_addr``, ``hub_req_ready``, ``hub_req_valid``, ``hub_req_wdata``,    x 2.3 to 87.9
                 ``hub_req_write``
north     M5     ``hub_rsp_rdata``, ``hub_rsp_ready``, ``hub_rsp_valid``                       x 88.2 to 164.0
south     M5     ``csr_ack``, ``csr_addr``, ``csr_clk``, ``csr_rdata``, ``csr_req``,            x 2.4 to 40.1
                 ``csr_rst_n``, ``csr_wdata``, ``csr_write``
south     M5     ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``                          x 40.6 to 58.0
========= ====== ============================================================================ ==================

``rst_n`` is at y = 166.1 um and ``clk`` at y = 166.6 um. The abstract (``mvb.lef``) gives every pin's exact
rectangle.

Signals use M1 to M7. The abstract obstructs M1 to M8 over the whole block, with only the signal pins left open at
the edges, and has no obstruction on M9, where the supply straps are its pins.

Power and bumps
---------------

M8 and M9 carry the block's power mesh. The M9 straps run north to south, 2 um wide on a 10 um pitch, with 16 VDD
straps centred at x = 8.16 + 10k um and 17 VSS straps centred at x = 3.16 + 10k um. They are the block's supply
pins in the abstract. The mesh expects the top's 50 um bump array with VDD and VSS alternating along each row and column,
the first bump centre (a VDD bump) 25 um from the block's lower-left corner, and each bump landing on the M9
straps under its 16 um square pad. That gives three columns (x = 25, 75 and 125 um) and six rows (y = 25 to
275 um), 9 VDD and 9 VSS bumps, and it is the feed that sign-off analyses the drop with.

The power figures are from sign-off at TT with the extracted parasitics, over the measured window of each load.

=============================== ============== ============== =============================================
Load                            Window         Power          Of which
=============================== ============== ============== =============================================
virus (``+test=workload``       6,164 ns       128.5 mW       not split at this load
``+load=virus``)
scan shift (``+test=latency``   5,000 ns       54.4 mW        40.9 mW SRAMs, 1.3 mW clock, 1.7 mW leakage
``+load=shift``, 10 ns clocks)
=============================== ============== ============== =============================================

The totals are from reroute-1's database, the virus load at release 1.3 (virus-2) and the shift load at release
1.2, which virus-2 repeated. The split of the shift load into SRAMs, clock and leakage was read on run straps-3
(release 1.1), whose total was the same. At release 1.2's virus load (115.3 mW) it was 70.1 mW SRAMs, 8.8 mW clock
and 1.7 mW leakage. We have not split the new virus load's total.

The static drop is within the limit of 2.4% (16.8 mV) of 0.70 V on both rails at both loads.

====== ====== =================== ==================================================
Load   Rail   Worst drop          Place
====== ====== =================== ==================================================
virus  VDD    12.15 mV (1.74%)    clock gate clone ``u_fill.u_read_clock_gate.u_icg_clone_27`` at (141.9, 327.0) um
virus  VSS    11.01 mV (1.57%)    hold buffer ``hold26735`` at (147.1, 326.7) um
shift  VDD    5.20 mV (0.74%)     SRAM ``g_bank[3]`` at (155.8, 268.7) um
shift  VSS    5.67 mV (0.81%)     SRAM ``g_bank[11]`` at (155.8, 46.2) um
====== ====== =================== ==================================================

Every hot spot lies north of the last bump row or east of the last bump column, where the mesh carries current
farthest, and the grid has extra M7 straps there (specification, Power grid and IR drop). ``ir/hotspots.txt`` in
the hand-off lists the worst regions of each rail and load, with the cells under them and the layer that carries
most of the drop there.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``csr_clk`` at 200 MHz, asynchronous to each other. Each reset is asynchronous in assertion
and must be held for at least 25 ns with both clocks running. The memory hub port belongs to the ``clk`` domain and is
reset by ``rst_n``: the hub must drop every read that it owes the block when ``rst_n`` is asserted, because the fill
engine forgets its outstanding reads.
The hub must also answer a read with the data of every write that it took before the read, because the fill of a
collocated picture that the block has just spilled reads it back through the same port (interface, Memory hub).

Both clocks have their trees inside the block. The port budgets of the block count from the mean clock arrival at
its registers, so the top must clock its own registers on these interfaces with about the same insertion delay, and
treat the ``clk`` pin of ``mvb`` as a sink that already holds the insertion delay below. The SRAM clock pins are
sinks of the same tree and sit at a small offset from the flops. The ``clk`` pin is 10.7 fF at SS and ``csr_clk``
3.1 fF.

====================================== ================ ================ =====================================
Figure (run reroute-1)                 SS               FF               Measured by
====================================== ================ ================ =====================================
``clk`` insertion delay, flop mean     227.6 ps         155.8 ps         timing model session, from the pin
``csr_clk`` insertion delay, mean      48.1 ps          32.1 ps          same
``clk`` skew over flops and SRAMs      75.8 ps          55.2 ps          ``scripts/clock_skew.tcl``
``clk`` skew over flops                64.5 ps          55.2 ps          same
SRAM clock offset from the flop mean   -44.3 to -5.2 ps -25.1 to -1.4 ps same
====================================== ================ ================ =====================================

The clock skew script and sign-off give a flop mean of 275.1 ps at SS and 174.1 ps at FF for ``clk``, because the
block's SDC drives every input, ``clk`` too, from a BUFx2. The figures above, the models and ``mvb_top.sdc`` count
from the pin itself. The top's own driver adds its delay to them.

Registers and BIST
------------------

The register map is in the interface document (Adzebill-MVB interface, section Registers). At bring-up, software
reads ``ID`` (0x00, 0x4D564201), writes the geometry (``CUR_GEOM``, ``SRC1_CFG``, ``SRC2_CFG``, ``SRC1_SCALE``,
``SRC2_SCALE``, ``RANGE``, ``LATE_LIMIT`` at 0x01 to 0x07), then programs a picture set (``SET0_*`` at 0x10 to 0x13
or ``SET1_*`` at 0x18 to 0x1B) and arms it through its ``CTRL`` register before the first fetch or motion write that
names it. ``STATUS`` (0x20) and the counters at 0x28 to 0x2C are read-only.

The memory BIST runs March C- on all twelve SRAMs in parallel and is started from the register port:

1. Stop sending fetches and motion beats, or let the block hold them: from the start write until BIST is done,
   ``fetch_req_ready`` and ``mw_ready`` are low.
2. Write 1 to ``BIST_CTRL`` (0x21). ``bist_running`` (``STATUS`` bit 2) rises at the start write, before the block
   drains its queues and hub reads.
3. Poll ``STATUS`` until ``bist_done`` (bit 3) is 1. This takes about 2,600 ``clk`` cycles.
4. Read ``bist_pass`` (bit 4). On a fail, ``BIST_RESULT`` (0x22) has one bit per bank, bank ``4 * source + bank
   index``.
5. The windows are now empty (``windows_empty``, bit 1), as after a core reset, while the registers keep their
   values. Fetches wait until their rows are written again.

A second start while BIST runs is ignored.

Rules the decoder top must keep
-------------------------------

- Send a CTU's current-view motion beats only after every fetch of that CTU has been answered.
- Keep each reference view and base layer within the lead rule of the specification (section Lead rule). A write
  that breaks it is still made, and is counted in ``COUNT_LEAD``, and fetches of the overwritten blocks may return
  absent.
- Program a picture set only while it is not armed, and arm it before the first fetch or motion write that names
  it. The block clears ``armed`` when the current view leaves the set's picture.
- Keep the disparity range at 60 blocks or less, and base layers at 256 blocks wide or less. A base layer wider
  than 128 blocks must be source 1 with the 256x8 shape (``SRC1_CFG`` bit 28), and source 2 then has no window.
  Keep base layers at a ratio of 1 or more (``scale_y`` at most 0x4000).
- Run BIST only with the block otherwise quiet enough to drain: BIST lowers every functional ready until it ends.
  A fetch held for a row that is never written, with ``LATE_LIMIT`` at 0, holds the drain for good, so write
  every row that an owed fetch needs (or set ``LATE_LIMIT`` above 0) before the start write.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode both are 1, the block's resets are held
inactive, and every clock gate is open. Chains 0 to 15 shift on ``clk`` and chain 16 on ``csr_clk``, both at
100 MHz. The scan flops have an inverted output, so a pattern appears at ``scan_out`` inverted wherever the chain's
number of inversions is odd.

The ``clk`` chains stay within one region of the floorplan each, so their lengths follow the regions:

============= =========== ============ ============================== ================================
Chains        Clock       Flops each   Region                         Ports
============= =========== ============ ============================== ================================
0 to 7        ``clk``     1,167 or     west strip                     ``scan_in[n]``, ``scan_out[n]``
                          1,168
8 to 10       ``clk``     1,074 or     south macro row
                          1,075
11 to 13      ``clk``     1,129 or     middle macro row
                          1,130
14 and 15     ``clk``     1,236 or     north macro row
                          1,237
16            ``csr_clk`` 76           west strip                     ``scan_in[16]``, ``scan_out[16]``
============= =========== ============ ============================== ================================

Chains 0, 2, 4, 6, 10, 11 and 15 invert, and the others do not. A full shift takes 1,237 cycles, the length of
the longest chain (our scan check shifts 1,301, with 64 cycles of margin). The order of the flops in every chain is
in ``scan_chains_cts.txt`` of the build.

Timing models
-------------

The block is delivered with two Liberty models for each corner, one for setup (``mvb_SS_setup.lib``,
``mvb_TT_setup.lib``, ``mvb_FF_setup.lib``) and one for hold (``mvb_SS_hold.lib`` and so on). The top reads both
models of a corner, the setup model for late paths and the hold model for early ones. In OpenSTA that is::

  read_liberty -corner ss -max mvb_SS_setup.lib
  read_liberty -corner ss -min mvb_SS_hold.lib

and other timers have the same split (a minimum library beside the maximum one). Read alone, the setup model's
outputs are too late for hold and the hold model's too early for setup. The models carry timing only, so power
comes from the figures above and the activity file.

Each input has a setup and a hold arc to its clock pin, and each output a clock-to-output arc. The arcs include the
block's own clock tree, so the top times the models with its clocks propagated to the block's pins. The clock pins
carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, for the top's clock tree
synthesis. ``scan_mode`` is held at 0 and ``scan_en`` is left free, as in the flow, so the scan ports have arcs
too. The top holds ``scan_en`` at 0 in functional timing. The 32 inputs that reach no cell (bit 71 of each lane's
request, ``mw_data[159:146]`` and ``hub_rsp_rdata[255:241]``) have no arcs, and neither have the constant outputs
``hub_req_addr[4:0]``.

For example, the setup arc of ``mw_valid`` at SS is the data path from the pin to its register, plus the
register's setup time, minus the clock's insertion delay to that register. A top register that launches
``mw_valid`` therefore has ``period - uncertainty - setup arc`` for its clock-to-output and wire, counted from the
clock edge at the ``mvb`` clock pin.

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

OpenSTA's ``write_timing_model`` writes one model a corner, in a session with only that corner loaded, from the
routed block with its extracted parasitics and the functional constraints. That raw model is optimistic in two
ways. It leaves out the block's derates (5% on cells and nets, 10% on the SRAMs), and it gives each output one
clock-to-output arc from the late path, so an output whose early path is shorter reads hold slack that the block
does not have (up to 160 ps on ``csr_ack`` at SS). OpenSTA keeps only the first of two parallel arcs between the
same pins, so one model can't carry both a late and an early arc.

So we measure, in the same session, the worst setup and hold slack of every port in flat timing with the derates
(the port's slack in the timing graph), and the same slack through the raw model in a wrapper that instantiates it
with the same constraints. ``flow/handoff_arcs.py`` then moves every arc by the difference, so that the model
reads 0.5 ps less slack than the flat block at each port, check and corner. Input setup and hold constraints move
in both models. The setup model's clock-to-output arcs are moved to the late path with late derates, and the hold
model's to the early path with early derates. The move is a constant for each arc, so the models follow the load
and slew tables of the raw model around the sign-off conditions (5 fF on each output, the clock pin's own slew).

The model check (``timing_models.rpt`` in the hand-off, from ``scripts/check_models.py``) times every port through
the finished models, with the setup model as the maximum and the hold model as the minimum library, and fails
where a model reads more than 1 ps more slack than flat timing with the derates, or where a port has a path in one
and not the other. The port delays in that check count from the clock edge at the pin, so its slacks compare like
with like but are not sign-off figures. ``make handoff-model-fault`` shows the check failing on the raw models.

``mvb_top.sdc`` is the boundary the block was signed off with, in plain numbers: clocks and their uncertainty, the
port delays, the output load and input driver, the crossings between the clocks and the clock latencies above, as
``set_clock_latency -min`` (FF) and ``-max`` (SS).

Hand-off
--------

``make handoff`` builds the hand-off from the final database into ``build/mvb/handoff``, after ``make signoff``. It
runs the sign-off runs itself if they are missing or older than the database, and fails when a sign-off folder was
made from another database than ``final.odb``. ``MANIFEST`` lists every file with its sha256 sum and size.

=============================== ================================================================================
File                            Contents
=============================== ================================================================================
``mvb.gds``                     layout, a copy of the final GDS (the SRAMs are empty cells)
``mvb.lef``                     abstract, each pin checked to lie on drawn metal in the GDS (``abstract_check.txt``)
``mvb_SS_setup.lib`` and more   timing models, see above, with ``timing_models.rpt``
``mvb_top.sdc``                 boundary constraints
``mvb.v.gz``                    final netlist, without fillers and tap cells
``mvb.spef.gz``                 extracted parasitics. The kit's extraction rules have one corner, so this file
                                serves SS, TT and FF.
``virus_activity.saif.gz``      virus load activity on the final netlist (SAIF 2.0), with ``virus_window.txt``,
                                read back into the netlist in ``saif_check.txt``
``ir/``                         IR maps and summary, the hot spots (``hotspots.txt``), and each rail's log, pin
                                voltages and segment currents at both loads
``clock_skew.txt``              clock figures above
=============================== ================================================================================

The activity file is the sign-off simulation's activity of the final netlist over the virus window of the
workload run (4,035.5 to 10,199.5 ns on virus-2, 6,164 ns). Sign-off gives each pin a toggle rate and a duty, and
we convert them to SAIF counts with a 1 ns timescale, so ``TC`` is the rate times the window rounded to a whole
toggle and ``T1`` is the duty times the window rounded to a whole ns. ``T0`` is the rest of the window and ``TX`` is
0. The file holds one instance ``mvb`` with the ports as nets, and inside it one instance for each cell of the
netlist with its pins as nets, the way a gate-level simulation dumps them, because OpenSTA takes activity from
``NET`` entries only. Brackets in names are escaped, while ``.`` and ``$`` in the names Yosys gave the flops (for
example ``g_bank\[0\].u_bank.addr_q\[0\]$_DFF_P_``) are left bare, because OpenSTA matches instance names as
written. In OpenSTA, read the netlist, the SPEF and the constraints and then ``read_saif -scope mvb``. The reader
annotates only from the top of the design it has loaded, so the file is meant for a session on the block.

The check reads the file back into ``mvb.v`` at TT and compares total power with the sign-off's own activity file.
Rounding moves a pin by at most half a toggle and half a ns in the window, which is far below 0.1% of the total, so
the check fails at a difference above 1% or when fewer than 99% of the sign-off's pins and ports are annotated.

The small views (``mvb.lef``, the six models, ``mvb_top.sdc`` and ``ir_summary.txt``) are committed under
``views/`` with ``make handoff-views``, and sign-off compares them with the ones just built.

Open items
----------

The views in ``views/`` and the hand-off come from run repair-2 (``make signoff`` and ``make handoff`` at 233ac77;
the abstract, timing models and boundary SDC are the same bytes as run repair-1's). Sign-off ended in SIGNOFF
OPEN: every check passes but the size, which is above sign-off's bar (README, Open), so the block is not signed
off and has no release. Timing, power and IR drop are estimates, since the SRAM views are typical only. These
limits remain:

- Hold at FF has 7.4 ps of margin, on a scan hop from ``u_xbar.cmd_wdata[581]`` into ``g_bank[4].u_bank``. The
  top's flat timing may read a block's hold a few ps worse than the block alone, so check this path there first.
- The skew over all ``clk`` sinks is 69.4 ps at SS against the 80 ps limit, with the SRAM clocks up to 31.8 ps
  before the flop mean. The top adds its own skew to the block's.
- The timing models must be read in pairs, the setup model as the maximum and the hold model as the minimum
  library of a corner. Away from the sign-off load of 5 fF and the clock pin's slew they follow the raw model's
  tables, moved by a constant.
- The virus load misses its ceiling on ``hub_req_wdata`` and on the SRAM write and read data, as the
  specification lists (Power loads).
- The worst virus VDD point is the cluster buffer ``clkbuf_leaf_137_clk`` at (131.6, 278.4) um, 15.9 mV (2.28%)
  against the 2.4% limit, and the worst VSS point is at (131.8, 27.5) um, 11.1 mV. The block's share of the
  chip's IR budget is that limit.
- A 256x8 source 1 leaves source 2 without a window, so a decoder with a base layer wider than 128 blocks has one
  reference view or layer beside the collocated picture.
