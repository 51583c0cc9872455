# Adzebill-MVB

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. The block,
`mvb`, is implemented flat on ASAP7 at 1.0 GHz with our own Yosys and OpenROAD Tcl flow.

<img src="doc/images/routed.png" width="250" alt="Routed layout: lanes in the west strip, twelve SRAMs in three rows of four in the east strip">

The picture is the routed layout of run repair-1, drawn by `flow/picture.tcl` and reduced with `make
picture-routed`. It leaves the supply nets out.

**Status: not signed off.** The RTL of 0c758bf lost or corrupted motion records in six legal input sequences, which
the RTL, the reference model and the specification now handle (doc/design_review.rst, RTL repairs after freeze). The
SRAM's 10% derate now covers its setup and hold checks, and the floorplan holds the outline frozen at RTL freeze
(die 166.32 x 332.64 um, core 162.0 x 324.0 um). Run repair-1 laid out the repaired RTL once from an empty build,
with no routing violation, and `make signoff` at 64bc80d ended `signoff: 8 passed, 1 failed`: our own checks all
passed, and the sign-off run at the virus load passed every check but two: `rtl`, on three registers that synthesis
renamed, and `record`, on the wire length that the new layout moved by 2.9%, which a `--record` run of the routing
check then renewed. The size is a miss, listed with the other open items below. Release 1.3 (commit d5683c3) remains
the last release, and it is built from the RTL before the repairs. The record is `runs/rtl_repairs.rst`.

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

Figures are from run repair-1: the layout from `make gds` at fb91624 in a fresh clone, sign-off figures from
`make signoff` at 64bc80d (same RTL, constraints and flow) at the virus load and at the scan shift load, and own
checks from the make targets of the same `make signoff`, all on that final database. Timing, power and IR drop
are estimates, because the SRAM's timing and power views are typical only.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Sustained fetch rate | at least 2.0 per cycle | 2.399 per cycle | pass |
| Fetch latency, ready row, no conflict | at most 16 cycles | 15 cycles | pass |
| Testbench on RTL, synthesized and final netlist | every run passes | bench 16 of 16 items, gatesim 24 of 24 items | pass |
| Memory BIST on the final netlist | passes | `+test=bist` in gatesim; `make bist-final` passes (2,600 cycles), `make bist-fault` finds the stuck bit in bank 6 | pass |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 19 of 20 caught at 64bc80d; with the idle-writer check added to the `conflicts` run, 30 of 30 and 20 of 20 in CI at 2ff8279 | pass |
| Line and branch coverage | at least 90% | 100% lines, 99.5% branches | pass |
| Size | at most 75,000 cells, 1.5 times the requirements' 50,000 | 88,859 cells synthesized, 82,536 logic cells in sign-off's count | miss |
| Setup, every mode and corner | no negative slack | +7.1 ps at SS in func (`g_lane[1].u_lane.factor_negative_q[3]` to `product_q[197]`), estimate | pass |
| Hold, every mode and corner | no negative slack | +7.4 ps at FF in func and shift (`u_xbar.cmd_wdata[581]` to the scan input of `g_bank[4].u_bank.rdata[113]`), estimate | pass |
| Slew, capacitance, fanout | within Liberty and SDC | electrical 13 of 13; clock slew at TT 52.7 ps against 60 ps, port skew 16.4 ps against 50 ps | pass |
| Static IR drop, virus load | at most 2.4% of 0.70 V per rail | 2.28% VDD (15.9 mV), 1.58% VSS (11.1 mV), 130.2 mW, estimate | pass |
| Static IR drop, scan shift load | at most 2.4% | 0.75% VDD (5.23 mV), 0.81% VSS (5.65 mV), 54.7 mW, estimate | pass |
| RTL against the final netlist | proved or simulated equal | equiv 6 of 6; rtl 5 of 6, three registers paired by name with the wrong bit | open |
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

- `rtl` (pending row `mvb:rtl:registers`): synthesis drops the constant `upper` bit of source 2's write ring
  (Yosys `opt_mem`) and renumbers the two bits above it, so sign-off pairs `ring_q[*][153]` and `head_q[153]`
  with the wrong RTL bits. Their cones were proved equal with the bits paired one place down (Yosys `sat`), and
  the synthesized netlist equals the final one. `flow/synth.tcl` now runs the memory passes without `opt_mem`,
  which keeps the bit numbers (a synthesis gave the same 88,859 cells), but no layout has been made with it, so
  the committed views are still repair-1's and `make signoff` at the present commit builds a new layout.
- Size (pending row `mvb:size`): 88,859 cells against 75,000. Three lanes of eight multipliers each are needed for
  2.0 fetches per cycle, and two lanes gave 65,146 cells (specification, Size).
- The virus VDD drop rose to 15.9 mV (release 1.3 12.15, limit 16.8) at `clkbuf_leaf_137_clk`, inside the north-east
  corner of the bump reach, where the tree stage gathers the corner's clock cells (design review, L22).
- A 256x8 source 1 leaves source 2 without a window, and a layer whose `scale_y` is above 0x4000 (a base taller
  than the enhancement layer) can need a third base CTU row and is outside the supported range (specification,
  Memory organization).
- The skew, hold-buffer and hold-margin aims of the reworked flow (hold at least +10 ps at FF, skew at most 60 ps)
  are not met: hold is +7.4 ps at FF and the global route reads 68.1 ps over all `clk` sinks.

## Using it

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, `jq`, ImageMagick for the pictures, and for the protocol models the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the bench and lock checks, the flow through global placement, the early sign-off on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/mvb.toml --only lock,design,bench` |
| `make synth`, `make place` | synthesis, then floorplan, power grid, scan swap, global and detailed placement |
| `make cts` | the tree stage: clock gate clones and leaf buffers, the trunk with padding, leaf driver sizes, SRAM clocks hung for their targets, clock cells kept within the bump array's reach, scan chains reordered by clock arrival, and repair (`build/mvb/6_cts.odb`, about 20 minutes) |
| `make groute`, `make route` | global route with timing repair (`build/mvb/7_groute.odb`), then the single detailed route, which starts only when the global route has no overflow and meets the margins in `flow/config.tcl` (`build/mvb/7_route.odb`, about 40 minutes and 39 GB) |
| `make model` | the Murphi models of the window protocol (outside CI, a few minutes) |
| `make signoff` | the whole flow to GDS, the full sign-off run at the virus load beside the power and IR checks at the scan shift load, and our own checks (scan shift simulation, SLVT share, clock skew, four-state reset simulation and its fault, memory BIST on the final netlist and its fault, IR maps, utilization) |
| `make bist-final`, `make bist-fault` | memory BIST through the register port on `build/mvb/final.v` in Icarus Verilog, then the same with one data bit of bank 6 stuck, which BIST must report (logs and reports in `build/mvb/bist_*`) |
| `make handoff` | after `make signoff`, the views for the decoder top in `build/mvb/handoff`: GDS, abstract LEF checked against the GDS, a setup and a hold timing model at each of SS, TT and FF, checked against flat timing at every port, boundary SDC, netlist, SPEF, virus activity as SAIF read back into OpenSTA, IR results with the hot spots of each rail and load, and a MANIFEST of sums and sizes |
| `make handoff-views`, `make handoff-ir-view`, `make handoff-fault` | copy the abstract, timing models and boundary SDC to `views/`, which sign-off compares with the built ones, and after sign-off the IR summary; show the abstract check failing on a moved pin |
| `make handoff-saif-fault`, `make handoff-hotspots-fault` | show the SAIF read-back failing on a file whose 2,000 busiest data pins lost their toggles, and the hot-spot report naming a planted spot first |
| `make handoff-model-fault` | show the timing model check failing on the raw models of `write_timing_model` |
| `make stage-sums` | print the sha256 of every stage's output in `build/`, to find the first stage where two builds differ |

The large views come from the build and are not committed. From repair-1's hand-off (`make handoff` at 64bc80d
on the repair-1 build, after its `make signoff`; the full list with the small views is in
`runs/repair-1/handoff/MANIFEST`):

| File | Bytes | sha256 |
|---|---|---|
| `mvb.gds` | 170,782,880 | `80ddcbc8dd079dccaf9b3df05159277a8f489cede3c9b4630031b1b0822cec9d` |
| `mvb.v.gz` | 1,658,501 | `38b4babf02659b6adf81341adbad1f24c2bc96141d4c3a353ce11fdfdd9e950c` |
| `mvb.spef.gz` | 50,163,894 | `8765567b9cca6d3b7395ce5a8382b736eeb63bd20b87f4b2a5345aa64a21288d` |
| `virus_activity.saif.gz` | 1,034,951 | `8fb58fa0b5e170796d3edd8622ce69d436b62ea54bc3bf853b0f991d151f7b63` |

The abstract check passed on all 1,375 pin shapes, the timing models on 7,812 port checks at three corners, and the
SAIF read back to the same power (`runs/repair-1/handoff/MANIFEST`).

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, grid and the derivations of the main sizes
- doc/interface.rst: ports, fields, registers, and the outcome wherever requests meet
- doc/integration.rst: notes for the decoder top, with the pin map, clocks, BIST, scan, power and the hand-off views
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/release_notes.rst: the release notes, with what each release holds and its known limits
- models/README.rst: the protocol models and what they found
- runs/runs.rst: the table of runs, with a record of each run that decided something
