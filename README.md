# Adzebill-MVB

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. The block,
`mvb`, is implemented flat on ASAP7 at 1.0 GHz with our own Yosys and OpenROAD Tcl flow.

<img src="doc/images/routed.png" width="250" alt="Routed layout: lanes in the west strip, twelve SRAMs in three rows of four in the east strip">

The picture is the routed layout of run repair-1, drawn by `flow/picture.tcl` and reduced with `make
picture-routed`. It leaves the supply nets out. Run repair-2's `final.def` differs from repair-1's only in the
names of the flops of source 2's write ring.

**Status: not signed off, SIGNOFF OPEN on the size alone.** The RTL of 0c758bf lost or corrupted motion records in
six legal input sequences, which the RTL, the reference model and the specification now handle
(doc/design_review.rst, RTL repairs after freeze). The SRAM's 10% derate now covers its setup and hold checks, and
the floorplan holds the outline frozen at RTL freeze (die 166.32 x 332.64 um, core 162.0 x 324.0 um). Run repair-2
laid out the repaired RTL from an empty build at e75cb77, and `make signoff SIGNOFF_RECORD=--record` at 233ac77
(same RTL, constraints and flow) ended `signoff: 9 passed, 0 failed`. The sign-off run at the virus load ended in
SIGNOFF OPEN: 28 checks passed, and `size` failed on its pending row, since sign-off counts 82,536 cells, buffers
and ties aside, against its bar of 75,000 (88,859 cells after synthesis). The size is the one item between this
layout and SIGNOFF PASS, so no release has been made from it. Release 1.3 (commit d5683c3) remains the last
release, and it is built from the RTL before the repairs. The record is `runs/rtl_repairs.rst`.

## Releases

Releases are named by commit, since a clone carries no tags.

| Release | Commit | Design, testbench and views of | Build | Sign-off |
|---|---|---|---|---|
| 1.0 | 38f105c | f03510d | clean-3 | `--release` at f03510d, PASS |
| 1.1 | 1d550b2 | 6675261 | straps-3 | `--release` at 6675261, PASS |
| 1.2 | fa0e7b7 | 47d0857 | reroute-1 | `--release` at 47d0857, PASS |
| 1.3 | d5683c3 | d5683c3 | reroute-1, signed off as virus-2 | `--release` at d5683c3, PASS |

The release notes (doc/release_notes.rst) describe each release. Release 1.3's post-route clock move, reroute
and strap stages are kept in `eco/release_1.3`, outside the build and CI; they run in a checkout of d5683c3.

## Targets and results

Figures are from run repair-2: the layout from `make gds` at e75cb77 in a fresh clone, sign-off figures from
`make signoff SIGNOFF_RECORD=--record` at 233ac77 (same RTL, constraints and flow) at the virus load and at the scan
shift load, and own checks from the make targets of the same `make signoff`, all on that final database. Timing,
power and IR drop are estimates, because the SRAM's timing and power views are typical only.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Sustained fetch rate | at least 2.0 per cycle | 2.399 per cycle | pass |
| Fetch latency, ready row, no conflict | at most 16 cycles | 15 cycles | pass |
| Testbench on RTL, synthesized and final netlist | every run passes | bench 16 of 16 items, gatesim 24 of 24 items | pass |
| Memory BIST on the final netlist | passes | `+test=bist` in gatesim; `make bist-final` passes (2,600 cycles), `make bist-fault` finds the stuck bit in bank 6 | pass |
| Memory BIST faults on the RTL | each planted fault reported | `make bist-rtl` (records in `runs/bist-faults`, not part of run repair-2): `BIST_RESULT` 0xD2A for six faults in six banks, 0x000 on good memories; the bench and `make bist-rtl` fail on design review T1 | pass (own check) |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 20 of 20 caught | pass |
| Line and branch coverage | at least 90% | 100% lines, 99.5% branches | pass |
| Size | at most 75,000 cells, 1.5 times the requirements' 50,000 | 88,859 cells synthesized, 82,536 logic cells in sign-off's count | miss |
| Setup, every mode and corner | no negative slack | +7.1 ps at SS in func (`g_lane[1].u_lane.factor_negative_q[3]` to `product_q[197]`), estimate | pass |
| Hold, every mode and corner | no negative slack | +7.4 ps at FF in func and shift (`u_xbar.cmd_wdata[581]` to the scan input of `g_bank[4].u_bank.rdata[113]`), estimate | pass |
| Slew, capacitance, fanout | within Liberty and SDC | electrical 13 of 13; clock slew at TT 52.7 ps against 60 ps, port skew 16.4 ps against 50 ps | pass |
| Static IR drop, virus load | at most 2.4% of 0.70 V per rail | 2.28% VDD (15.9 mV), 1.58% VSS (11.1 mV), 130.2 mW, estimate | pass |
| Static IR drop, scan shift load | at most 2.4% | 0.75% VDD (5.23 mV), 0.81% VSS (5.65 mV), 54.7 mW, estimate | pass |
| RTL against the final netlist | proved or simulated equal | equiv 6 of 6; rtl 7 of 7, with 18 of 58,127 compare points (lane registers `select_factor_q`) resting on 64 random runs of 20,000 cycles rather than a proof | pass |
| Routing, DRC, LVS | clean | 0 violations and 0 opens of 105,139 signal nets, 798,576 um of wire, drc 3 of 3, lvs 7 of 7 | pass |
| SLVT share | at most 32% of cells | 7.9% (`make backend-checks`) | pass (own check) |
| Core clock skew over all `clk` sinks | at most 80 ps | 69.4 ps at SS, 38.2 ps at FF (flops alone 55.4 and 33.6); SRAM clocks -31.8 to -7.1 ps from the flop mean at SS | pass (own check) |
| Scan | at least 16 chains, shift through all | 16 on `clk`, 1 on `csr_clk`, 18,605 flops, 1,266 shift cycles | pass (own check) |
| Four-state reset | no control output unknown after reset | none on final.v, and the cut reset of `u_bist.quiesce` is caught | pass (own check) |
| Outline | 2:1 rectangle, 56% utilization at RTL freeze | 166.32 x 332.64 um die, the frozen one; 56.2% after synthesis, 62.0% of the core in cells, taps and macros after routing | frozen |

The virus power splits into 10.9 mW of clock network, 70.2 mW of SRAMs, 23.6 mW of registers, 25.5 mW of other
logic, and 1.75 mW of leakage within these.

## Open

These items stand in `tb/pending` or are known weaknesses:

- Size (pending row `mvb:size`): 88,859 cells after synthesis and 82,536 in sign-off's count, against 75,000.
  Three lanes of eight multipliers each are needed for 2.0 fetches per cycle, and two lanes gave 65,146 cells
  (specification, Size). It is the one check that keeps this layout from SIGNOFF PASS and a release.
- The virus VDD drop is 15.9 mV (release 1.3 12.15, limit 16.8) at `clkbuf_leaf_137_clk`. The tree stage's reach
  rule stops fourteen cluster buffers of the band north of the north-east SRAMs at their common H-tree driver, and
  they stand side by side. Set back at the centre of their loads on the routed database, they read 12.0 mV in
  sign-off's ir check. A trial that left them there missed setup by 7.7 ps at the global route, and its trunk
  came 23.8 ps later; a second, which also kept their pads at them (cc56952), met the route stage's gate at +4.7
  ps with the flops 34 ps later and about 500 more pads, and has not been routed (design review, L22; runs, Bump
  reach and the cluster buffers).
- A 256x8 source 1 leaves source 2 without a window, and a layer whose `scale_y` is above 0x4000 (a base taller
  than the enhancement layer) can need a third base CTU row and is outside the supported range (specification,
  Memory organization).
- The skew, hold-buffer and hold-margin aims of the reworked flow (hold at least +10 ps at FF, skew at most 60 ps)
  are not met: hold is +7.4 ps at FF and the global route reads 68.1 ps over all `clk` sinks.
- Sign-off's `rtl` check proves 58,109 of its 58,127 compare points; 18 lane registers (`select_factor_q`) rest on
  64 random runs of 20,000 cycles with no difference.
- The bench's new BIST length bound (design review, T1) has run on the RTL and the synthesized netlist
  (`runs/bist-faults`), not on a final netlist: run repair-2's gatesim used the bench before it.
- The protocol models do not cover the spill frontier, the per-pass set copies or the 256x8 shape (protocol
  models, Not covered).

## Using it

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, `jq`, ImageMagick for the pictures, and for the protocol models the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the lock, bench, mutant, coverage and planted-fault checks of sign-off, the memory BIST on the RTL with and without faults, the flow through global placement, the early sign-off on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/mvb.toml --only lock,design,bench` |
| `make synth`, `make place` | synthesis, then floorplan, power grid, scan swap, global and detailed placement |
| `make cts` | the tree stage: clock gate clones and leaf buffers, the trunk with padding, leaf driver sizes, SRAM clocks hung for their targets, clock cells kept within the bump array's reach, scan chains reordered by clock arrival, and repair (`build/mvb/6_cts.odb`, about 20 minutes) |
| `make groute`, `make route` | global route with timing repair (`build/mvb/7_groute.odb`), then the single detailed route, which starts only when the global route has no overflow and meets the margins in `flow/config.tcl` (`build/mvb/7_route.odb`, about 40 minutes and 39 GB) |
| `make model` | the Murphi models of the window protocol (outside CI, a few minutes) |
| `make signoff` | the whole flow to GDS, the full sign-off run at the virus load beside the power and IR checks at the scan shift load, and our own checks (scan shift simulation, SLVT share, clock skew, four-state reset simulation and its fault, memory BIST on the final netlist and its fault, IR maps, utilization) |
| `make bist-rtl` | memory BIST through the register port on the RTL in Verilator, on good memories and with the six March C- faults that `tests/faults/march_faults.py` plants in six banks, which must read `BIST_RESULT` 0xD2A (report in `build/mvb/bist_rtl.rpt`) |
| `make bist-final`, `make bist-fault` | memory BIST through the register port on `build/mvb/final.v` in Icarus Verilog, then the same with one data bit of bank 6 stuck, which BIST must report (logs and reports in `build/mvb/bist_*`) |
| `make handoff` | after `make signoff`, the views for the decoder top in `build/mvb/handoff`: GDS, abstract LEF checked against the GDS, a setup and a hold timing model at each of SS, TT and FF, checked against flat timing at every port, boundary SDC, netlist, SPEF, virus activity as SAIF read back into OpenSTA, IR results with the hot spots of each rail and load, and a MANIFEST of sums and sizes |
| `make handoff-views`, `make handoff-ir-view`, `make handoff-fault` | copy the abstract, timing models and boundary SDC to `views/`, which sign-off compares with the built ones, and after sign-off the IR summary; show the abstract check failing on a moved pin |
| `make handoff-saif-fault`, `make handoff-hotspots-fault` | show the SAIF read-back failing on a file whose 2,000 busiest data pins lost their toggles, and the hot-spot report naming a planted spot first |
| `make handoff-model-fault` | show the timing model check failing on the raw models of `write_timing_model` |
| `make stage-sums` | print the sha256 of every stage's output in `build/`, to find the first stage where two builds differ |

The large views come from the build and are not committed. From repair-2's hand-off (`make handoff` at 233ac77
on the repair-2 build, after its `make signoff`; the full list with the small views is in
`runs/repair-2/handoff/MANIFEST`):

| File | Bytes | sha256 |
|---|---|---|
| `mvb.gds` | 170,782,880 | `5555873cce9b435a1fe3322e72c47d80fdaa82feed7c11d4dde573488c635f5c` |
| `mvb.v.gz` | 1,658,501 | `5b57921791c2289c57971c19437811ef754b1687d5486d3779e781821b100abe` |
| `mvb.spef.gz` | 50,163,896 | `d3820102ce1ffeed28318d02823528af5a320937fd83b2d22b3f7b3cb80103f8` |
| `virus_activity.saif.gz` | 1,034,950 | `3cd7007ad22305f0c75d46022a10e3fa25bb973ff745436274263d9fb10e24bd` |

The abstract check passed on all 1,375 pin shapes, the timing models on 7,812 port checks at three corners, and the
SAIF read back to the same power (`runs/repair-2/handoff`).

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, grid and the derivations of the main sizes
- doc/interface.rst: ports, fields, registers, and the outcome wherever requests meet
- doc/integration.rst: notes for the decoder top, with the pin map, clocks, BIST, scan, power and the hand-off views
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/release_notes.rst: the release notes, with what each release holds and its known limits
- models/README.rst: the protocol models and what they found
- runs/runs.rst: the table of runs, with a record of each run that decided something
