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
