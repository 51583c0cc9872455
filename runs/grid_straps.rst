Grid straps and pin metal (release 1.1)
=======================================

Release 1.0 listed its IR hot spots but had no stage to clear them. This record covers the straps stage that
closes that gap, the two trials that shaped it, a hand-off fault that the tighter abstract check found on the
way, and the sign-off of the database that carries both fixes.

Where the hot spots are and why
-------------------------------

The bump array starts 25 um from the lower-left corner of the die and steps 50 um, so its last row sits at
y = 275 um, 57.6 um below the north edge, and its last column at x = 125 um, 41.3 um inside the east edge. Every
hot spot that ``make handoff-hotspots`` listed on release 1.0 (``runs/clean-3/handoff/hotspots.txt``) lies in one
of those two strips. The nearest VDD bumps to the worst VDD pin at (131.9, 310.2) um are at (125, 225) and
(75, 275) um, so its current crosses 50 to 85 um of mesh.

``scripts/ir_layers.py`` split the drop at the worst pins of release 1.0 by layer group
(``runs/straps-2/layers_before.txt``). The M8 and M9 mesh was within its 4 mV budget, but the straps and their
vias from M5 to M7 were over their 5 mV::

  load   rail  drop mV  rebuilt    M8-M9 (4)    M5-M7 (5)    M1-M4 (6)      x um     y um  instance
  virus  VDD     12.85    11.52         3.84         5.43         2.24    131.87   310.23  sram_clock_buffer_4
  virus  VSS     10.64    10.01         2.62         6.50         0.89    155.80    46.22  g_bank[11].u_bank.u_sram.u_macro

The M8 and M9 straps are already at the 2 um maximum width of the layout rules, and the bumps are fixed, so the
straps below M8 are what can change. M7 has the coarsest pitch of them (10.8 um, against 5.4 um for M5 and M6),
and carries only 19,898 um of signal wire in the whole block.

The straps stage
----------------

``flow/straps.tcl`` runs on the database after the ECO stage and writes ``7_straps.odb``, which the final stage
reads. In the two strips it adds a second M7 strap of each net between the grid's own, with M6-M7 and M7-M8 vias
copied from the grid's crossings. A strap keeps 0.3 um from every signal wire and via on M7 and 1 um from every
other M7 strap, so no route changes, and it runs only from its first to its last crossing with an M6 and an M8
strap of its net. Outline, pins, cells and routes are untouched, and the stage ends with the grid check of each
net. The channels between the SRAM columns carry north-south signals on M7, so the first version (straps-1), with
every new strap exactly midway, found little room there. The second (straps-2) lets each strap move up to 1.5 um
along the track pitch to where its pieces are longest::

  straps: strips east of x = 125.0 um and north of y = 275.0 um
  straps: 1020 signal shapes on M7
  straps: VDD 16 M7 straps, 1194.6 um, 233 M6-M7 and 209 M7-M8 vias
  straps: VSS 16 M7 straps, 1235.1 um, 242 M6-M7 and 206 M7-M8 vias

Both trials ran the final stage in a scratch folder and then ``signoff run --only power,ir,routing,grid`` at the
virus load and ``--only power,ir`` at the shift load on that database (their own output folders). All four checks
passed both times, and the flow's timing after the final stage's extraction was that of release 1.0 to 0.1 ps::

  final: SS  setup WNS      4.4 ps  TNS        0.0 ps  hold WNS     17.0 ps  TNS        0.0 ps
  final: FF  setup WNS    167.1 ps  TNS        0.0 ps  hold WNS      5.0 ps  TNS        0.0 ps

Worst drop of each rail and load, in mV (hot-spot lists in ``runs/straps-2/hotspots.txt``):

======== ====== ============= ========= ========= ===============================================
Load     Rail   Release 1.0   straps-1  straps-2  Worst pin after straps-2
======== ====== ============= ========= ========= ===============================================
virus    VDD    12.85         12.33     12.19     ``sram_clock_buffer_4`` (131.9, 310.2)
virus    VSS    10.64         10.39     10.37     SRAM ``g_bank[11]`` (155.8, 46.2)
shift    VDD    5.55          5.27      5.20      SRAM ``g_bank[3]`` (155.8, 268.7)
shift    VSS    5.83          5.68      5.67      SRAM ``g_bank[11]`` (155.8, 46.2)
======== ====== ============= ========= ========= ===============================================

At the two worst pins of the virus load the M5 to M7 share is back within its budget, 4.85 mV on VDD and 4.81 mV
on VSS (``runs/straps-2/layers.txt``). The leaf clock buffer ``clkbuf_leaf_79_clk`` at (140.9, 25.4) um, second on
VSS, still reads 5.97 mV there, because its channel leaves the new VSS strap near it free only up to y = 78 um
and the M6 run to it carries most of the drop.

The gain is small, 0.66 mV at the worst point, because most of the drop in the strips is the mesh's run from
the bumps, which neither the strap layers nor anything else on a closed database can shorten.

What was not done
~~~~~~~~~~~~~~~~~

Clock buffer placement, the other means of clearing hot spots, was not used. On the closed database a clock
buffer can't move without a detailed route of the whole block, which the machine's 47 GB cannot hold (eco-1 in
``runs/closure_pass.rst``). ``sram_clock_buffer_4`` itself draws 23.4 uW at the virus load (33 uA). The 10.8 um
region around it draws 0.197 mW, of which 0.070 mW is in clock buffers and gates (sign-off's instance powers of
release 1.0), so moving them out would take up to a third of the region's own current away, but not the mesh
drop from the bumps, which is the larger part. Placing the clock cells of the two strips where the grid is
strongest is left to the tree stage of a next release.

Pins drawn in the GDS
---------------------

The final stage streams the DEF through KLayout, which puts the DEF's pin shapes on the pin purpose
(datatype 251) alone. The routed wire covers only part of each pin, so the top could land its wire on a part of
an abstract pin that has no metal in the GDS. The abstract check had passed because it counted pin shapes as
metal. ``scripts/check_abstract.py`` now counts drawn metal only, and on release 1.0's hand-off GDS it fails::

  FAIL check_abstract: 1342 of 1375 pin shapes are not on drawn metal of their layer in .../handoff/mvb.gds

Of those, 32 signal pins (17 on M4, 15 on M5) had no drawn metal under any part, by a count with KLayout on the
same file. The stream script in ``flow/final.tcl`` now copies every top-level pin shape onto the drawn layer of
its metal, and the check passes on the new final GDS::

  PASS check_abstract: all 1375 pin shapes lie on drawn metal of their layer in the GDS

Sign-off of the straps database (straps-3)
------------------------------------------

Commit 7c4d3f8 holds the straps stage as in straps-2, the pin copy and the timing views rebuilt from the new final
database. ``make signoff SIGNOFF_RECORD=--record`` ran there on the main build, whose stages up to the ECO are
release 1.0's (clean-3): make found them up to date by their inputs' sums and ran the straps and final stages,
with the same straps as straps-2 (the databases are equal byte for byte). Sign-off passed on the first run
(``runs/straps-3/signoff_7c4d3f8.txt``, ``runs/straps-3/own_checks.txt``)::

  PASS  lvs          7 of 7 items passed, 513 s
  PASS  ir           2 of 2 items passed, 1316 s
  PASS  drc          3 of 3 items passed, 1524 s
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS mvb: 29 passed; not applicable: frozen, antenna, levels, faults, record
  PASS clock_skew: skew over all clk sinks is 76.4 ps, within the specification's 80 ps
  signoff: 9 passed, 0 failed

================================ ===================== =====================
Figure                           Release 1.0 (clean-3) straps-3
================================ ===================== =====================
Worst drop, virus, VDD           12.85 mV              12.19 mV
Worst drop, virus, VSS           10.64 mV              10.37 mV
Worst drop, shift, VDD           5.55 mV               5.20 mV
Worst drop, shift, VSS           5.83 mV               5.67 mV
Setup, SS                        +4.398 ps             +4.398 ps
Hold, FF                         +3.533 ps             +3.488 ps
Clock slew at TT                 56.2 ps               56.2 ps
Port skew, ``clk`` at SS         28.7 ps               28.9 ps
Skew over all ``clk`` sinks, SS  76.2 ps               76.4 ps
Power, virus and shift           115.3 and 54.4 mW     115.3 and 54.4 mW
Signal wire                      775,611 um            775,611 um
================================ ===================== =====================

The worst paths are the same as release 1.0's. The straps add a little capacitance to the signal and clock wires
beside and below them, which moved hold by 0.045 ps and the skew by 0.2 ps. The maps of the same build are in
``runs/straps-3/ir``, with the virus load's VDD and VSS maps of release 1.0 and straps-3 side by side on one
13 mV scale (``scripts/ir_map.py --scale-mv 13`` on each run's IR tables, joined with ImageMagick's
``convert +append``). At the same commit, ``make handoff`` built the hand-off (rc 0, ``runs/straps-3/handoff``),
with the netlist equal to release 1.0's (same sum) and the abstract check passing on drawn metal, and
``signoff run signoff/mvb.toml -j 8 --release`` on the same build ended in SIGNOFF PASS with every figure within
2% of the record just written (``runs/straps-3/release_6675261.txt``)::

  PASS  record       38 of 38 items passed, 0 s
  SIGNOFF PASS mvb: 30 passed; not applicable: frozen, antenna, levels, faults

This is release 1.1 (README, and doc/release_notes.rst).

No clean build from a fresh clone was run at 7c4d3f8. The stages before the straps have the same inputs as
release 1.0's, which clean-3 and clean-4 built from fresh clones with the same results.
