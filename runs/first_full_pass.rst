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
``build/mvb/final.png``, reduced by ``make picture-routed``) and the flow's timing summaries are in ``runs/route-1``.

Sign-off (signoff-1)
--------------------

``make signoff`` on commit 50fe0e7 ran the full sign-off at the virus load (``build/signoff/mvb-virus``, 40 min on
eight jobs, most of it in the routing check) beside the power and IR checks at the shift load
(``build/signoff/mvb-shift``), then our own checks. The verdict::

  SIGNOFF FAIL mvb (not signed off): 22 passed; failed: rtl, structure, crossings, ir, slack, electrical, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Bench, coverage (lines 100%, branches 99.06%), mutants (29 of 30, control 19 of 20), gatesim on the synthesized
and the final netlist (24 of 24, ``+test=bist`` among them), equivalence of the final netlist with the synthesized
one, placement, macros, grid, routing (0 router violations, 798,305 um, 1,085,860 vias), DRC (0 judged violations;
60,977 markers in rules that stock blocks also break), LVS, clocks, SDC, constraints, exceptions and goals passed.

=============================== ===================================== ==========================================
Check                           Sign-off's line                       Cause and next step
=============================== ===================================== ==========================================
ir, virus load                  drop/VDD 41.003 %, 287 mV at          The channels between the SRAM pairs get
                                clkbuf_leaf_170_clk (84.51, 14.31)    power only over 0.12 um M5 straps up to the
                                                                      M6 bands between the macro rows, and the
                                                                      south row has no band below it. M6 straps
                                                                      over the macro rows and a south band.
ir, shift load                  drop/VDD 22.047 %, 154 mV at          The same channels, at 57.0 mW.
                                g_bank[9] SRAM (103.89, 46.22)
slack                           setup/func/SS -0.011344 ns, 19        Lane clock gate enables behind the crossbar
                                endpoints; hold/func/FF and           grant; one scan hop. ECO on the routed
                                hold/shift/FF -0.003135 ns            database, or plain enables in the lanes.
electrical                      slew/func/SS 53 pins over, worst      scan_en branches to the gate clones' SE
                                0.3918 ns (at most 0.32)              pins. Repair with slew margin or ECO.
rtl                             registers: 69 of 18489 registers'     Yosys recodes the BIST state machine
                                next states differ                    (two new state bits) and merges lane
                                                                      registers. Synthesis without FSM recoding.
structure                       5 constant outputs, 53 unread inputs  hub_req_addr[4:0] and reserved or unread
                                                                      input bits, now listed with reasons.
crossings                       reset/rst_n#2: u_port_reset.first,    Synthesis merges u_port_reset into
                                u_port_reset.second match nothing     u_core_reset. Entry corrected, and the
                                                                      merge is an open finding.
record                          runs/signoff.csv has no row for mvb   A run with ``--record`` writes it.
=============================== ===================================== ==========================================

Power at the virus load was 128.3 mW over 7,688 ns (macros 70.1 mW with the 3 mW each that the specification adds,
clock 22.3 mW, leakage 1.9 mW), and 57.0 mW at the shift load. The IR maps of both loads are in
``runs/signoff-1/ir`` (drawn by ``scripts/ir_map.py``), and the worst setup and hold path of each mode and corner
in ``runs/signoff-1/paths`` (copied out of sign-off's reports by ``scripts/worst_path.py``).

Our own checks on the same database:

==================================== =============================================================== ========
Check                                Result                                                          Verdict
==================================== =============================================================== ========
Scan shift through every chain       17 chains, 18,177 flops over 1,196 cycles                     pass
Four-state reset simulation          no handshake output X or Z after reset (final.v, 28 s)          pass
Four-state fault                     cut reset of ``u_bist.quiesce`` caught on ``mw_ready``          pass
SLVT share                           9.0% of 107,894 cells (limit 32%)                               pass
Skew over all ``clk`` sinks          86.7 ps at SS, 67.7 ps at FF (limit 80 ps)                      fail
SRAM clock offset from flop mean     -11.6 to +36.2 ps at SS, -9.6 to +40.3 ps at FF                 listed
Utilization                          62.6% of the core in cells, taps and macros after routing       listed
==================================== =============================================================== ========

After the configuration was corrected (commit 0670182 and the one before it), a second full run on the same
database with ``--record`` (signoff-2, ``build/signoff/mvb-record``) gave::

  SIGNOFF FAIL mvb (not signed off): 24 passed; failed: rtl, ir, slack, electrical; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

Structure and crossings passed there, with the same figures elsewhere. It wrote ``runs/signoff.csv``, which the
record check compares later runs against. The pending rows were added while it ran, so it still says FAIL.

Every miss stands in ``signoff/pending``. The drop is far beyond anything an ECO can recover, so the grid needs the
change above and a new pass from the power grid stage. The outline is not affected.

RTL freeze
----------

The RTL is frozen at commit 0c758bf, whose RTL this pass used, on the outline derived in the specification
(Floorplan): core 162.0 x 324.0 um, die 166.32 x 332.64 um (55,325 um2). A trial on a scratch copy replaced the five
lane clock gates that carry the crossbar grant (skid, port, locate, block and issue) with plain enables, and let the
skid register load on every accepted request. It passed the bench with the same figures, synthesized to 89,027 cells
(56.2% at the floorplan estimate, same outline) and placed at -4.1 ps with ideal clocks. Its tree run was stopped
to keep memory for the detailed route, so it has no post-tree figure, and it is not part of the frozen RTL. It is
the first candidate change after the freeze, on the strength of the cts-3 path above.
