Clock cells at the hot spots and SRAM clock targets (release 1.2)
==================================================================

Release 1.1 cleared its IR hot spots by grid straps only, and listed two weaknesses of the clock: the worst
virus VDD point sat beside an SRAM clock buffer, and the SRAM clocks spread the skew over all ``clk`` sinks to
76.4 ps against 80. This record covers the clock stage that works on both, the trials that shaped it, the
reroute stage that cleared the routing marker of its first sign-off, and the sign-off of release 1.2.

Why clock cells, and which
--------------------------

Sign-off's voltage files of straps-3 (release 1.1, ``build/signoff/mvb-virus/ir``) give the drop at every
supply pin, fillers included. A filler draws no current, so its pins read the mesh at a free place. Near the
worst VDD pin, ``sram_clock_buffer_4`` at (131.9, 310.2) um with 12.19 mV, free places 14.7 um to the south read
9.21 mV on VDD and 6.71 mV on VSS, and the flop beside the buffer in the same row read 12.188 mV.

``scripts/clock_moves.py`` takes each clock cell that the hot-spot list of the same database
(``views/hotspots.txt`` of release 1.1) names as the worst instance of a virus hot spot, and gives it the free
place within 15 um where the drop of both rails together is least. Its output, ``flow/clock_moves.txt``, is
committed and is the stage's input::

  clkbuf_leaf_79_clk 134.028 23.490  # VSS hot spot; drops there VDD 4.47 VSS 10.26 mV ..., at the spot VDD 2.37 VSS 8.80 mV, 7.2 um away
  sram_clock_buffer_3 85.320 297.270  # VSS hot spot; drops there VDD 9.16 VSS 9.86 mV ..., at the spot VDD 6.08 VSS 6.98 mV, 14.9 um away
  sram_clock_buffer_4 133.758 295.650  # VDD/VSS hot spot; drops there VDD 12.19 VSS 10.15 mV ..., at the spot VDD 9.21 VSS 6.71 mV, 14.7 um away
  u_fill.u_read_clock_gate.u_icg_clone_27 132.732 315.090  # VDD hot spot; drops there VDD 10.99 VSS 9.81 mV ..., at the spot VDD 9.46 VSS 7.97 mV, 15.0 um away

The SRAM clocks of release 1.1 (routed, SS) reached 231.0 ps at bank 7 and 275 to 281 ps at banks 2 and 3,
against flops from 242.7 to 307.2 ps. Bank 7 alone set the early end of the skew; banks 2 and 3 had the least
hold at their inputs (4.97 and 5.01 ps at FF in sign-off).

Moving a routed cell (clocks-1)
-------------------------------

clocks-1 moved ``sram_clock_buffer_4`` 10.5 um south on a copy of the routed database, stripped the wires of
its two nets only, and ran the global router's incremental mode and ``detailed_route`` with 8 threads. The
router did not keep to those nets: it assigned tracks to all 440,205 vertical wires again, reached 39 GB at 20%
of its first pass, and stopped after 8 minutes on a net that had not been touched::

  [ERROR DRT-1231] Pin u_xbar.g_source\[0\].g_lane\[1\].record_q\[54\]$_DFF_P_/SE does not have access point

So the stage strips every signal wire, keeps the global route's guides, and routes the whole block again, as
the route stage does (40.9 GB at its peak there, 46 minutes).

The clock stage, first form (clocks-2 and clocks-3)
---------------------------------------------------

``flow/clocks.tcl`` (``make clocks``) reads the routed database, ``7_route.odb``, and writes ``7_clocks.odb``,
which the extraction and ECO stages now read. It first extracts the routed database for the arrivals before
any change. In its first form (commit 0714d8d) it then judged every change by the placement estimate, the
change added to the routed arrival:

- Moves. Each cell of ``flow/clock_moves.txt`` goes to the nearest legal place to its spot, every other cell
  locked. A cell that drives flops keeps its move only while its flops stay within 5 ps of their estimated
  arrival at SS and inside the flops' estimated range (the 5 ps is the hold margin that the ECO stage repairs
  to). An SRAM buffer's move is left to the hanging, which sees the new place.
- Hanging. The target of every SRAM clock is the earliest flop's routed arrival at SS (242.7 ps). An SRAM outside
  the window of 10 ps after the target tries up to four register-tree nets within 60 um, ranked by a guess
  (driver arrival, 0.5 r c L squared from the driver on M5, 45 ps from buffer input to SRAM pin). One clocked
  before the target takes the nearest candidate after it within the window; one clocked after changes only for
  at least 5 ps. A change that widens the flops' estimated range by more than 1 ps is taken back.

clocks-2, the first run, was stopped before detailed routing: its hanging judged only the SRAM's own arrival.
clocks-3 added the flops' range, and its taken-back lines show why: with bank 2's buffer off
``clknet_leaf_39_clk`` the earliest flop came 16 ps earlier in the estimate (279.4 to 263.5 ps), and with bank 3
on ``clknet_3_7_0_clk`` the latest came 6 ps later. Its choices (``runs/clocks-3/7_clocks.rpt``)::

  clocks: move: clkbuf_leaf_79_clk                       from 140.56 25.38 to 133.70 23.22 um, its sinks moved by up to 3.2 ps at SS: undone
  clocks: move: sram_clock_buffer_3                      from 92.23 310.23 to 84.89 296.46 um, its sinks moved by up to 7.9 ps at SS: kept
  clocks: move: sram_clock_buffer_4                      from 131.44 309.96 to 133.00 296.73 um, its sinks moved by up to 2.3 ps at SS: kept
  clocks: move: u_fill.u_read_clock_gate.u_icg_clone_27  from 141.26 326.70 to 132.35 314.82 um, its sinks moved by up to 5.7 ps at SS: undone
  clocks: hang: g_bank\[4\].u_bank.u_sram.u_macro    clknet_leaf_44_clk     -> clknet_3_4_0_clk       SS  264.1 ->  257.4 ps (estimated), changed
  clocks: hang: g_bank\[6\].u_bank.u_sram.u_macro    clknet_leaf_64_clk     -> clknet_3_5_0_clk       SS  270.1 ->  250.2 ps (estimated), changed
  clocks: hang: g_bank\[7\].u_bank.u_sram.u_macro    clknet_3_5_0_clk       -> clknet_3_3_0_clk       SS  231.0 ->  243.3 ps (estimated), changed
  clocks: route: 106691 signal nets stripped of their wires

``clkbuf_leaf_79_clk``'s move stayed under the 5 ps limit but took its flops out of the flops' estimated range,
and the clock gate clone's moved them 5.7 ps, so both stayed. The detailed route ended with 0 violations and 0
antenna violations in 42 min 46 s, at 41.1 GB at its peak.

The routed database did not follow the estimate (``runs/clocks-3/sram_clocks.txt``, read after the final
stage). Bank 7 came at 267.2 ps at SS, 24 ps after its estimate, and bank 6 at 229.9 ps, 20 ps before it; bank 3,
which was not rehung but shares ``clknet_3_4_0_clk`` with bank 4's new buffer, moved from 275.3 to 245.0 ps, and
the latest flop from 307.2 to 317.1 ps. The skew over all ``clk`` sinks became 87.2 ps at SS, over the 80 ps of the
specification. The ECO stage (``runs/clocks-3/7_eco.rpt``) swapped 121 flops, nearly all bank 7's write data,
and left 63 hold endpoints at bank 7's inputs, down to -4.4 ps at FF, and 2 setup endpoints at -2.6 ps at SS
(``runs/clocks-3/8_final_timing.rpt``). clocks-3 was not signed off.

The clock stage, moves only (clocks-4)
--------------------------------------

The placement estimate misjudges a long clock wire on a trunk net by tens of ps, and the router may take such a
net another way once a sink is added, so the stage no longer rehangs SRAM clocks. A move, an SRAM buffer's too,
is kept only while its sinks' estimated arrivals stay within 5 ps of where they were, and a flop driver's also
inside the flops' estimated range.

clocks-4 ran the stage at commit 84ea95d's ``flow/clocks.tcl`` on the same routed database
(``runs/clocks-4/7_clocks.rpt``)::

  move: clkbuf_leaf_79_clk                       from 140.56 25.38 to 133.70 23.22 um, its sinks moved by up to 3.2 ps at SS: undone
  move: sram_clock_buffer_3                      from 92.23 310.23 to 84.89 296.46 um, its sinks moved by up to 7.9 ps at SS: undone
  move: sram_clock_buffer_4                      from 131.44 309.96 to 133.00 296.73 um, its sinks moved by up to 2.3 ps at SS: kept
  move: u_fill.u_read_clock_gate.u_icg_clone_27  from 141.26 326.70 to 132.35 314.82 um, its sinks moved by up to 5.7 ps at SS: undone
  route: 106714 signal nets stripped of their wires

One cell moved: ``sram_clock_buffer_4``, the worst instance of the virus VDD rail, 13.3 um south. The detailed
route ended with 0 violations in 40 min 10 s at 41.0 GB at its peak, and 0 antenna violations. The ECO stage
then needed one Vt swap (``runs/clocks-4/7_eco.rpt``)::

  eco: before  SS setup     2.1 ps hold    13.9 ps, FF setup   161.1 ps hold     3.6 ps, 0 slew violations
  eco: after   SS setup     2.1 ps hold    18.4 ps, FF setup   161.1 ps hold     7.0 ps, 0 slew violations

After the straps and final stages, the flow's own extraction read (``runs/clocks-4/8_final_timing.rpt``)::

  SS  setup WNS      2.1 ps  TNS        0.0 ps  hold WNS     17.4 ps  TNS        0.0 ps
  FF  setup WNS    162.9 ps  TNS        0.0 ps  hold WNS      7.0 ps  TNS        0.0 ps

and the skew check (``runs/clocks-4/clock_skew.txt``)::

  SS           75.8       64.5        275.0     -44.6 to    -5.5
  FF           55.5       55.5        173.9     -25.3 to    -1.7

Release 1.1's route had given +4.4 ps of setup at SS and +5.0 ps of hold at FF at the same point; the whole-block
route moves every path by a few ps either way, so setup lost 2.3 ps and hold gained 2 ps.

Sign-off of clocks-4
--------------------

clocks-4's build is a copy of release 1.1's (straps-3); make found the stages to the route up to date and ran the
clock stage and every stage after it. ``make signoff SIGNOFF_RECORD=--record`` at 84ea95d ran the full sign-off
at the virus load beside power and IR at the shift load (``runs/clocks-4/signoff_84ea95d.txt``)::

  FAIL  routing      5 of 6 items passed, 2583 s
          fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: scan_enable_0_630_net and scan_enable_1_39_net at 50.463 235.956 um
  SIGNOFF FAIL mvb (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, levels, faults, record

Every other check passed, the rebuilt views among them. The own checks of the same ``make signoff`` ran 8 passed
and 1 failed, the failure being the virus sign-off run above (``runs/clocks-4/own_checks.txt``: scan shift of all
17 chains, SLVT 6.8%, skew 75.8 ps, four-state reset and its fault, BIST and its fault, IR maps, utilization). The detailed router had reported 0 violations, so the
marker is a corner-spacing case that the router's own check does not see; release 1.1's route had none. The run
wrote its figures to ``runs/signoff.csv``, and that file was put back to straps-3's record, since only a passing
run is signed off. Sign-off's figures against release 1.1:

======================================= ============================= =============================
Figure                                  Release 1.1 (straps-3)        clocks-4
======================================= ============================= =============================
Setup, SS                               +4.398 ps                     +2.138 ps (same path)
Hold, FF                                +3.488 ps (``hub_rsp_valid``) +4.034 ps (same path)
Virus IR, VDD                           12.19 mV at                   11.00 mV at the clock gate
                                        ``sram_clock_buffer_4``       clone ``u_icg_clone_27``
Virus IR, VSS                           10.37 mV, SRAM ``g_bank[11]`` 10.37 mV, same pin
Shift IR, VDD and VSS                   5.20 and 5.67 mV              5.20 and 5.67 mV
Power, virus and shift                  115.3 and 54.4 mW             115.3 and 54.4 mW
Clock slew at TT                        56.2 ps                       54.7 ps
Port skew                               28.9 ps                       28.6 ps
Skew over all ``clk`` sinks (own check) 76.4 ps at SS                 75.8 ps at SS
Wire                                    775,611 um                    775,690 um
======================================= ============================= =============================

So the move cleared the worst VDD hot spot by 1.19 mV, and the new worst VDD point is the clock gate clone that
the stage left in place for its flops' sake. The hot-spot list of clocks-4 (``runs/clocks-4/hotspots.txt``, made
with ``scripts/ir_hotspots.py`` on the same sign-off files) and its IR maps beside release 1.1's
(``runs/straps-3``) are the before and after.

Routing fix trial (fix-1)
-------------------------

fix-1 is a trial on a scratch copy of clocks-4's ``7_clocks.odb``, run by a script that is not part of the flow.
It stripped the wires of the two nets of the marker and ran ``detailed_route`` with 8 threads. With those two
alone it stopped at 20% of the first pass on the same pin as clocks-1 (DRT-1231 on
``u_xbar.g_source[0].g_lane[1].record_q[54]$_DFF_P_/SE``). With that pin's net, ``scan_enable_0_733``, stripped as
well, it routed the three nets: 58, 24, 17 and then 0 violations, at 37.8 GB, in about 40 minutes
(``runs/fix-1/route.txt``). The ECO, straps and final stages then ran on it in the same scratch folder (one Vt
swap; flow timing +2.1 ps setup at SS and +6.7 ps hold at FF, ``runs/fix-1/8_final_timing.rpt``), and
``signoff run --only routing`` on that final database passed, 6 of 6 (``runs/fix-1/routing.txt``). No full
sign-off was run on it.

Reroute stage (reroute-1)
-------------------------

fix-1's repair is now a stage of the flow: ``flow/reroute.tcl`` (``make reroute``) reads the clock stage's
``7_clocks.odb``, destroys the wires of each net listed in ``flow/reroute_nets.txt``, keeps their global-route
guides, runs ``detailed_route`` with 8 threads, checks antennas and that every net is routed, and writes
``7_reroute.odb``, which the extraction and ECO stages now read. The list holds the two nets of clocks-4's marker
and ``scan_enable_0_733``, the net of the pin that DRT-1231 named when the two were rerouted alone. The stage
stops with an error on a listed net that is missing from the database, has no wire or has no guides; run on a
list that names a missing net, it stopped before routing and wrote no database (``runs/reroute-1/bad_list.txt``).

reroute-1 is clocks-4's build with ``make reroute`` and ``make final`` run at 8bca898: make found every stage up
to the clock stage up to date. The detailed router went through 58, 24, 17 and 0 violations in 21 minutes of
routing (about 31 minutes for the stage) at a peak of 38.7 GB, with no antenna violation
(``runs/reroute-1/route.txt``, ``runs/reroute-1/7_reroute.rpt``). Its ``7_reroute.odb`` and, after the ECO,
straps and final stages, its ``final.odb`` have the same sha256 sums as fix-1's scratch databases, so at a fixed
thread count the stage repeats the trial exactly. The ECO stage swapped one cell (``runs/reroute-1/7_eco.rpt``),
and the final stage's timing is that of fix-1: setup +2.1 ps at SS, hold +6.7 ps at FF
(``runs/reroute-1/8_final_timing.rpt``). The timing views were rebuilt from it (``make handoff-views``, commit
a9ddfa3); the ``clk`` latency in ``mvb_top.sdc`` moved by 0.1 to 0.2 ps.

Sign-off of reroute-1 and release 1.2
-------------------------------------

``make signoff SIGNOFF_RECORD=--record`` at a9ddfa3 on the reroute-1 build ended in SIGNOFF PASS
(``runs/reroute-1/signoff_a9ddfa3.txt``)::

  PASS  routing      6 of 6 items passed, 2271 s
  SIGNOFF PASS mvb: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks of the same run passed 9 of 9 (``runs/reroute-1/own_checks.txt``), and ``make handoff`` built
every view (rc 0; ``runs/reroute-1/handoff`` holds its MANIFEST and reports). ``runs/signoff.csv`` holds this
run's figures. At e2589ad, which commits those records,
``signoff run signoff/mvb.toml -j 8 --release`` on the same build ended in SIGNOFF PASS, 30 checks with the
record's 38 figures (``runs/reroute-1/release_e2589ad.txt``). At 47d0857, which adds the register test to the
testbench's resets run, the same release run passed again, with mutants 30 of 30 and branch coverage 99.5%
(``runs/reroute-1/release_47d0857.txt``; the register test's own run is in ``runs/reroute-1/register_test.txt``).

======================================= ============================= =============================
Figure                                  clocks-4 (sign-off FAIL)      reroute-1 (release 1.2)
======================================= ============================= =============================
Routing                                 1 Corner_Spacing/M3 marker    6 of 6 passed
Setup, SS                               +2.138 ps                     +2.142 ps (same endpoint)
Hold, FF                                +4.034 ps (``hub_rsp_valid``) +4.000 ps (same path)
Virus IR, VDD and VSS                   11.00 and 10.37 mV            11.00 and 10.37 mV
Shift IR, VDD and VSS                   5.20 and 5.67 mV              5.20 and 5.67 mV
Clock slew at TT, port skew             54.7 and 28.6 ps              54.7 and 28.5 ps
Skew over all ``clk`` sinks (own check) 75.8 ps at SS, 55.5 at FF     75.8 ps at SS, 55.2 at FF
Wire                                    775,690 um                    775,689 um
======================================= ============================= =============================

The three rerouted nets moved the figures by fractions of a ps. The before and after of the hot-spot work are the
IR maps in ``runs/reroute-1/ir/release-1.1`` (release 1.1's sign-off files) and ``runs/reroute-1/ir`` (this
sign-off's files), both drawn by ``scripts/ir_map.py`` on a common scale of 13 mV. The VDD hot spot at
``sram_clock_buffer_4`` (12.19 mV) is gone, and the north edge now peaks at 11.00 mV.

What is open
------------

- Three of the four listed clock cells stayed, for their sinks' timing. Moving a flop driver needs its flops'
  arrival held too, which belongs to the tree stage.
- SRAM clock targets on the routed database failed (clocks-3); they belong to the tree stage as well.
- The reroute list is written by hand from one sign-off run's marker. Any change upstream of the reroute stage
  needs the list checked against the next sign-off's routing check.
