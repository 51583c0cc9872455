First full pass
===============

The first full pass took the trial-2 RTL (unchanged since 0c758bf) from synthesis to a routed database, a GDS and
``make signoff``, with the flow of commit c67d7f3. Synthesis, floorplan and placement ran with four threads and
everything after placement with eight.

Placement (place-3)
-------------------

Synthesis gave 87,506 cells, the outline came out as before (core 162 x 324 um, die 166.32 x 332.64 um, 55.9% at
the floorplan estimate), and the bump feed points that ``flow/pdn.tcl`` writes equal those in ``signoff/mvb.toml``.
Placement ended at -1.6 ps of setup with ideal clocks. The eleven slew misses of trial-2 came back on one net::

  _074587_/A2                           320.00  921.26 -601.26 (VIOLATED)

Tracing it gave the buffered ``scan_mode`` port, which fans out to the ten reset-synchronizer bypass gates along the
west edge. ``scan_mode`` is held low by case analysis in the functional SDC, so the resizer never repairs the net.
The flow now releases the case analysis around ``repair_design`` after the tree and after global routing. This run
got it after global routing only, because the tree stage had already read its script.

Clock tree (cts-3)
------------------

Three changes came from cts-2. Clock gates with more than 24 flops are cloned, one SLVT ``ICGx2`` per local group
of flops placed at the group's centre, so every gate drives its flops without a subtree. The tree uses SLVT
``BUFx12`` buffers. After the tree, each chain keeps its flops but is reordered so that the flops of one clock leaf
follow each other, which cut the leaf changes along the chains from 12,071 to 3,210. The tree builder put the 790
gates on ``clk`` and the 3,496 ungated flops on a net of their own, both seven levels deep.

================================ ================= =================
Figure                           cts-2             cts-3
================================ ================= =================
Mean flop clock arrival, SS      420 ps            392.6 ps
Flop spread, SS / FF             92.6 / 61.4 ps    73.0 / 52.8 ps
SRAM clock offset, SS            -25.9 to 50.8 ps  -20.4 to 38.9 ps
Hold buffers                     13,568            12,029
Setup WNS after repair, SS       -139.3 ps         -61.0 ps
Setup TNS after repair, SS       -28.9 ns          -19.1 ns
Hold WNS after repair, SS / FF   -79.1 / -78.9 ps  +20.1 / +7.7 ps
================================ ================= =================

Setup still fails at the lane clock gates. The worst path runs from the fill engine's bank request through the
crossbar grant and the lane's stall chain to a gate enable::

  416.7  416.7   clock network delay (propagated)        u_fill.wr_bank[0]$_SDFFE_PP0P_/CLK
        1296.6 ^ g_lane[2].u_lane.u_locate_gate.u_icg_clone_7/ENA (ICGx2_ASAP7_75t_SL)
  304.0 1304.0   clock network delay (propagated)
 -38.4 1235.6   library setup time
        -61.0   slack (VIOLATED)

The gate's clock pin arrives 113 ps ahead of the launching flop, because the tree balances the gated flops behind
it against the ungated ones. Of the endpoints that failed after repair, 64 were lane gate enables (skid, port,
locate, block and issue) down to -61 ps, and the rest lane data registers (``select_factor_q``, ``round_data_q``,
``locate_x_q``), the fill engine's ``read_entries_q`` and write-unit registers, down to -43 ps. About 110 more ended on SE pins, fed by
``scan_en``, which the flow leaves free so that hold repair sees the shift paths and which sign-off
holds by case analysis.

Global and detailed routing (route-1)
-------------------------------------

Global routing had no overflow on any layer (977,103 um; M2 35.2%, M3 40.4%, M4 15.5%, M5 16.3%, M6 11.0%,
M7 4.3%). Repair against the global route inserted 149 buffers and 672 hold buffers and resized 1,534 cells, most of
them to another Vt:

==== ================ ================ ================ ================
     Setup WNS        Setup TNS        Hold WNS         Hold TNS
==== ================ ================ ================ ================
SS   -39.2 ps         -2.41 ns         +25.9 ps         0
FF   +128.5 ps        0                +9.9 ps          0
==== ================ ================ ================ ================

Detailed routing started from there, with the gate of -50 ps on the SS setup that ``flow/route.tcl`` keeps.

Detailed routing took 1 h 59 min on eight threads with a peak of 40.4 GB, and converged in eight iterations
(28,968, 3,205, 1,751, 55, 6, 5, 5 and 0 violations). It left 798,305 um of wire (M2 168,345, M3 323,639, M4
112,980, M5 108,930, M6 61,999, M7 22,410 um; nothing on M1, M8 or M9) and 1,085,860 vias. ``check_antennas``
found nothing, but ASAP7's technology LEF has no antenna rules, so that says little.

Final views (final-1)
---------------------

Fill, the views, our own extraction with the platform's rules and the GDS took three minutes. The final database
holds 3,015 clock buffers, 790 clock gates, 18,189 flops, 22,875 repair and hold buffers and 581,914 fill cells,
32,864 um2 of cells and macros (63% of the core). The flow's timing on its own extraction:

==== ================ ================ ================ ================
     Setup WNS        Setup TNS        Hold WNS         Hold TNS
==== ================ ================ ================ ================
SS   -11.3 ps         -0.073 ns        +1.8 ps          0
FF   +146.0 ps        0                -3.5 ps          -0.007 ns
==== ================ ================ ================ ================

Setup came out 28 ps better than at global route. The flow's electrical report lists 53 slew misses up to 394 ps
(limit 320 ps), nearly all on the ``scan_en`` branches to the SE pins of the crossbar command gates, bank input
gates and lane product gates. The electrical repair after global routing saw none of them, so they come from the
difference between the global-route estimate and the extracted wires. They are left for an ECO on the routed
database. The routed picture is ``doc/images/routed.png`` (from
``build/mvb/final.png``, reduced with ImageMagick) and the flow's timing summaries are in ``runs/route-1``.
