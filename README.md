# Adzebill-MVB

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. The block,
`mvb`, is implemented flat on ASAP7 at 1.0 GHz with our own Yosys and OpenROAD Tcl flow.

<img src="doc/images/routed.png" width="250" alt="Routed layout: lanes in the west strip, twelve SRAMs in three rows of four in the east strip">

The picture is the routed layout of run final-3, made by `flow/final.tcl` and reduced with `make picture-routed`.

**The design is not signed off.** The closure pass (record in `runs/closure_pass.rst`) rebuilt the block from
synthesis with synthesis that keeps the RTL's registers, a power grid carried over the macro strip, a planned clock
tree, scan chains kept within regions and a `scan_en` tree. Its final database (final-3, flow commit c56f53f) was
signed off as signoff-3 with the figures below: IR drop, rtl, crossings, electrical, gatesim, power and the own checks
now pass, and routing, drc, lvs, structure and clock slew failed (SIGNOFF FAIL, 23 passed, slack open on its pending
rows). The routing, drc, lvs and structure failures have committed fixes
that no flow run has been through yet (the ECO stage wrote its database after extraction, and 21 names under
[[allow]] no longer matched an unread input). The misses that remain are listed in `signoff/pending` with their reasons; the hold misses at
SRAM inputs need a buffered ECO whose detailed route did not fit in this machine's 47 GB.

**RTL freeze.** The RTL is frozen at commit 0c758bf and unchanged since. The outline for it, derived in the
specification (Floorplan), is a core of 162.0 x 324.0 um in a die of 166.32 x 332.64 um (55,325 um2), now a locked
goal. From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from the final database of run final-3 (RTL 0c758bf, flow c56f53f): sign-off figures from signoff-3,
own checks from the make targets named, on that database.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Sustained fetch rate | at least 2.0 per cycle | 2.399 per cycle | pass |
| Fetch latency, ready row, no conflict | at most 16 cycles | 15 cycles | pass |
| Testbench on RTL, synthesized and final netlist | every run passes | 12 runs on RTL, 24 of 24 gatesim items | pass |
| Memory BIST on the final netlist | passes | `+test=bist` in gatesim; `make bist-final` passes (2,600 cycles), `make bist-fault` finds the stuck bit in bank 6 | pass |
| Mutants | 26 of 30, and 14 of 20 in control logic | mutants check passed (2 of 2 items) | pass |
| Line and branch coverage | at least 90% | coverage check passed (3 of 3 items) | pass |
| Size | at most 1.5 times the planned cells | 88,327 cells synthesized, 107,094 standard cells in final-3 | pass |
| Setup, every mode and corner | no negative slack | -2.5 ps at SS in func on 1 endpoint (`u_xbar.lane_record[340]` to `g_lane[2].u_lane.select_factor_q[55]`) | fail (pending) |
| Hold, every mode and corner | no negative slack | -2.5 ps at FF in func and shift on 8 endpoints, flop to SRAM input (`g_bank[3].u_bank.addr_q[1]` to `addr_in[1]`) | fail (pending) |
| Slew, capacitance, fanout | within Liberty and SDC | electrical passed 13 of 13; clock slew at TT 129.2 ps against 60 ps on 8,035 of 18,515 clock pins (clocks check) | fail |
| Static IR drop, virus load | at most 2.4% of 0.70 V per rail | 1.71% VDD (11.96 mV), 1.53% VSS (10.69 mV) | pass |
| Static IR drop, scan shift load | at most 2.4% | 0.80% VDD (5.60 mV), 0.83% VSS (5.83 mV), 54.7 mW | pass |
| RTL against the final netlist | proved or simulated equal | rtl check passed 7 of 7 | pass |
| Routing, DRC, LVS | clean | 0 router violations in route-2's own check; sign-off's routing check found 22,424 M2 min-area and 5,840 M3 corner-spacing markers among others, drc failed (27,625 V1.M2.EN.2 and 1,761 M3.S.6 markers in 116 of 578 windows) and lvs failed (18 M2 shapes missing from the GDS), because the ECO stage wrote its database after extraction | fail |
| SLVT share | at most 32% of cells | 6.5% (`make backend-checks`) | pass (own check) |
| Core clock skew over all `clk` sinks | at most 80 ps | 60.7 ps at SS, 65.0 ps at FF; SRAM clocks -12.1 to +36.6 ps from the flop mean at SS, not the planned 35 ps early | pass (own check) |
| Scan | at least 16 chains, shift through all | 16 on `clk`, 1 on `csr_clk`, 18,501 flops, longest chain 1,237 (1,301 shift cycles) | pass (own check) |
| Four-state reset | no control output unknown after reset | none on final.v, and the cut reset of `u_bist.quiesce` is caught | pass (own check) |
| Outline | 2:1 rectangle, 56% utilization | 166.32 x 332.64 um die, 61.8% of the core in cells, taps and macros after routing | frozen |

## Using it

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, `jq`, ImageMagick for the pictures, and for the protocol models the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the bench and lock checks, the flow through global placement, the early sign-off on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/mvb.toml --only lock,design,bench` |
| `make synth`, `make place` | synthesis, then floorplan, power grid, scan swap, global and detailed placement |
| `make model` | the Murphi models of the window protocol (outside CI, a few minutes) |
| `make signoff` | the whole flow to GDS, the full sign-off run at the virus load beside the power and IR checks at the scan shift load, and our own checks (scan shift simulation, SLVT share, clock skew, four-state reset simulation and its fault, memory BIST on the final netlist and its fault, IR maps, utilization) |
| `make bist-final`, `make bist-fault` | memory BIST through the register port on `build/mvb/final.v` in Icarus Verilog, then the same with one data bit of bank 6 stuck, which BIST must report (logs and reports in `build/mvb/bist_*`) |
| `make handoff` | after `make signoff`, the views for the decoder top in `build/mvb/handoff`: GDS, abstract LEF checked against the GDS, timing models at SS, TT and FF, boundary SDC, netlist, SPEF, virus activity as SAIF read back into OpenSTA, IR results with the hot spots of each rail and load, and a MANIFEST of sums and sizes |
| `make handoff-views`, `make handoff-ir-view`, `make handoff-fault` | copy the abstract, timing models and boundary SDC to `views/`, which sign-off compares with the built ones, and after sign-off the IR summary; show the abstract check failing on a moved pin |
| `make handoff-saif-fault`, `make handoff-hotspots-fault` | show the SAIF read-back failing on a file whose 2,000 busiest data pins lost their toggles, and the hot-spot report naming a planted spot first |

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, grid and the derivations of the main sizes
- doc/interface.rst: ports, fields, registers, and the outcome wherever requests meet
- doc/integration.rst: notes for the decoder top, with the pin map, clocks, BIST, scan, power and the hand-off views
- doc/design_review.rst: the review findings and the test or run that covers each
- models/README.rst: the protocol models and what they found
- runs/runs.rst: the table of runs, with a record of each run that decided something
