RTL repairs and the frozen outline
==================================

Seven legal input sequences lost or corrupted motion records or stopped the block on the RTL of 0c758bf
(design review, RTL repairs after freeze, F1 to F6), the SRAM's derate left its setup and hold checks bare (F7),
and the floorplan stage sized the core afresh from each synthesis (F8). The RTL, the reference model, the
testbench, the constraints and the floorplan stage were changed together, and the block was laid out once more.

Outline trial (outline-1)
-------------------------

Run outline-1 built the RTL of 0c758bf with the flow of 3d220b7 through the global route, to see the held outline,
the new SRAM check derates and the mirrored reach rule before the repaired RTL was ready.

::

    floorplan: core 162.000 x 324.000 um, die 166.320 x 332.640 um, utilization 56.2%
    PASS utilization            59.5% of the core (162 x 324 um)
    cts: 63 tree buffers moved toward the bump array
    route: global route SS  setup WNS      7.1 ps  TNS        0.0 ps  hold WNS     36.1 ps  TNS        0.0 ps
    route: global route FF  setup WNS    165.0 ps  TNS        0.0 ps  hold WNS     14.8 ps  TNS        0.0 ps
    route: global route SS  SRAM clocks 313.1 to 345.1 ps, window over all clk sinks 66.5 ps

The frozen outline gives the synthesized netlist 56.2% and the placed one 59.5%, so the floorplan check now holds
utilization at placement to 57 to 62% (it accepted 50 to 70%). The global route met setup and hold with the SRAM
checks at 55 ps, and had no overflow. The lines are in ``runs/outline-1``.

Repaired RTL (repair-1)
-----------------------

Run repair-1 is a fresh clone of fb91624 (all RTL repairs merged) with an empty ``build/``: ``make gds`` at
fb91624, then ``make handoff-timing``, and ``make signoff`` at 64bc80d, whose RTL, constraints and flow are those
of fb91624 (the bench, documents and views changed). Synthesis gave 88,859 cells (88,327 for the RTL of 0c758bf
in outline-1); the new lines are the fill engine's copies of the picture set and its spill frontier (+408 cells)
and the crossbar's writer select for the 256x8 window (+251).

======================================= ============== ==============
Figure                                  route-9        repair-1
======================================= ============== ==============
Tree stage, setup at SS / hold at FF    -4.6 / +2.7    -7.5 / +5.8
Global route, setup at SS / hold at FF  +7.9 / +15.0   +8.2 / +15.0
Global route, window over clk sinks     60.0 ps        68.1 ps
Detailed route, violations and time     0, 76 min      0, 40 min
Final stage, setup at SS / hold at FF   +3.4 / +6.1    +7.1 / +7.4
======================================= ============== ==============

The ECO stage found the final database at -15.8 ps of setup at SS and +7.6 ps of hold at FF, and one Vt swap
(an OA222 from RVT to LVT) brought setup to +7.3 ps::

    eco: before  SS setup   -15.8 ps hold    24.9 ps, FF setup   145.9 ps hold     7.6 ps, 0 slew violations
    eco: after   SS setup     7.3 ps hold    24.9 ps, FF setup   145.9 ps hold     7.6 ps, 0 slew violations

Each new bench case fails on the RTL of 0c758bf for its own reason (``runs/repair-1/bench_old_rtl.txt``, the
bench of 64bc80d on that RTL with the shape constant renamed) and passes on the repaired RTL.

Sign-off of repair-1
--------------------

``make signoff`` at 64bc80d ended ``signoff: 8 passed, 1 failed``. The sign-off run at the virus load ended in
SIGNOFF FAIL with 27 checks passed, ``size`` open on its pending row, and two failures
(``runs/repair-1/signoff_64bc80d.txt``)::

    FAIL  rtl          5 of 6 items passed, 1659 s
            fail registers: 3 of 18692 registers' next states differ from the RTL: u_write.g_source[2].ring_q[0][153], ...
    FAIL  record       37 of 38 items passed, 0 s
            fail wire_length_um: 7.9858e+05, recorded as 7.7569e+05 (within 1.55e+04)

The ``rtl`` failure is a pairing by name. Synthesis drops bit 152 (``upper``, always 0 for source 2) from source
2's write ring and renumbers bits 153 and 154 one place down (``synth.log``: "removing const-0 lane 152"), so the
flop named ``ring_q[w][153]`` holds the RTL's ``write`` and the one named ``[152]`` its ``marker``. The cones of
these flops, extracted from ``synth.v`` and ``final.v``, prove equal to the RTL's next-state functions with that
shifted pairing and fail with the pairing by name (Yosys ``sat -prove`` on a miter, cut at flop outputs, with the
inputs free). The flow stages after synthesis changed nothing there, and ``equiv`` proves the final netlist equal
to the synthesized one. The mend is a synthesis that keeps the lane, which needs a new layout, so it stands as a
pending row. The wire length moved 2.9% with the new layout, and ``signoff run --only routing --record`` renewed
that figure in ``runs/signoff.csv``. Routing passed with no violation, so the M3 marker that route-9 had on the
edge of the bump reach is gone, but the virus VDD drop rose to 15.9 mV at ``clkbuf_leaf_137_clk``, just inside
the reach's north-east corner (route-9 14.62, limit 16.8).

==================================== ======================= =======================
Figure                               route-9 (464c9e4)       repair-1 (64bc80d)
==================================== ======================= =======================
Setup at SS / hold at FF             +3.4 / +6.1 ps          +7.1 / +7.4 ps
Skew over all clk sinks, SS / FF     62.4 / 37.7 ps          69.4 / 38.2 ps
Hold buffers                         6,136                   6,554
Virus power                          129.6 mW                130.2 mW
Virus IR drop, VDD / VSS             14.62 / 10.93 mV        15.9 / 11.1 mV
Shift IR drop, VDD / VSS             5.19 / 5.64 mV          5.23 / 5.65 mV
Placed standard cells, utilization   102,166, 61.7%          102,897, 62.0%
Wire                                 788,784 um              798,576 um
==================================== ======================= =======================

The own checks all passed (``runs/repair-1/own_checks.txt``): 17 chains shift through 18,605 flops, SLVT is 7.9%,
four-state and its fault, BIST on the final netlist and its fault, the IR maps, and the utilization script with
the frozen outline.

``bash .ci/run`` with an empty HOME on fresh clones gave ``ci: 5 passed, 0 failed`` at ba9ac1d and at 2ff8279
(the latter with the synthesis that keeps the write ring's bit numbers; mutants 30 of 30 and 20 of 20 in control
logic, placed utilization 59.6%).

Second layout (repair-2)
------------------------

Run repair-2 is a fresh clone of e75cb77 with an empty ``build/``: its synthesis runs the memory passes without
``opt_mem`` (2ff8279), and its RTL, constraints and the rest of its flow are those of repair-1. ``make gds`` was
stopped in the tree stage and started again as ``make groute``, so that the detailed route would wait for the
reach trial below; then ``make gds`` went on from the global route. ``make handoff-timing``, ``make signoff
SIGNOFF_RECORD=--record`` and ``make handoff`` ran in the same clone after it was moved to 233ac77, which changes
only records and the pending list. Synthesis gave 88,859
cells again, and every stage's figures equal repair-1's (``runs/reach-probe/tree_groute_lines.txt``,
``runs/repair-2/eco_final_lines.txt``): detailed route 0 violations, one setup Vt swap in the ECO, final stage
+7.1 ps setup at SS and +7.4 ps hold at FF. The detailed route took 59.7 minutes at a 39.0 GB peak, against 40
minutes in repair-1; a two-thread timing probe ran beside its first minutes, and the rest of the difference was
not looked into. The
two ``final.def`` files differ in 40 lines, all of them names of flops in source 2's write ring, which now carry
the RTL's bit numbers; the timing models, abstract and boundary SDC from ``make handoff-timing`` are the same
bytes as the committed views.

``make signoff`` ended ``signoff: 9 passed, 0 failed``. The sign-off run at the virus load ended in SIGNOFF OPEN with 28
checks passed and ``size`` open on its pending row (``runs/repair-2/signoff_233ac77.txt``); ``rtl`` now passes
7 of 7, with 18 of 58,127 compare points (lane registers ``select_factor_q``) resting on 64 random runs of 20,000
cycles. ``--record`` renewed every figure of ``runs/signoff.csv``: hold, setup, power, cell area, synthesized
cells and timed endpoints had stood at release 1.3's values, within 2% of repair-1's. The figures, worst paths,
IR points and own checks (``runs/repair-2/own_checks.txt``) are repair-1's to the last digit: setup +7.1 ps at
SS, hold +7.4 ps at FF, 130.2 mW, virus IR drop 15.9 / 11.1 mV and shift 5.23 / 5.65 mV, skew over all ``clk``
sinks 69.4 ps at SS and 38.2 ps at FF, 102,897 placed cells at 62.0%, 798,576 um of wire. The one bench figure
that moved is the conflict count, 9,301 against 9,299; the bench changed after 64bc80d in 74940f7 (the idle-writer
check) and c995c0d (the ``spill_address`` case), and which of the two moved the count was not looked into.

``make handoff`` then passed its checks (``runs/repair-2/handoff``): the abstract on all 1,375 pin shapes, the
timing models on 7,812 port checks at three corners, and the SAIF read back with no power difference. The IR
summary from ``make handoff-ir-view`` is the same bytes as the committed one.

``bash .ci/run`` on a fresh clone of d386733 (the flow of repair-2 and of the present commit) with an empty HOME
folder gave ``ci: 5 passed, 0 failed`` in 2,697 s, with mutants 30 of 30 and 20 of 20 in control logic.

Bump reach and the cluster buffers
----------------------------------

Repair-1's worst virus VDD drop (15.9 mV at ``clkbuf_leaf_137_clk``) sits on a pile of the tree builder's cluster
buffers. The builder places each ``clkbuf_leaf_*`` buffer at the centre of its sinks (in repair-1's ``6_cts.odb`` the
median distance over 227 of them is 0.7 um, and the farthest are the moved ones), but the tree stage then moves
every tree buffer beyond the bump reach (x above 133 um or y above 283 um) toward it, within the box of its
driver and its loads. The sinks of
the band north of the north-east SRAMs (clock gates at y 296 to 326 um) hang on H-tree buffers at y 272 to 281
um, so their cluster buffers all stopped at their driver: fourteen BUFx8 of about 15 uW each stand within
(131.3 to 132.6, 270.5 to 280.3) um, up to 62 um from their loads.

A probe (``runs/reach-probe/move_cluster_buffers.tcl``) set those fourteen buffers back on repair-1's final
database, without legalization or new wires, and ``signoff run signoff/mvb.toml --only power,ir -D odb=...`` read
the drop in a checkout of 64bc80d (``runs/reach-probe/probe_ir.txt``):

=========================================== ================ =========================================
Cluster buffers of the pile                 VDD drop, virus  Worst point
=========================================== ================ =========================================
as routed (repair-1's sign-off)             15.9 mV          ``clkbuf_leaf_137_clk`` (131.6, 278.4)
at the centre of their loads                12.0 mV          ``sram_clock_buffer_4`` (131.9, 290.3)
spread along the channel at x = 139 um      12.1 mV          ``sram_clock_buffer_4`` (131.9, 290.3)
=========================================== ================ =========================================

VSS stayed at 11.1 mV in both. The pile is the cause, and the probe's figures leave out the wires that moving
the buffers would change.

Trial reach-1 (f89c065) left the cluster buffers where the builder puts them and moved only the branch buffers. It
ran the tree stage and the global route from repair-2's ``5_stitch.odb`` beside repair-2
(``runs/reach-probe/tree_groute_lines.txt``). The far cluster buffers now hang on input nets of 40 to 60 um from
their H-tree drivers, the latest padding unit came 23.8 ps later at SS (322.3 against 298.5 ps; which unit it is was
not read), and the padding evened the rest up to it with 784 trunk pads against 474. The tree stage read setup at
-18.1 ps (TNS -1.79 ns) at SS, and the global route -7.7 ps (TNS -33 ps), which the route stage's gate refuses,
against +8.2 ps for repair-2. The worst endpoints of the global route's figure were not read; on the placement
estimate of the same database the worst paths at SS run from ``u_fill.wr_bank[0]`` to the enables of lane clock
gates. 6e8e6df returned the rule of e75cb77, and repair-2 went on to the detailed route. A mend that keeps the
tree's latency must spread the pile without stretching the nets from the H-tree, for instance by splitting the
north-east H-tree buffers' loads or moving the branch buffers themselves north, and it needs its own trial.

Trial reach-2 (cc56952) kept the cluster buffers at the centre of their sinks and also left each pad ahead of a
cluster buffer at that buffer, so that no BUFx2 pad drives the long wire: in reach-1 the pads were still mirrored
toward their H-tree driver and piled at (131.3 to 132.5, 272 to 280) um, 38 to 62 um from nine of the fourteen
buffers. It ran from the same ``5_stitch.odb``. The padding units already reached their leaf drivers at up to 291.4
ps at SS before any pad, as in reach-1 (repair-2: 284.0 ps), so that delay comes with the buffers' places and not
with the pads. After the leaf sizing and the SRAM hang the latest unit stood at 333.3 ps (reach-1 322.3, repair-2
298.5), the padding took 376 + 601 pads, and the tree stage read setup -24.2 ps (TNS -0.14 ns) at SS and hold +11.7
ps at FF. The global route then read setup +4.7 ps at SS and hold +15.0 ps at FF with no overflow, which the route
stage's gate accepts (repair-2: +8.2 and +15.0), with 56 capture-leaf pads against 12 and the flops 34.1 ps later at
SS after the tree stage (357.5 against 323.4 ps). It has not been routed yet; a detailed route and a sign-off take
about two hours. 1f75114 returned the rule of e75cb77, so the present flow builds repair-2's layout. Routing reach-2
(cc56952 again) and reading its IR drop and power in sign-off is the next step. The trunk's extra latency and about
500 more pads then set its price in clock power against the 3.9 mV that the probe gained.
