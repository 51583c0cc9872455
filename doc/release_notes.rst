Adzebill-MVB release notes
==========================

Timing, power and IR drop figures in these notes are estimates, because they rest on the SRAM's typical-only
timing and power views.

Release 1.3
-----------

Release 1.3 signs off release 1.2's layout (run reroute-1, ``final.odb`` sha256 9a52339efa862b91) at a new virus
load and hands it off with new timing models. The RTL, constraints and every stage of the flow are release 1.2's.
Release 1.3 is commit d5683c3, where ``signoff run signoff/mvb.toml --release`` ended in SIGNOFF PASS (30 checks,
the record's 38 figures, mutants 30 of 30) and ``bash .ci/run`` on a fresh clone with an empty HOME gave ``ci: 5
passed, 0 failed``. The commits after it change only records and documents.

- The virus load now keeps the motion write port busy in every cycle and the hub port and the SRAMs at the
  ceilings that the write rate and the ports allow, and toggles the data buses at half their bits or more. It
  asks 48 fetches a lane and CTU where it asked 60, offers the beats in a fixed rotation, steers each lane off the
  bank that the writer holds, and writes records that complement from one fetch to the next. The testbench fails
  a load below the new floors, which the old random stimulus does. The specification (Power loads) gives every
  figure with its ceiling.
- Each corner has a setup model and a hold model (``mvb_SS_setup.lib``, ``mvb_SS_hold.lib`` and so on), in
  place of one model a corner. Every arc is moved onto flat timing with the derates at its port, the setup
  model's outputs on the late path and the hold model's on the early one. The model check covers every port, on
  which release 1.2's models failed 7,806 of 8,040 port checks (up to 147.8 ps of output hold at SS on
  ``csr_ack``, and 214.6 ps of input setup on ``rst_n``).
- The own checks keep their scratch files under ``build/``, and ``make stage-sums`` prints each stage's output sum.

``make signoff SIGNOFF_RECORD=--record`` at 55d245e (run virus-2) ended in SIGNOFF PASS, 29 checks, with own checks
7 of 9. The four-state check and its fault could not start their simulation from the new scratch folder, and
passed once the scripts made the folder absolute (54293e8). ``make handoff`` at 54293e8 built the hand-off
(rc 0). The runs are in ``runs/runs.rst`` and ``runs/virus_and_views.rst``, with the tools' lines in
``runs/virus-2``, ``runs/virus-load``, ``runs/models-1`` and ``runs/fresh-1``.

================================ ========================== ============================ ============================
Target                           Specification              Release 1.2 (reroute-1)      Release 1.3 (virus-2)
================================ ========================== ============================ ============================
Static IR drop, virus load       at most 2.4% of 0.70 V     1.57% VDD, 1.48% VSS         1.74% VDD, 1.57% VSS
Power, virus load                                           115.3 mW                     128.5 mW
Motion write duty, virus load                               0.807                        1.000
SRAM accesses a cycle, virus                                3.773                        3.990 (ceiling 4.0)
================================ ========================== ============================ ============================

Timing, clocks, the scan shift load, cells, wire, scan, BIST and the bench are release 1.2's. The abstract and
``mvb_top.sdc`` are unchanged.

Known limits of release 1.3 are those of release 1.2, with these changes. The virus load misses its ceiling on
``hub_req_wdata`` and on the SRAM write and read data, and its records are one base record or its complement. The
timing models must be read in pairs. A fresh build in another checkout path does not give release 1.2's route,
because the scan stitch and the tree stage order their clean-up by object address (runs, Virus load, timing models
and fresh builds). The fix changes the route, so it comes with the next route.

Release 1.2
-----------

Release 1.2 is commit fa0e7b7. The RTL, constraints and every stage up to the route are those of release 1.0.
Two stages are new, between the route and the ECO:

- A clock stage (``flow/clocks.tcl``) moves the clock cells that release 1.1's IR hot spots name
  (``flow/clock_moves.txt``, made by ``scripts/clock_moves.py``) to the nearby spot with the least drop, keeps
  each move only while its sinks' clock moves 5 ps or less, and routes the whole block again. One cell moved:
  ``sram_clock_buffer_4``, 13.3 um south. The worst static drop at the virus load falls from 12.19 to 11.00 mV
  on VDD.
- A reroute stage (``flow/reroute.tcl``) strips the wires of the nets in ``flow/reroute_nets.txt`` and runs
  detailed routing again with the guides kept. The list holds the two ``scan_en`` buffer nets of an M3
  corner-spacing marker that sign-off found on the clock stage's route and the router did not, and one more net
  whose pin the router could not reach without them.

The ECO stage, which ran again on the new route, swapped one flop for hold where release 1.1 swapped 75.

The testbench's resets run now ends with the registers carried through shift mode. It programs every read-write
register, shifts each ``clk`` chain out and back in with ``csr_clk`` stopped, and expects every register to read as
before. In the RTL and the synthesized netlist, which have no chains, this runs the register file's gated clock
with no write, so mutant 10 (the hold path of ``col_tag``) is now caught: mutants 30 of 30, branch coverage 99.5%.
In the final netlist the run finds the 16 chains' lengths and polarities and restores them.

The build is run reroute-1: release 1.1's build with the clock stage run at 84ea95d and the reroute stage and the
stages after it at 8bca898; make found every stage before the clock stage up to date. ``make signoff
SIGNOFF_RECORD=--record`` at a9ddfa3 ended in SIGNOFF PASS (29 checks) with our own checks 9 of 9, and ``make
handoff`` built the hand-off (rc 0). At e2589ad, which adds the records of those runs, ``signoff run
signoff/mvb.toml --release`` ended in SIGNOFF PASS (30 checks, the record included), and at 47d0857, which adds the
register test above, it passed again with mutants 30 of 30. Release 1.2 is commit fa0e7b7, whose design and testbench
are those of 47d0857. ``bash .ci/run`` on a fresh clone of 47d0857 with an empty HOME gave
``ci: 5 passed, 0 failed``. The runs are in ``runs/runs.rst`` and ``runs/clock_stage.rst``, with the tools' lines in
``runs/clocks-4`` and ``runs/reroute-1``. No clean build from a fresh clone was run for this release.

================================ ========================== ============================ ============================
Target                           Specification              Release 1.1 (straps-3)       Release 1.2 (reroute-1)
================================ ========================== ============================ ============================
Setup, every mode and corner     no negative slack          +4.4 ps at SS                +2.1 ps at SS
Hold, every mode and corner      no negative slack          +3.5 ps at FF (3.488)        +4.0 ps at FF
Static IR drop, virus load       at most 2.4% of 0.70 V     1.74% VDD, 1.48% VSS         1.57% VDD, 1.48% VSS
Static IR drop, scan shift load  at most 2.4%               0.74% VDD, 0.81% VSS         0.74% VDD, 0.81% VSS
Clock slew at TT                 at most 60 ps              56.2 ps                      54.7 ps
Skew over all ``clk`` sinks      at most 80 ps              76.4 ps at SS                75.8 ps at SS
================================ ========================== ============================ ============================

Power at both loads (115.3 and 54.4 mW), cells, SLVT share, scan, BIST and the bench are unchanged, and the wire
grew from 775,611 to 775,689 um. The views are those listed for release 1.0, rebuilt from the new final database.
The late ``clk`` latency in ``mvb_top.sdc`` fell from 228.4 to 227.6 ps and the early one from 156.4 to 155.8 ps,
and the abstract is unchanged.

Known limits of release 1.2 are those of release 1.1, with these changes. The worst virus VDD point is now a clock
gate clone on the north edge (11.00 mV), which the stage left in place for its flops' clock. Hold at FF has 4.0 ps
and the skew 4.2 ps of margin. The reroute list is fixed by hand from one sign-off run, so a new route upstream
needs it renewed. No mutant survives.

Release 1.1
-----------

Release 1.1 is commit 1d550b2. The RTL, constraints and every stage up to the ECO are those of release 1.0. Two
changes follow the ECO stage:

- A straps stage (``flow/straps.tcl``) adds M7 straps to the grid north of the last bump row and east of the last
  bump column, where every IR hot spot lay, on the routed database and clear of every signal route. The worst
  static drop at the virus load falls from 12.85 to 12.19 mV on VDD and from 10.64 to 10.37 mV on VSS.
- The GDS now carries the block's signal pins on the drawn metal layers as well as on the pin purpose. In release
  1.0 the routed wire covered only part of each pin, and 32 pins had no drawn metal at all, so the top could land
  on a pin with no metal under it. The abstract check now counts drawn metal only.

The build is run straps-3: ``make signoff SIGNOFF_RECORD=--record`` at 7c4d3f8 on a copy of release 1.0's build,
where make found the stages to the ECO up to date and ran the straps and final stages. It ended in SIGNOFF PASS
(29 checks) with our own checks 9 of 9, and at 6675261 ``make handoff`` built the hand-off (rc 0) and
``signoff run signoff/mvb.toml --release`` ended in SIGNOFF PASS (30 checks, the record included). The runs are in
``runs/runs.rst`` and ``runs/grid_straps.rst``, with the tools' lines in ``runs/straps-3``. No clean build from a
fresh clone was run for this release.

================================ ========================== ============================ ============================
Target                           Specification              Release 1.0 (clean-3)        Release 1.1 (straps-3)
================================ ========================== ============================ ============================
Static IR drop, virus load       at most 2.4% of 0.70 V     1.84% VDD, 1.52% VSS         1.74% VDD, 1.48% VSS
Static IR drop, scan shift load  at most 2.4%               0.79% VDD, 0.83% VSS         0.74% VDD, 0.81% VSS
Skew over all ``clk`` sinks      at most 80 ps              76.2 ps at SS                76.4 ps at SS
Hold, every mode and corner      no negative slack          +3.5 ps at FF                +3.5 ps at FF (3.488)
================================ ========================== ============================ ============================

Every other figure of release 1.0 below is unchanged: setup, clock slew, power at both loads, cells, wire,
SLVT share, scan, BIST and the bench. The views are those listed for release 1.0, rebuilt from the new final
database. Their table values moved by up to 0.7 ps at SS, the top SDC's late ``clk`` latency by 0.1 ps, and the
abstract is unchanged.

Known limits of release 1.1 are those of release 1.0, with two changes. The hot spots are lowered, but clock
buffers were not moved for them, because a move needs a detailed route of the whole block. Hold at FF has 3.488 ps
and the skew 3.6 ps of margin.

Release 1.0
-----------

Release 1.0 is commit 38f105c. Its design is built by run clean-3: a fresh clone of commit
0bb1658 with an empty ``build/``, whose stage inputs (RTL 0c758bf, constraints, flow files as at 9f30f80) are the
same in the release. The commits from 0bb1658 to f03510d add that build's timing views, remove the last pending
row and record its sign-off; the commits after f03510d change only documents, records and the IR summary views of
the same build. On that build, ``make signoff`` at 47969e0 ended in SIGNOFF PASS (29 checks) with our own checks 9
of 9, and at f03510d ``make handoff`` built the hand-off (rc 0) and ``signoff run signoff/mvb.toml --release`` ended
in SIGNOFF PASS (30 checks, the record included). The runs are in ``runs/runs.rst`` and ``runs/closure_pass.rst``,
section "The 72 ps leaf slew tree routed, and the release build", with the tools' lines in ``runs/clean-3``.

The build ran in two parts, not in one go: ``make final`` and ``make handoff-views`` at 0bb1658, then, with the
clone checked out at the commits that hold those views, ``make signoff`` (which found every stage up to date) and
``make handoff``. The stages to the tree equal those of the earlier builds byte for byte, as runs at a fixed
thread count do here.

clean-4, a fresh clone of release 1.0 (38f105c) with an empty ``build/``, then ran ``make signoff`` and ``make handoff``
in one go: SIGNOFF PASS (30 checks, the record included), own checks 9 of 9, hand-off rc 0, with the same figures,
netlist and views as clean-3, and ``signoff run --release`` on it passed as well (``runs/clean-4``).

What the block does
~~~~~~~~~~~~~~~~~~~

``mvb`` is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. A motion write
port takes the decoded motion, a memory hub port fills and spills the window, and a register port on its own clock
configures the pictures and runs the memory BIST. The block has 17 scan chains.

Targets and results
~~~~~~~~~~~~~~~~~~~

All figures are from run clean-3: sign-off at 47969e0 at the virus and scan shift loads, and our own checks in the
same ``make signoff``.

============================================ ========================== ==========================================
Target                                       Specification              Result
============================================ ========================== ==========================================
Clock                                        1.0 GHz ``clk``,           setup +4.4 ps at SS, hold +3.5 ps at FF,
                                             200 MHz ``csr_clk``        every mode and corner
Sustained fetch rate                         at least 2.0 per cycle     2.399 per cycle
Fetch latency, ready row                     at most 16 cycles          15 cycles
Static IR drop, virus load                   at most 2.4% of 0.70 V     1.84% VDD, 1.52% VSS (115.3 mW)
Static IR drop, scan shift load              at most 2.4%               0.79% VDD, 0.83% VSS (54.4 mW)
Clock slew at TT                             at most 60 ps              56.2 ps
Skew over all ``clk`` sinks                  at most 80 ps              76.2 ps at SS, 54.5 ps at FF
SLVT share                                   at most 32% of cells       6.8%
Scan                                         at least 16 chains         17 chains, 18,501 flops, 1,301 cycles
Memory BIST on the final netlist             passes                     2,600 cycles; a stuck bit in bank 6 found
Outline                                      55,325 um2                 166.32 x 332.64 um, 61.6% utilization
============================================ ========================== ==========================================

Views
~~~~~

``make handoff`` writes the views into ``build/mvb/handoff``; the README lists the large ones with their sizes and
sums, and doc/integration.rst (Hand-off) says what each is for.

- Committed under ``views/``, and compared by sign-off with the ones just built: the abstract ``mvb.lef``, the
  timing models ``mvb_SS.lib``, ``mvb_TT.lib`` and ``mvb_FF.lib``, and the boundary constraints ``mvb_top.sdc``.
  ``views/ir_summary.txt`` and ``views/hotspots.txt`` hold the IR results of both rails and loads of the same build.
- From the build: the GDS ``mvb.gds``, the final netlist ``mvb.v.gz``, the parasitics ``mvb.spef.gz``, the virus
  activity ``virus_activity.saif.gz``, the IR maps and reports under ``ir/``, and the checks of the abstract against
  the GDS, of the models against the flat block, of the clock figures and of the activity read back.

Known limits
~~~~~~~~~~~~

- Hold at FF has 3.5 ps of margin (input ``hub_rsp_valid``), and the top's flat timing may read a few ps less.
  The ECO stage's Vt swaps cannot add more on the ``g_bank[2]`` SRAM write data (runs, Closure pass, section
  "Hold margin after the release").
- The skew over all ``clk`` sinks is 3.8 ps under its limit, with the SRAM clocks up to 44.9 ps before the flop
  mean at SS.
- The timing models carry no derates (up to 33.4 ps at SS), and their output hold is up to 60.4 ps optimistic at SS
  (``mw_ready``).
- The virus load falls short of its description in the specification (section Power loads): 3.77 SRAM accesses a
  cycle of the intended 12, and lower port duties and data toggle rates.
- The IR hot spots are listed, but no stage clears them. The worst virus VDD point is the SRAM clock buffer
  ``sram_clock_buffer_4`` (12.85 mV).
- Mutant 10 of the mutants check (the hold path of ``col_tag`` in the register file) survives.
- The SRAMs are the kit's fakeram_256x128 abstracts, empty cells in the GDS.
