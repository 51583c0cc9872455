# Adzebill-MVB

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. The block,
`mvb`, is implemented flat on ASAP7 at 1.0 GHz with our own Yosys and OpenROAD Tcl flow.

<img src="doc/images/routed.png" width="250" alt="Routed layout: lanes in the west strip, twelve SRAMs in three rows of four in the east strip">

The picture is the routed layout of run clean-2, made by `flow/final.tcl` and reduced with `make picture-routed`.

**The design is not signed off.** Run clean-2 built the block from a fresh clone of commit 7a4673a with an empty
`build/`. The hold misses it showed at the SRAM inputs were repaired by the ECO stage of commit ac6a46f on the same
routed database, and `make signoff SIGNOFF_RECORD=--record` at commit f99ebab on that build ended in
**SIGNOFF OPEN**, 28 checks passed, with only the clocks check open on its pending row
(`runs/clean-2/signoff_f99ebab.txt`, record in `runs/closure_pass.rst`, section "Clock gates split by spread, and a
hold ECO"). The one miss of the design is clock slew at TT, 60.7 ps against 60 ps on 16 of 18,515 clock pins, all
under one clock gate. `runs/signoff.csv` holds that run's figures. Commit 9f30f80 lowers the leaf slew limit of the
tree stage for it. That tree has not been routed yet, so release 1.0 is not marked.

**RTL freeze.** The RTL is frozen at commit 0c758bf and unchanged since. The outline for it, derived in the
specification (Floorplan), is a core of 162.0 x 324.0 um in a die of 166.32 x 332.64 um (55,325 um2), now a locked
goal. From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from run clean-2 (RTL 0c758bf; stages to the route from a fresh clone of 7a4673a, ECO and final
database from ac6a46f): sign-off figures from `make signoff` at f99ebab, at the virus load and at the scan shift
load, own checks from the make targets named in the same `make signoff`, all on that final database.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Sustained fetch rate | at least 2.0 per cycle | 2.399 per cycle | pass |
| Fetch latency, ready row, no conflict | at most 16 cycles | 15 cycles | pass |
| Testbench on RTL, synthesized and final netlist | every run passes | bench 16 of 16 items, gatesim 24 of 24 items | pass |
| Memory BIST on the final netlist | passes | `+test=bist` in gatesim; `make bist-final` passes (2,600 cycles), `make bist-fault` finds the stuck bit in bank 6 | pass |
| Mutants | 26 of 30, and 14 of 20 in control logic | 96.7%, and 100% in control logic (one survivor in the register file, listed under Open) | pass |
| Line and branch coverage | at least 90% | 100% lines, 99.1% branches | pass |
| Size | at most 1.5 times the planned cells | 88,311 cells synthesized, 104,494 standard cells placed | pass |
| Setup, every mode and corner | no negative slack | +7.2 ps at SS in func (`u_xbar.lane_record[343]` to `g_lane[2].u_lane.select_factor_q[55]`) | pass |
| Hold, every mode and corner | no negative slack | +4.8 ps at FF in func and shift (`g_bank[2]` write data to its SRAM, after 84 Vt swaps in the ECO stage) | pass |
| Slew, capacitance, fanout | within Liberty and SDC | electrical passed 13 of 13; clock slew at TT 60.7 ps against 60 ps on 16 of 18,515 clock pins, under one clock gate (clocks check) | open (pending) |
| Static IR drop, virus load | at most 2.4% of 0.70 V per rail | 1.84% VDD (12.85 mV), 1.52% VSS (10.64 mV), 115.3 mW | pass |
| Static IR drop, scan shift load | at most 2.4% | 0.79% VDD (5.55 mV), 0.83% VSS (5.83 mV), 54.4 mW | pass |
| RTL against the final netlist | proved or simulated equal | rtl 7 of 7, equiv 6 of 6 | pass |
| Routing, DRC, LVS | clean | 0 router violations and 0 opens of 106,736 nets, drc 3 of 3, lvs 7 of 7 | pass |
| SLVT share | at most 32% of cells | 6.9% (`make backend-checks`) | pass (own check) |
| Core clock skew over all `clk` sinks | at most 80 ps | 65.2 ps at SS, 53.2 ps at FF; SRAM clocks -31.2 to +3.8 ps from the flop mean at SS, nearer the planned 35 ps early | pass (own check) |
| Scan | at least 16 chains, shift through all | 16 on `clk`, 1 on `csr_clk`, 18,501 flops, 1,301 shift cycles | pass (own check) |
| Four-state reset | no control output unknown after reset | none on final.v, and the cut reset of `u_bist.quiesce` is caught | pass (own check) |
| Outline | 2:1 rectangle, 56% utilization | 166.32 x 332.64 um die, 61.6% of the core in cells, taps and macros after routing | frozen |

## Open

- Clock slew at TT, 60.7 ps against 60 ps on 16 pins under `u_xbar.g_source[1].g_lane[0].u_source_gate.u_icg`
  (pending row in `signoff/pending`). Commit 9f30f80 lowers the tree stage's leaf slew limit to 72 ps at SS (cts-10),
  which still needs a route and a sign-off run.
- Release 1.0 is not marked: it needs a fresh clone at a commit whose tree stage clears the slew miss, built with
  `make signoff` and `make handoff` in one go, and `signoff run signoff/mvb.toml --release` on that build.
- Mutant 10 of the mutants check (the hold path of `col_tag` in `rtl/mvb_regs.sv`) survives. The register file runs
  on a clock that ticks only on a write, so the hold path is used only while `scan_en` opens the gate, and no
  functional test reaches it.
- The virus load falls short of its description in the specification (section Power loads).
- The IR hot spots are listed in the hand-off, but no stage clears them yet. The worst virus VDD point is an SRAM
  clock buffer (`sram_clock_buffer_4`).
- The timing models carry no derates and their output hold is optimistic (doc/integration.rst, Timing models).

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

The large views come from the build and are not committed. From clean-2's hand-off (`make handoff` at commit
f99ebab on the clean-2 build, after its `make signoff`; the full list with the small views is in
`runs/clean-2/handoff/MANIFEST`):

| File | Bytes | sha256 |
|---|---|---|
| `mvb.gds` | 171,111,576 | `ea824f60bb53d15f102b7ae56ef0f70a4d3839c874ab75a76edc0e29eefb62d4` |
| `mvb.v.gz` | 1,669,368 | `25a46cb789483f511dc151087f15f2517dc703b02f41970f86ed7191607218d7` |
| `mvb.spef.gz` | 49,937,622 | `fa74c4dcb40b73f71b97ed927de20f91f925ce6af959f1ab62e7bf128a3241f7` |
| `virus_activity.saif.gz` | 1,698,547 | `912f4a7cf6e846c254f41aa027bf80209f6fa18e4c50e06d66f6a0127c3e7359` |

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, grid and the derivations of the main sizes
- doc/interface.rst: ports, fields, registers, and the outcome wherever requests meet
- doc/integration.rst: notes for the decoder top, with the pin map, clocks, BIST, scan, power and the hand-off views
- doc/design_review.rst: the review findings and the test or run that covers each
- models/README.rst: the protocol models and what they found
- runs/runs.rst: the table of runs, with a record of each run that decided something
