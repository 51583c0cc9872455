Closure pass
============

The second full pass takes the frozen RTL (0c758bf) through a new synthesis setting, a new power grid, a planned
clock tree and regional scan chains, each aimed at a miss of signoff-1 and signoff-2 (runs, First full pass).
Synthesis, floorplan and placement ran with four threads and the later stages with eight.

Synthesis keeps the RTL's registers
-----------------------------------

The rtl check of signoff-2 failed on 69 registers whose next state differed and 84 with no partner::

  69 of 18489 registers' next states differ from the RTL: u_bist.addr[0], u_bist.addr[1], ...
  2 registers of the final netlist have no partner: u_bist.state[3], u_bist.state[4]

Yosys had recoded the BIST state machine and merged equal registers (lane 2's ``locate_x_q`` with another lane's,
BIST pipe stages, ``u_port_reset`` into ``u_core_reset``). The generic passes now run without ``fsm``, every
register is marked ``keep`` before ``opt``, and ``opt`` runs with ``-keepdc``. To judge the netlist before any
layout, the synthesized netlist was linked into a database and ``signoff run --only rtl`` was pointed at it with a
scratch configuration.

=================================================== ============ ========= =================================
Setting                                             Cells        Flops     rtl check on synth.v
=================================================== ============ ========= =================================
before (final-1's netlist)                          87,506       18,189    FAIL in signoff-2
keep, no fsm                                        87,970       not kept  FAIL, 3 differ, 5 without partner
keep, no fsm, ``-keepdc``                           88,535       18,605    PASS (427 s)
as above, lane constants folded (commit ef18f89)    88,327       18,515    PASS, 18 points on random cycles
=================================================== ============ ========= =================================

The third line kept the lane multiplier's carry-row bits that always load zero as real flops, which hid those
zeros from the round adder. A placement of that netlist on the old grid ended at -59.2 ps::

  -59.2  g_lane[0]  g_lane[0]  g_lane[0].u_lane.product_q[94]$_DFF_P_/QN -> g_lane[0].u_lane.round_data_q[31]$_DFF_P_/D

so ``opt`` without ``-keepdc`` now runs on the lane modules alone, and the frontier valid bits elsewhere, whose
folding the rtl check rejects, stay as flops.

Power grid
----------

The drop of signoff-1 sat in the channels between the SRAMs (runs, First full pass). Each grid below was built on
final-1's routed database with the signal wiring left in place, and judged by ``signoff run --only power,ir`` with
``-D odb=`` pointing at it, so the power is final-1's (128.3 mW at the virus load, 57.0 mW at shift).

============================================================ ========== ========== ========== ==========
Grid                                                         Virus VDD  Virus VSS  Shift VDD  Shift VSS
============================================================ ========== ========== ========== ==========
final-1: M6 kept off the macro rows, M5 at 10.8 um            287.0 mV   279.6 mV   154.3 mV   132.9 mV
SRAM grid with M5 at 3.6 and M6 at 5.4 um, wider M8 and M9    18.4 mV    20.3 mV    5.5 mV     5.1 mV
M5 and M6 at 5.4 um over the whole core                       9.4 mV     19.1 mV    4.3 mV     4.6 mV
as above, no SRAM halo above and below, M9 3.6 um wide        9.4 mV     8.8 mV     4.3 mV     4.6 mV
as above, M9 2.0 um wide (commit 8e6a9ff)                     12.7 mV    11.3 mV    not run    not run
============================================================ ========== ========== ========== ==========

The 19.1 mV VSS spot of the third grid came from the SRAM halo, which stopped every via stack on the top rail of
the band under the SRAMs, so 43 um of that rail reached the grid only in the channels. The fourth grid meets the
aim with room, but its 3.6 um M9 breaks the deck's maximum width (M9.W.5, 2 um), so the committed grid has 2 um
M9 straps on the same centres. Its worst points are at the north edge, 50 um beyond the last bump row::

  ir drop/VDD pass 1.8141 % (at most 2.4), 12.7 mV at sram_clock_buffer_4 (57.618, 309.69)
  ir drop/VSS pass 1.6199 % (at most 2.4), 11.3 mV at input390 (141.615, 326.7)

``scripts/ir_layers.py`` splits the drop by layer group from the segment currents. For the fourth grid at the
virus load it gave 1.4, 3.3 and 4.0 mV on VDD (M8-M9, M5-M7, M1-M4, budget 4, 5 and 6 mV) and 3.4, 3.5 and 1.7 mV
on VSS, against 1.0, 264.3 and 15.7 mV on VDD for final-1. The split is an estimate, within 9% of the solver on
average at the 200 worst pins. Global route on cts-3's database with the new grid had no overflow, and M6 use went
from 11.0% to 12.0%.

Clock tree trials
-----------------

cts-3's tree split at the ``clk`` port, with the clock gates on one net and the ungated flops behind four delay
buffers on another, so launch and capture shared almost no path, and it used 3,015 SLVT ``BUFx12``. The new tree
gives the 3,496 ungated flops leaf buffers in groups of at most 24, like the gate clones, and builds ``clk`` alone
with the clones and leaf buffers (1,046) as its sinks. These trials ran on cts-3's stitched database, with the
arrival at the first flop of each leaf as the measure (late, SS, placement parasitics).
====================================================== ============= =============== ================
====================================================== ============= =============== ================
Trunk setting                                          Trunk buffers Trunk spread    Leaf flop spread
====================================================== ============= =============== ================
clusters of 16, 50 um                                  82            72.6 ps         88.3 ps
automatic clustering                                   417           72.0 ps         77.8 ps
clusters of 8, 20 um                                   176           76.2 ps         82.9 ps
clusters of 12, 30 um                                  112           48.6 ps         88.4 ps
clusters of 12, 30 um, leaf drivers sized              112           49.9 ps         33.6 ps
====================================================== ============= =============== ================

The tree builder leaves the north-east of the macro strip about 40 ps late whatever its clustering, so each leaf
driver is then sized (``ICGx1`` RVT to ``ICGx5``, ``BUFx2`` RVT to ``BUFx8``) to bring its flops closest to one
common arrival. Every size is tried on all drivers at once, then each driver tries one size either way with its
neighbours at theirs.

Scan chains by region
---------------------

On place-3's database the stitch now keeps each ``clk`` chain inside the west strip or one macro row. Hops
between regions fell from 239 to 0 and the longest hop from 88.8 to 37.0 um, and the longest chain grew from 1,132
to 1,172 flops. ``scripts/scan_shift_sim.py`` passed on the stitched netlist. The signed-off hold miss of
signoff-1 (``u_fill.wr_bank[0]`` to ``g_bank[1].u_bank.rdata[73]``) lay within one region, 85 um apart, and came
from the restitch after the tree, which took leaves in the order the chain first reached them. The restitch now
goes on to the nearest leaf.

ECO stage
---------

``flow/eco.tcl`` was tried on final-1's routed database. Its repair gave::

  eco: before  SS setup   -11.3 ps hold     1.8 ps, FF setup   146.0 ps hold    -3.5 ps, 53 slew violations
  eco: 450 new or resized cells, 893 nets routed again

Its detailed route had not begun its first iteration after 25 minutes on three threads, at 40 GB, and was stopped
so that the placement beside it could finish. A routed ECO therefore costs about the memory of a full route and
must run alone.

Placement (place-4)
-------------------

Synthesis of commit ef18f89 gave 88,327 cells, and the floorplan came out as frozen (core 162.0 x 324.0 um, die
166.32 x 332.64 um). Placement on the new grid ended at -4.0 ps with ideal clocks::

  -4.0  u_regs  g_lane[0]  u_regs.cfg[106]$_SDFFE_PN0P_/QN -> g_lane[0].u_lane.locate_y_q[14]$_DFF_P_/D

The stitch gave eight chains of 1,167 or 1,168 flops in the west strip and two or three in each macro row, the
longest 1,237 flops in the north row, with no hop between regions.

Clock tree (cts-4 to cts-6)
---------------------------

cts-4 ran the planned tree on place-4. The ``clk`` tree met its aims, but ``-clk_nets`` named ``clk`` alone, so
``csr_clk`` was left unbuilt::

  u_csr_bridge.wdata_hold[22]$_DFFE_PP_/CLK  320.00  444.86 -124.86 (VIOLATED)

and its route was stopped in global routing. cts-5 added ``csr_clk`` and widened the SRAM clock search to 200 um,
which hung two SRAMs 64.5 and 136.1 ps late, because the ranking ignored the wire from a distant net to the SRAM
pin. It was stopped, and cts-6 ranks with that wire.

========================================= ============== ============== ==================================
Figure                                    cts-3          cts-6          Note
========================================= ============== ============== ==================================
Clock buffers (trunk, leaf, SRAM)         3,015          386            109 + 9 trunk, 256 leaf, 12 SRAM
Clock gates and clones                    790            790            ICGx1 RVT to ICGx5 SLVT after sizing
Mean flop arrival, SS / FF                392.6 / 244.0  318.1 / 197.5  placement parasitics
Flop spread, SS / FF                      73.0 / 52.8    35.8 / 47.5    ps
SRAM offset from the flop mean, SS        -20.4 to 38.9  -15.3 to 30.3  ps, planned -35
Leaf changes along the scan chains        3,210          1,887
Setup WNS at SS after repair              -61.0          -14.1          ps
Hold WNS at FF after repair               +7.7           -1.7           ps
Hold buffers                              12,029         11,645         see below
========================================= ============== ============== ==================================

``scripts/hold_buffers.tcl`` sorts the hold buffers by what they protect. final-1 (after cts-3 and route-1) had
12,701: 3,032 at SRAM inputs, 1,647 on scan hops and 8,022 functional. cts-6 has 11,645: 3,366 at SRAM inputs, 823
on scan hops and 7,456 functional. The regional chains halved the scan hop buffers, but the functional ones hardly
fell. The leaf drivers were sized at SS alone, and at FF the flops spread 47.5 ps, and the SRAM clocks still come
late rather than early, so the SRAM inputs need as many buffers as before.

The five worst setup paths of ``clk`` after the tree all start in the lane multiplier (``g_lane[0].u_lane.product_q[3]``,
-14.1 to -13.0 ps), and the lane clock gate enables of final-1 are not among them, so the plain-enable RTL change
was left out. The ``scan_en`` paths at -12.9 ps in the same report are timed only in the flow, which leaves
``scan_en`` free.

Routing (route-2)
-----------------

Global route on cts-6 had no overflow (960,440 um, against 977,103 um in route-1), and after its repair setup was
-13.1 ps at SS with hold met at both corners (+14.9 ps SS, +9.8 ps FF). Detailed routing took 36.5 minutes on ten
threads, against 1 h 59 min on eight for route-1, and peaked at 42.0 GB::

  [INFO DRT-0199]   Number of violations = 26751.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 785358 um.
  Total number of vias = 1067714.

ECO (eco-1 to eco-3)
--------------------

On route-2's extracted database the ECO stage read::

  eco: before  SS setup    -8.9 ps hold   -10.0 ps, FF setup   156.1 ps hold   -10.5 ps, 0 slew violations

eco-1 repaired with buffers (516 new or resized cells, 1,030 nets stripped of their wires) and started the
detailed route of the whole block. Its first iteration reported 2.1 million violations at 60% and the process was
killed by the kernel at 47 GB, the machine's memory. A routed ECO that adds cells is therefore out of reach on this
machine with the flow as it stands. eco-2 changed the stage to swap cells between Vt flavours of the same
footprint only, which leaves every wire in place, and crashed in the global router's callback on the first swap
(signal 11 in ``grt::GlobalRouter::addDirtyNet``), since no incremental route had been started. eco-3 starts one and
never ends it.
eco-3 stopped on a port in a path (a Tcl error in the new hold loop), and eco-4 ran through::

  eco: after   SS setup     4.2 ps hold   -10.0 ps, FF setup   156.1 ps hold   -10.5 ps, 0 slew violations

Setup is met by 20 Vt swaps from ``repair_timing -sequence vt_swap``. Hold is not: the loop slowed five cells on
the 27 failing hold paths and found nothing more to slow, because the failing paths run from a flop straight to
an SRAM input and the flop is already at the slowest flavour. These are the SRAM inputs that planned early SRAM
clocks (DR16) would relieve, and which need buffers and therefore a routed ECO.

Final database and sign-off (final-2, final-3, signoff-3)
---------------------------------------------------------

final-2 was made from route-2's wiring through the pass-through ECO stage. Its netlist declared each leaf and
``scan_en`` buffer's name twice (instance and net), so the four-state and scan shift simulations could not compile
it, and ``flow/final.tcl`` now renames such nets (1,344). final-3 is the database that was signed off. Its flow
extraction read -2.5 ps setup at SS, and -2.9 ps and -4.1 ps hold at SS and FF.

signoff-3 ran the full configuration at the virus load with ``--record`` (``make signoff-virus
SIGNOFF_RECORD=--record``) beside ``make signoff-shift``, on final-3 with the views of commit c56f53f. The own
checks ran as their make targets on the same database (``runs/signoff-3/own_checks.txt``), not through one
``make signoff``. Lines from sign-off::

  PASS  rtl          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  FAIL  structure    6 of 7 items passed
          fail listed: 21 [[allow]] names that match no finding: unread_input fetch_req_data[31], ...
  FAIL  lvs          6 of 7 items passed
          fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 9.063 um, ...
  FAIL  drc          2 of 9 items passed
          fail rule/V1.M2.EN.2: 27625 of 'enclosure of V1 by M2 on one side : 5nm' ...
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 129.24 ps (at most 60), g_lane[2].u_lane.product_dv_x_q[10]$_DFF_P_/CLK; 8035 of 18515 pins over

The drc and lvs failures come from the ECO stage, which wrote ``7_eco.odb`` after ``extract_parasitics`` and so
lost the router's patches; the three missing M2 shapes that were looked up sit on scan flops. The structure
failure is the configuration: with every register kept, the disparity vector's low bits and
``hub_rsp_rdata[127:113]`` now reach registers. Both are fixed in commit 3e76008, which no flow run has been
through. The clock slew failure is the leaf sizing, which chose ``ICGx1`` and RVT ``BUFx2`` drivers for balance
without a slew limit. The routing check failed the same way as drc (22,424 M2 min-area and 5,840 M3 corner-spacing markers
among others), which also points at the dropped patches. Slack was open on its pending rows: setup -2.5 ps at SS
on one endpoint (``u_xbar.lane_record[340]`` to ``g_lane[2].u_lane.select_factor_q[55]``) and hold -2.5 ps at FF
on eight flop-to-SRAM-input endpoints. The verdict was SIGNOFF FAIL with 23 checks passed. ``runs/signoff.csv``
was rewritten by ``--record`` in the build but is not committed from this failing run.

============================ ============================ ============================
Figure                       signoff-1 (final-1)          signoff-3 (final-3)
============================ ============================ ============================
IR drop, virus, VDD / VSS    287.0 / 279.6 mV             11.96 / 10.69 mV
IR drop, shift, VDD / VSS    154.3 / 132.9 mV             5.60 / 5.83 mV
Shift power                  57.0 mW                      54.7 mW (clock 1.2 mW)
rtl check                    FAIL, 69 registers differ    PASS
Slew misses (electrical)     53                           0
Clock skew, SS / FF          86.7 / 67.7 ps               60.7 / 65.0 ps
SLVT share                   9.0%                         6.5%
Scan shift                   17 chains, 18,177 flops      17 chains, 18,501 flops, 1,301 cycles
drc / lvs                    pass / pass                  FAIL / FAIL (ECO write order)
Clock slew at TT             passed                       FAIL, 129 ps against 60 ps
============================ ============================ ============================

The IR maps of both rails and loads are in ``runs/signoff-3/ir``.

ECO write order (eco-5, final-4, signoff-4p)
--------------------------------------------

eco-5 reran the ECO stage of commit 3e76008 on route-2's database, which now writes ``7_eco.odb`` before
extraction, and final-4 wrote the views from it. A partial sign-off run of the four failed layout groups on
final-4 (``signoff run signoff/mvb.toml --only structure,routing,drc,lvs``, called signoff-4p here) passed all
four::

  PASS  structure    7 of 7 items passed, 37 s
  PASS  lvs          7 of 7 items passed, 200 s
  PASS  routing      6 of 6 items passed, 655 s
  PASS  drc          3 of 3 items passed, 917 s

Routing reads 0 opens of 109,336 signal nets and 0 router violations, with 785,359 um of wire and 1,067,714
vias, the same as route-2. The other groups were not run on final-4, because the clock slew fix below
rebuilds the tree.

Clock slew at the leaves (cts-7, cts-8)
---------------------------------------

signoff-3 failed clock slew at TT (129 ps against 60 on 8,035 pins), because the leaf sizing had picked
``ICGx1`` and RVT ``BUFx2`` drivers to slow early leaves down. In the library the TT slew is about 0.67 of the SS
slew (``ICGx2_ASAP7_75t_SL`` from 11.5 to 92 fF), so commit 34d8081 keeps every leaf driver at a size whose worst
slew at its flops is within 80 ps at SS. The same commit moves each SRAM clock buffer next to the macro's clock
pin: on final-3 the buffer stood at the far end of the tree net and drove up to 200 um of wire into the 25 fF
pin, which sign-off read as 53 ps of wire delay and 121 ps of slew at FF (``g_bank[3]``), with the SRAM clock
64 ps after its address register's. Global-route repair now keeps 5 ps of setup and 15 ps of hold margin.

cts-7 is that commit. cts-8 tried RVT and LVT flavours of the mid sizes as extra steps between the sizes, to
slow early leaves without the slew of the small ones. It balanced a little better and lost setup, so it was
not kept:

============================== ============ ============ ============
Figure (flow, placement RC)    cts-6        cts-7        cts-8
============================== ============ ============ ============
Worst leaf slew at SS          186 ps       85.9 ps      85.9 ps
Drivers over 80 ps at SS       (no limit)   2            2
Worst miss of the common mean  19.2 ps      31.5 ps      26.4 ps
Flop spread SS / FF            35.8 / 47.5  62.0 / 54.6  59.6 / 57.4
SRAM offsets at SS             -15.3..30.3  -14.9..25.3  -30.7..12.2
Setup WNS / TNS at SS          -14.1 / -204 -11.1 / -151 -17.3 / -455
Hold WNS at FF                 -1.7         -0.3         -1.5
============================== ============ ============ ============

The wider flop spread is the price of the slew limit: the trunk's arrivals at the leaf drivers spread by about
50 ps, and the limit leaves fewer slow sizes to even them out.

Clean build (clean-1)
---------------------

clean-1 is a fresh clone of commit 34d8081 with an empty ``build/``, run by one script: ``make cts``, then
``make signoff SIGNOFF_RECORD=--record``, then ``make handoff``, with the stages pinned to fixed thread counts
(4 for placement, 8 for the tree, routing and ECO). The script waited for no other detailed route, since none ran.
The stages before the tree gave the same figures as before (88,311 cells in sign-off's count, 18,515 registers).

Global-route repair, with the new margins, left setup at -5.7 ps and hold at +13.6 ps at FF after 548 hold
buffers (route-2: -13.1 ps and 671 buffers). Detailed routing ended with 0 violations, 789,335 um of wire and
1,067,463 vias, at a peak of about 42 GB. The flow's own extraction on the final database read setup +6.9 ps at
SS and hold +3.2 ps at SS and +0.6 ps at FF.

The sign-off run at the virus load ended in SIGNOFF FAIL with 26 checks passed::

  FAIL  rebuilt      1 of 5 items passed
        fail views/mvb_SS.lib: 4160 entries differ from build/mvb/handoff/mvb_SS.lib ...
  FAIL  slack        42 of 44 items passed
        fail pending/setup/func/SS: nothing fails under the pending row mvb:slack:setup/func/SS: remove the row
        fail pending/hold/*: nothing fails under the pending row mvb:slack:hold/*: remove the row
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 93.846 ps (at most 60), g_lane[0].u_lane.g_return[0].tmvp_q[19]$_DFF_P_/CLK; 42 of 18515 pins over

Both failures are stale files of the commit and not misses of the design: the committed views were final-3's,
and setup and hold no longer fail. Commit f2607e9 renews the views from clean-1's hand-off and drops the two rows.
The one miss left is clock slew on 42 pins. Two gates cannot meet the limit even as ``ICGx5``, because some of their
flops lie far from them. For example, ``g_lane[0].u_lane.g_return[0].u_return_gate.u_icg`` is placed at
(63.1, 217.6) um and drives ``tmvp_q[19]`` at (42.0, 280.5) um. The clone split already moves each gate to the
centre of its flops, but it splits only gates with more than 24 flops, and this one has 17 spread over a box of
98.9 um half perimeter. The next tree must split flops by distance as well (section below).

==================================== ==================== ====================
Figure (sign-off unless named)       signoff-3 (final-3)  clean-1
==================================== ==================== ====================
Setup, worst of modes and corners    -2.5 ps (SS)         +5.9 ps (SS, func)
Hold, worst of modes and corners     -2.5 ps (FF)         +0.6 ps (FF)
Clock slew at TT                     129.2 ps, 8,035 pins 93.8 ps, 42 pins
Port skew of ``clk`` at SS           21.0 ps              32.6 ps
IR drop, virus, VDD / VSS            11.96 / 10.69 mV     13.00 / 11.13 mV
IR drop, shift, VDD / VSS            5.60 / 5.83 mV       5.57 / 5.82 mV
Power, virus / shift (TT)            not read / 54.7 mW   115.7 / 54.5 mW
Clock power, virus                   not read             8.4 mW
routing, drc, lvs, structure         FAIL (ECO order)     pass
Clock skew over ``clk`` SS / FF      60.7 / 65.0 ps       61.7 / 54.1 ps
SRAM offset from flop mean, SS       -12.1 to +36.6 ps    -18.3 to +24.5 ps
Hold buffers                         12,316               12,400
SLVT share                           6.5%                 6.5%
Utilization                          61.8%                61.9%
==================================== ==================== ====================

The own checks ran inside the same ``make signoff`` on clean-1 and passed: scan shift (17 chains, 18,501 flops,
1,301 cycles), SLVT share, clock skew, four-state reset and its fault, BIST on the final netlist (2,600 cycles)
and its stuck bit in bank 6, IR maps and utilization. The make target reports "8 passed, 1 failed", the failure being
the virus sign-off run above. The worst setup and hold path of each mode and corner are in
``runs/clean-1/paths``, and the IR maps of both rails and loads in ``runs/clean-1/ir``.

Note that the worst virus VDD point is now ``sram_clock_buffer_4``, the BUFx12 beside the clock pin of an SRAM in
the north-east corner. Hold at FF has only 0.6 ps left at the SRAM inputs (``g_bank[1]`` write data), so the
decoder top's flat timing, which reads a block's hold a few ps worse, can show misses there.

The same ``signoff run signoff/mvb.toml --record`` at commit f2607e9, on the clean-1 build with nothing rebuilt
but the hand-off views, ended in SIGNOFF OPEN with 28 checks passed and only ``clocks`` open on its pending row
(verdict lines in ``runs/clean-1/signoff_f2607e9.txt``). ``runs/signoff.csv`` now holds its figures. This is not
a clean ``make signoff`` in one go, since the views and the pending rows changed between the build and this run.
The ``make handoff`` at f2607e9 on the same build added the SAIF activity (371,729 of 371,729 pins and ports read
back, 71.01 mW at TT either way without parasitics) and the hot-spot list, in ``runs/clean-1/handoff``.

``signoff run signoff/mvb.toml --release`` on the same build at f2607e9 ended in SIGNOFF FAIL with 29 checks
passed and ``clocks`` failed, since the release bars let no pending row stand (verdict lines in
``runs/clean-1/release_f2607e9.txt``). Release 1.0 is therefore not marked.

Clock gates split by spread, and a hold ECO (clean-2)
-----------------------------------------------------

Commit 7a4673a splits a clock gate's or leaf buffer's flops also while they spread over more than 40 um (half
perimeter of their box), cut at the middle of the box's longer side, so that a few far flops get a driver of
their own. In clean-1, 48 of the 1,046 leaf drivers had flops spread wider than that. cts-9 ran the new tree stage
in the working build, and clean-2 is a fresh clone of 7a4673a with an empty ``build/``, run by the same script as
clean-1. Its tree stage printed exactly the lines of cts-9:

============================== ============ ============ ============
Figure (flow, placement RC)    cts-7        cts-9        cts-10
============================== ============ ============ ============
Clones and leaf buffers        658 + 256    690 + 274    690 + 274
Leaf slew limit at SS          80 ps        80 ps        72 ps
Drivers over the limit         2            0            0
Worst leaf slew at SS          85.9 ps      79.3 ps      72.0 ps
Worst miss of the common mean  31.5 ps      52.0 ps      52.0 ps
Flop spread SS / FF            62.0 / 54.6  71.9 / 62.7  71.9 / 62.7
SRAM offsets at SS             -14.9..25.3  -37.0..-2.3  -36.9..-2.2
Setup WNS / TNS at SS          -11.1 / -151 -6.0 / -91   -6.1 / -101
Hold WNS at FF                 -0.3         +5.7         +5.7
Hold buffers in the tree stage 9,231        7,774        7,782
============================== ============ ============ ============

The small groups balance worse (the worst miss of the common arrival grew from 31.5 to 52.0 ps), but setup and hold
came out better, and the SRAM clocks now lie early of the flop mean, nearer the planned 35 ps (DR16).

Global-route repair left setup at -0.6 ps at SS and hold at +14.6 ps at FF after 1,967 hold buffers (clean-1:
-5.7 ps and 548). Detailed routing ended with 0 violations and 775,697 um of wire. The flow's extraction then read
setup +7.2 ps at SS but hold -3.0 ps at FF, on 13 write-data inputs of the ``g_bank[2]`` SRAM::

  eco: before  SS setup     7.2 ps hold     8.4 ps, FF setup   165.0 ps hold    -3.0 ps, 0 slew violations

The SRAM's clock arrives 15 ps after that of its write-data flops at FF (194.0 against 179.0 ps), and after
global route the worst hold in the block had been +14.6 ps at FF, so detailed routing and extraction took more than
the 15 ps of hold margin that the repair keeps. clean-2's own ``make signoff`` at 7a4673a read the same
misses, and the clock slew miss shrank to one gate::

  FAIL  rebuilt      1 of 5 items passed
  FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.003014 ns (at least 0), g_bank[2].u_bank.u_sram.wdata[116]$_DFF_P_/QN to g_bank[2].u_bank.u_sram.u_macro/wd_in[116]; 13 of 39460 endpoints miss, by 0.01861 ns in all
  OPEN  clocks       14 of 16 items passed
        fail slew/func/TT: 60.733 ps (at most 60), u_xbar.g_source[1].g_lane[0].record_q[16]$_DFF_P_/CLK; 16 of 18515 pins over

The rebuilt check failed because the committed views were clean-1's. That run was stopped before its routing
check and its own checks had finished, so it gave no verdict. Its lines are in ``runs/clean-2/signoff_7a4673a.txt``.

The launch flops of those paths were ``SDFHx1`` in LVT. The kit's Vt flavours differ only in their implant layers,
so a cell swapped through odb keeps every wire. Commit ac6a46f turns the ECO stage into a hold repair by such swaps.
Extraction now runs in a session of its own (``flow/extract.tcl``), because it drops the router's patches from the
database in memory, and ``flow/eco.tcl`` reads its SPEF onto the untouched routed database. It swaps the first cell
of each path under 5 ps of hold that keeps 20 ps of setup slack, and writes ``7_eco.odb``. On clean-2's route::

  eco: round 1, 78 hold endpoints under 5.0 ps, 78 swaps
  eco: round 2, 7 hold endpoints under 5.0 ps, 6 swaps
  eco: round 3, 1 hold endpoints under 5.0 ps, 0 swaps
  eco: after   SS setup     7.2 ps hold    18.7 ps, FF setup   165.0 ps hold     4.8 ps, 0 slew violations

The clock slew miss is a single ``ICGx2_ASAP7_75t_SL`` gate with 16 flops
(``u_xbar.g_source[1].g_lane[0].u_source_gate.u_icg``). The tree stage kept it within 80 ps at SS on placement
parasitics (the worst leaf was at 79.3 ps), routing took it to 86.7 ps at SS, and sign-off read 0.70 of that at TT.
The gate is already the fastest flavour, and a larger gate changes the footprint, which needs a detailed route of
the block. Commit 9f30f80 therefore lowers the leaf slew limit to 72 ps at SS. cts-10 in the table above is that
tree stage on clean-2's stitched database. route-10 ran its global route and repair in the working build and
was stopped before detailed routing, at the end of the session: no overflow, setup -2.9 ps at SS (clean-2: -0.6)
and hold +14.6 ps at FF after 1,901 hold buffers (clean-2: 1,967).

``make final`` at 53faf1b on the clean-2 build redid only the ECO stage and the final views, with the lines above.
``make handoff-views`` then wrote the timing models, abstract and boundary SDC of that database, and commit f99ebab
holds them together with the pending row for the remaining slew miss. ``make signoff SIGNOFF_RECORD=--record`` at
f99ebab on the same build ended in SIGNOFF OPEN with 28 checks passed (verdict lines in
``runs/clean-2/signoff_f99ebab.txt``)::

  PASS  rebuilt      5 of 5 items passed, 2 s
  PASS  slack        42 of 42 items passed, 1032 s
  OPEN  clocks       14 of 16 items passed, 2000 s
        fail slew/func/TT: 60.733 ps (at most 60), u_xbar.g_source[1].g_lane[0].record_q[16]$_DFF_P_/CLK; 16 of 18515 pins over
  PASS  routing      6 of 6 items passed, 2458 s
  SIGNOFF OPEN mvb (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, levels, faults, record

The own checks in the same ``make signoff`` passed: scan shift (17 chains, 18,501 flops, 1,301 cycles), SLVT share,
clock skew, four-state reset and its fault, BIST on the final netlist and its stuck bit, IR maps and utilization.
The stages up to the route come from the fresh clone of 7a4673a, and the ECO stage and the views were redone at
later commits on that build, so this is not a ``make signoff`` of one commit in one go.

==================================== ==================== ====================
Figure (sign-off unless named)       clean-1              clean-2 (f99ebab)
==================================== ==================== ====================
Setup, worst of modes and corners    +5.9 ps (SS)         +7.2 ps (SS, func)
Hold, worst of modes and corners     +0.6 ps (FF)         +4.8 ps (FF)
Clock slew at TT                     93.8 ps, 42 pins     60.7 ps, 16 pins
Port skew of ``clk`` at SS           32.6 ps              27.8 ps
IR drop, virus, VDD / VSS            13.00 / 11.13 mV     12.85 / 10.64 mV
IR drop, shift, VDD / VSS            5.57 / 5.82 mV       5.55 / 5.83 mV
Power, virus / shift (TT)            115.7 / 54.5 mW      115.3 / 54.4 mW
Clock power, virus                   8.4 mW               8.8 mW
Wire, vias                           789,335 um, 1.067 M  775,697 um, 1.050 M
Standard cells placed                107,189              104,494
Clock skew over ``clk`` SS / FF      61.7 / 54.1 ps       65.2 / 53.2 ps
SRAM offset from flop mean, SS       -18.3 to +24.5 ps    -31.2 to +3.8 ps
Hold buffers (``clock_skew.tcl``)    12,400               9,741
SLVT share                           6.5%                 6.9%
Utilization                          61.9%                61.6%
==================================== ==================== ====================

``make handoff`` at f99ebab on the same build then wrote the hand-off views (``runs/clean-2/handoff``): the
abstract's 1,375 pin shapes lie on metal of their layer in the GDS, the SAIF activity reads back onto 366,405 of
366,405 pins and ports with the same power (71.01 mW at TT without parasitics), and the timing models agree with
the flat block on inputs, and on output setup within 10.1 ps at SS. The IR maps of both rails and loads are in
``runs/clean-2/ir``. The hot spot of the virus load on VDD is still the clock buffer beside the SRAM clock pin in
the north-east corner (12.85 mV).

A ``signoff run --release`` was not run on this build, since the clock slew row is still open and the release bars
let no pending row stand.

The 72 ps leaf slew tree routed, and the release build (clean-3)
----------------------------------------------------------------

route-10's detailed route was not run: the working build's route of the 9f30f80 tree (route-11) was stopped in
global route, since a fresh clone reaches the same database and leaves time for one build from empty. clean-3 is a
fresh clone of 0bb1658 (flow files as at 9f30f80) with an empty ``build/``. It ran ``make final`` and then
``make handoff-views``, with 4 threads for synthesis to placement and 8 for the tree and route, as clean-2. Its
synthesized netlist and every database up to ``6_cts.odb`` equal those of clean-2 and cts-10 byte for byte, and its
global route printed route-10's lines::

  route: global route SS  setup WNS     -2.9 ps  TNS       -6.2 ps  hold WNS     22.2 ps  TNS        0.0 ps
  route: global route FF  setup WNS    155.3 ps  TNS        0.0 ps  hold WNS     14.6 ps  TNS        0.0 ps

Detailed routing ended with 0 violations after 46 minutes (peak 40.9 GB) and 775,611 um of wire. The flow's
extraction read setup +4.4 ps at SS and hold -2.7 ps at FF, again on the ``g_bank[2]`` SRAM write data, and the
ECO stage swapped 75 launch flops from LVT to RVT (``runs/clean-3/eco.rpt``)::

  eco: before  SS setup     4.4 ps hold    14.0 ps, FF setup   165.3 ps hold    -2.7 ps, 0 slew violations
  eco: after   SS setup     4.4 ps hold    18.5 ps, FF setup   165.3 ps hold     5.0 ps, 0 slew violations

Before sign-off, an OpenSTA session of our own at TT on the final database and the flow's SPEF read the slew at
every register clock pin (a look-ahead, not a check of the project: on clean-2's database it gave sign-off's
60.733 ps exactly). The worst was 56.2 ps, on ``g_lane[0].u_lane.g_slot[0].data_q[18]``, with no pin over 60 ps.
Commit 47969e0 therefore holds the timing models and boundary SDC of this database (the abstract is unchanged)
and removes the pending row. The clone was then checked out at 47969e0, which changes no input of any stage, and
``make signoff SIGNOFF_RECORD=--record`` found every stage up to date and ended in SIGNOFF PASS (verdict lines in
``runs/clean-3/signoff_47969e0.txt``, own checks in ``runs/clean-3/own_checks.txt``)::

  PASS  rebuilt      5 of 5 items passed, 1 s
  PASS  slack        42 of 42 items passed, 995 s
  PASS  clocks       16 of 16 items passed, 2037 s
  PASS  routing      6 of 6 items passed, 2428 s
  SIGNOFF PASS mvb: 29 passed; not applicable: frozen, antenna, levels, faults, record
  signoff: 9 passed, 0 failed

==================================== ==================== ====================
Figure (sign-off unless named)       clean-2 (f99ebab)    clean-3 (47969e0)
==================================== ==================== ====================
Setup, worst of modes and corners    +7.2 ps (SS, func)   +4.4 ps (SS, func)
Hold, worst of modes and corners     +4.8 ps (FF)         +3.5 ps (FF)
Clock slew at TT                     60.7 ps, 16 pins     56.2 ps, 0 pins over
Port skew of ``clk`` at SS           27.8 ps              28.7 ps
IR drop, virus, VDD / VSS            12.85 / 10.64 mV     12.85 / 10.64 mV
IR drop, shift, VDD / VSS            5.55 / 5.83 mV       5.55 / 5.83 mV
Power, virus / shift (TT)            115.3 / 54.4 mW      115.3 / 54.4 mW
Clock power, virus                   8.8 mW               8.8 mW
Wire, vias                           775,697 um, 1.050 M  775,611 um, 1.050 M
Standard cells placed                104,494              104,515
Clock skew over ``clk`` SS / FF      65.2 / 53.2 ps       76.2 / 54.5 ps
SRAM offset from flop mean, SS       -31.2 to +3.8 ps     -44.9 to +5.1 ps
Hold buffers (``clock_skew.tcl``)    9,741                9,683
SLVT share                           6.9%                 6.8%
Utilization                          61.6%                61.6%
==================================== ==================== ====================

The worst setup path runs from ``u_xbar.lane_record[333]`` to ``g_lane[2].u_lane.select_factor_q[51]``, and the
worst hold path from the input ``hub_rsp_valid`` to ``u_fill.rsp_valid_q`` (``runs/clean-3/paths``). Sign-off read
hold 1.5 ps below the flow's 5.0 ps, on a port path whose budget counts from a reference register's clock. The
flop spread is 64.6 ps at SS as before, but the SRAM clocks now reach up to 44.9 ps before the flop mean, so the
skew over all ``clk`` sinks rose to 76.2 ps, within the 80 ps limit by 3.8 ps.

Against the aims of the closure findings, two margins are thin: hold at FF has 3.5 ps for the decoder top, whose
flat timing may read a block's hold a few ps worse, and the skew over all ``clk`` sinks has 3.8 ps below the 80 ps
limit. Both are listed under Open in the README.

Commit f03510d records that run and renews ``runs/signoff.csv``. With the clone checked out at f03510d,
``make handoff`` built the hand-off from the same final database (``runs/clean-3/handoff``): the abstract's 1,375
pin shapes lie on metal of their layer in the GDS, the SAIF activity reads back onto 366,447 of 366,447 pins and
ports with the same power (71.02 mW at TT without parasitics), and the timing models agree with the flat block on
inputs, and on output setup within 10.5 ps at SS; their output hold is up to 60.4 ps optimistic at SS and 37.6 ps
at FF (``mw_ready``), and the derates they leave out take up to 33.4 ps at SS. The hot spots of the virus load are
where clean-2 had them: on VDD the SRAM clock buffer ``sram_clock_buffer_4`` (12.85 mV), on VSS the SRAM
``g_bank[11]`` (10.64 mV).

Beside ``make handoff``, ``signoff run signoff/mvb.toml -j 8 --release`` ran on the same build at f03510d, with its
own output folder, and ended in SIGNOFF PASS with every figure within 2% of the record just written
(``runs/clean-3/release_f03510d.txt``)::

  PASS  record       38 of 38 items passed, 0 s
  SIGNOFF PASS mvb: 30 passed; not applicable: frozen, antenna, levels, faults

This is release 1.0 (README, and doc/release_notes.rst).

Hold margin after the release (eco-7)
-------------------------------------

To see whether the ECO stage can buy more hold margin for the decoder top, ``flow/eco.tcl`` ran once more on
clean-3's routed database and SPEF, in a scratch folder, with its hold target at 8 ps in place of 5 (the copy of the
script was not committed, and no sign-off ran on it)::

  eco: round 1, 154 hold endpoints under 8.0 ps, 154 swaps
  eco: round 2, 25 hold endpoints under 8.0 ps, 9 swaps
  eco: round 3, 17 hold endpoints under 8.0 ps, 1 swaps
  eco: round 4, 16 hold endpoints under 8.0 ps, 0 swaps
  eco: after   SS setup     4.4 ps hold    18.5 ps, FF setup   165.3 ps hold     4.7 ps, 0 slew violations

All 16 endpoints left under 8 ps at FF (4.66 to 7.78 ps) are write-data inputs of the ``g_bank[2]`` SRAM, each driven
straight by its launch flop, which is RVT already, so no Vt swap is left on those paths. Their hold follows the
SRAM's clock, which the tree stage hangs 7.5 ps before the mean of all flops (``cts: g_bank\[2\]... hung on
clknet_leaf_39_clk``) but which reaches the macro after its own write-data flops: on clean-3's final database
with the flow's SPEF at FF, 193.7 ps at the macro's clock pin, behind ``sram_clock_buffer_4`` (62.8 ps, also the
worst IR point of the virus load), against 178.6 ps at the clock pin of the flop for ``wd_in[116]``, with the
macro's 50 ps hold time. More margin there needs the tree
stage to place each SRAM's clock against the flops that feed its inputs rather than against the mean of all flops,
or hold buffers with an incremental route; either changes the routed database and so belongs to a next release.

Release 1.0 built in one go (clean-4)
-------------------------------------

clean-4 is a fresh clone of release 1.0 (commit 38f105c) with an empty ``build/``, where ``make signoff`` and then
``make handoff`` ran in one go (``runs/clean-4/signoff_release-1.0.txt``). Every stage printed clean-3's lines
(global route, ECO, final), the netlist ``final.v`` is identical, and the committed views equal the built ones. The
routed databases differ from clean-3's only in a few router patch shapes and in the files' dates, so the GDS,
SPEF and activity files have other checksums (``runs/clean-4/MANIFEST``); every sign-off figure is the same::

  PASS  rebuilt      5 of 5 items passed
  PASS  record       38 of 38 items passed
  SIGNOFF PASS mvb: 30 passed; not applicable: frozen, antenna, levels, faults
  signoff: 9 passed, 0 failed
  handoff rc 0

``signoff run --release`` on clean-4, beside ``make handoff``, ended in SIGNOFF PASS with 30 checks passed.

More candidates for the SRAM clocks (cts-11)
--------------------------------------------

After release 1.1, the tree stage ran once in a scratch folder from release 1.0's stitched database, with
``flow/cts.tcl`` changed in one place (a copy, not committed): each SRAM clock buffer tried the eight best-ranked
tree nets instead of three. It ran at 4 threads, where the flow uses 8, and was stopped after the SRAM clocks were
hung, so nothing after that point was judged. The offsets moved both ways, because each hang loads the nets that
the next SRAM tries::

  cts: g_bank\[2\].u_bank.u_sram.u_macro hung on clknet_leaf_39_clk, -5.9 ps on average
  cts: g_bank\[3\].u_bank.u_sram.u_macro hung on clknet_2_2_0_clk, -37.6 ps on average
  cts: g_bank\[7\].u_bank.u_sram.u_macro hung on clknet_leaf_64_clk, -6.2 ps on average
  cts: SS flop mean 317.0 ps, flop spread 78.7 ps, SRAM offsets -70.1 to 7.5 ps
  cts: FF flop mean 196.5 ps, flop spread 63.4 ps, SRAM offsets -37.9 to 5.1 ps

=============== ================= =================
SRAM            cts-10, 3 nets    cts-11, 8 nets
=============== ================= =================
``g_bank[2]``   -7.5 ps           -5.9 ps
``g_bank[3]``   +1.1 ps           -37.6 ps
``g_bank[6]``   -9.4 ps           -43.9 ps
``g_bank[7]``   -24.4 ps          -6.2 ps
SS range        -36.9 to -2.2 ps  -70.1 to +7.5 ps
=============== ================= =================

``g_bank[2]``, whose write data sets the hold floor of the SRAM inputs, stays late, and the SS range would put the
skew over all ``clk`` sinks far past 80 ps. A wider search alone is therefore no fix. The hang needs a target for
each SRAM against the flops that feed it, chosen for all twelve together under the skew limit.
