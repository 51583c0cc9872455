# Adzebill-MVB

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. The block,
`mvb`, is implemented flat on ASAP7 at 1.0 GHz with our own Yosys and OpenROAD Tcl flow.

<img src="doc/images/routed.png" width="250" alt="Routed layout: lanes in the west strip, twelve SRAMs in three rows of four in the east strip">

The picture is the routed layout of run reroute-1, the release 1.2 build, made by `flow/final.tcl` and reduced
with `make picture-routed`. It leaves the supply nets out.

**Release 1.2: SIGNOFF PASS.** Run reroute-1 is release 1.1's build (straps-3) with the clock stage (run
clocks-4, `make clocks` at 84ea95d) and the reroute stage run on it (`make reroute` and `make final` at 8bca898);
make found every stage before the clock stage up to date. `make signoff SIGNOFF_RECORD=--record` at a9ddfa3 ended
in **SIGNOFF PASS**, 29 checks passed, with our own checks 9 passed and 0 failed on the same final database
(`runs/reroute-1/signoff_a9ddfa3.txt`, `runs/reroute-1/own_checks.txt`, record in `runs/clock_stage.rst`), and
`make handoff` there built every hand-off view (rc 0). `runs/signoff.csv` holds that run's figures.
`signoff run signoff/mvb.toml --release` on the same build at e2589ad, which adds those records, ended in
**SIGNOFF PASS**, 30 checks passed with the record's 38 figures (`runs/reroute-1/release_e2589ad.txt`). The next
commit, 47d0857, adds a register test to the testbench's resets run (mutant 10 is now caught), and the same
release run at 47d0857 ended in **SIGNOFF PASS** again, 30 checks, with mutants 30 of 30
(`runs/reroute-1/release_47d0857.txt`). Release 1.2 is the commit tagged `release-1.2`: its RTL, constraints, flow,
testbench and compared views are those of 47d0857, and the commits after it change only documents and records.
`bash .ci/run` on a fresh clone of 47d0857 with an empty HOME gave `ci: 5 passed, 0 failed` (26 minutes).

The clock stage moved the SRAM clock buffer `sram_clock_buffer_4` 13.3 um south, off the worst virus VDD hot spot
of release 1.1, and routed the block again; the worst virus VDD drop fell from 12.19 to 11.00 mV. That route left
one M3 corner-spacing marker that sign-off found and the router did not, and the reroute stage strips the two
nets at the marker and one more (`flow/reroute_nets.txt`) and routes them again. Release 1.0 and 1.1 are
described in doc/release_notes.rst; `release-1.1` (tag) stays available.

**RTL freeze.** The RTL is frozen at commit 0c758bf and unchanged since. The outline for it, derived in the
specification (Floorplan), is a core of 162.0 x 324.0 um in a die of 166.32 x 332.64 um (55,325 um2), now a locked
goal. From here an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from run reroute-1, release 1.2 (RTL 0c758bf; stages to the route of release 1.0's build clean-3, then
the clock stage, the reroute stage and the stages after it): sign-off figures from `make signoff` at a9ddfa3, at
the virus load and at the scan shift load, own checks from the make targets named in the same `make signoff`, all
on that final database.

| Target | Specification | Measured | Verdict |
|---|---|---|---|
| Sustained fetch rate | at least 2.0 per cycle | 2.399 per cycle | pass |
| Fetch latency, ready row, no conflict | at most 16 cycles | 15 cycles | pass |
| Testbench on RTL, synthesized and final netlist | every run passes | bench 16 of 16 items, gatesim 24 of 24 items | pass |
| Memory BIST on the final netlist | passes | `+test=bist` in gatesim; `make bist-final` passes (2,600 cycles), `make bist-fault` finds the stuck bit in bank 6 | pass |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30 and 20 of 20 caught (release run at 47d0857) | pass |
| Line and branch coverage | at least 90% | 100% lines, 99.5% branches (release run at 47d0857) | pass |
| Size | at most 1.5 times the planned cells | 88,311 cells synthesized, 104,515 standard cells placed | pass |
| Setup, every mode and corner | no negative slack | +2.1 ps at SS in func (`u_xbar.lane_record[335]` to `g_lane[2].u_lane.select_factor_q[51]`) | pass |
| Hold, every mode and corner | no negative slack | +4.0 ps at FF in func and shift (input `hub_rsp_valid` to `u_fill.rsp_valid_q`) | pass |
| Slew, capacitance, fanout | within Liberty and SDC | electrical passed 13 of 13; clock slew at TT 54.7 ps against 60 ps, no pin over (clocks 16 of 16), port skew 28.5 ps against 50 ps | pass |
| Static IR drop, virus load | at most 2.4% of 0.70 V per rail | 1.57% VDD (11.00 mV), 1.48% VSS (10.37 mV), 115.3 mW | pass |
| Static IR drop, scan shift load | at most 2.4% | 0.74% VDD (5.20 mV), 0.81% VSS (5.67 mV), 54.4 mW | pass |
| RTL against the final netlist | proved or simulated equal | rtl 7 of 7, equiv 6 of 6 | pass |
| Routing, DRC, LVS | clean | 0 router violations and 0 opens of 106,757 nets, 775,689 um of wire, drc 3 of 3, lvs 7 of 7 | pass |
| SLVT share | at most 32% of cells | 6.8% (`make backend-checks`) | pass (own check) |
| Core clock skew over all `clk` sinks | at most 80 ps | 75.8 ps at SS, 55.2 ps at FF (flops alone 64.5 and 55.2); SRAM clocks -44.3 to -5.2 ps from the flop mean at SS | pass (own check) |
| Scan | at least 16 chains, shift through all | 16 on `clk`, 1 on `csr_clk`, 18,501 flops, 1,301 shift cycles | pass (own check) |
| Four-state reset | no control output unknown after reset | none on final.v, and the cut reset of `u_bist.quiesce` is caught | pass (own check) |
| Outline | 2:1 rectangle, 56% utilization | 166.32 x 332.64 um die, 61.6% of the core in cells, taps and macros after routing | frozen |

## Open

Nothing stands in `signoff/pending`. These are the known limits of the signed-off block:

- The clock stage moved one clock cell. Three more named by release 1.1's hot spots stayed: `sram_clock_buffer_3`
  would have moved its SRAM's clock 7.9 ps, the clock gate clone `u_icg_clone_27` its flops 5.7 ps, and
  `clkbuf_leaf_79_clk` its flops out of the flops' range. The worst virus VDD point is now that clock gate clone
  (11.00 mV), and the worst VSS point the SRAM `g_bank[11]` (10.37 mV), which no move reaches.
- Rehanging SRAM clocks on the routed database failed (clocks-3): the placement estimate missed routed SRAM
  arrivals by up to 24 ps, and the skew reached 87.2 ps. The SRAM clock targets belong in the tree stage.
- The reroute stage's net list is fixed by hand from a sign-off marker. A new route upstream (another tree,
  another clock move) can leave markers on other nets, and then the list must be renewed from that sign-off run.
- Neither release 1.1 nor 1.2 was built from a fresh clone. Their stages up to the ECO have the same inputs as
  release 1.0's, which clean-3 (in two parts) and clean-4 (a fresh clone of `release-1.0` with an empty `build/`,
  `make signoff` and `make handoff` in one go, `runs/clean-4`) built with the same figures. The clock and reroute
  stages repeat exactly at 8 threads here (reroute-1 gave the scratch trial's databases byte for byte), but
  routed databases from two machines may differ in a few router patch shapes, so the GDS and SPEF of another
  build can have other checksums than those below.
- Hold at FF has 4.0 ps of margin (input `hub_rsp_valid`), and the decoder top's flat timing may read a block's
  hold a few ps worse than the block alone. The ECO stage aims at 5 ps on the flow's extraction, which sign-off
  read 1.5 to 2.7 ps lower.
- The skew over all `clk` sinks is 75.8 ps at SS against 80 ps, because the SRAM clocks reach up to 44.3 ps before
  the flop mean; the flops alone spread 64.5 ps.
- The virus load falls short of its description in the specification (section Power loads).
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
| `make clocks` | the clock stage on the routed database: moves the clock cells of `flow/clock_moves.txt` (made by `scripts/clock_moves.py` from the IR maps and hot-spot list of release 1.1), each kept while its sinks move 5 ps or less, and routes the block again (`build/mvb/7_clocks.odb`, about 55 minutes and 41 GB); `make final` runs it |
| `make reroute` | strips the wires of the nets in `flow/reroute_nets.txt` (the two nets of clocks-4's sign-off routing marker and the net of the pin that the router could not reach without them) from the clock stage's database, keeps the guides and runs detailed routing again (`build/mvb/7_reroute.odb`, about 45 minutes and 38 GB); `make final` runs it |
| `make straps` | the extra M7 straps north of the last bump row and east of the last bump column, on the routed database after the ECO stage (`build/mvb/7_straps.odb`); `make final` runs it |
| `make model` | the Murphi models of the window protocol (outside CI, a few minutes) |
| `make signoff` | the whole flow to GDS, the full sign-off run at the virus load beside the power and IR checks at the scan shift load, and our own checks (scan shift simulation, SLVT share, clock skew, four-state reset simulation and its fault, memory BIST on the final netlist and its fault, IR maps, utilization) |
| `make bist-final`, `make bist-fault` | memory BIST through the register port on `build/mvb/final.v` in Icarus Verilog, then the same with one data bit of bank 6 stuck, which BIST must report (logs and reports in `build/mvb/bist_*`) |
| `make handoff` | after `make signoff`, the views for the decoder top in `build/mvb/handoff`: GDS, abstract LEF checked against the GDS, timing models at SS, TT and FF, boundary SDC, netlist, SPEF, virus activity as SAIF read back into OpenSTA, IR results with the hot spots of each rail and load, and a MANIFEST of sums and sizes |
| `make handoff-views`, `make handoff-ir-view`, `make handoff-fault` | copy the abstract, timing models and boundary SDC to `views/`, which sign-off compares with the built ones, and after sign-off the IR summary; show the abstract check failing on a moved pin |
| `make handoff-saif-fault`, `make handoff-hotspots-fault` | show the SAIF read-back failing on a file whose 2,000 busiest data pins lost their toggles, and the hot-spot report naming a planted spot first |

The large views come from the build and are not committed. From reroute-1's hand-off (`make handoff` at commit
a9ddfa3 on the reroute-1 build, after its `make signoff`; the full list with the small views is in
`runs/reroute-1/handoff/MANIFEST`):

| File | Bytes | sha256 |
|---|---|---|
| `mvb.gds` | 171,336,722 | `0376cb35485495139bd7af5f571253e7e6898ab3df65a170a40dc34a785f68d4` |
| `mvb.v.gz` | 1,669,713 | `3a34c42e19ee34e4c91828b05feee2ec123a9234118f5204d6b2268c93ff08e1` |
| `mvb.spef.gz` | 50,004,716 | `24bc1a79a9def0c26c21591f8684032e6343a5d33f45128f1b73482c77d6ac6c` |
| `virus_activity.saif.gz` | 1,698,390 | `704d26bbbd9311cee76b465efbaad23c80e6ed79146292d94428889edf83ee42` |

The netlist differs from release 1.1's in the Vt swaps of the ECO stage, which ran again on the new route.

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, grid and the derivations of the main sizes
- doc/interface.rst: ports, fields, registers, and the outcome wherever requests meet
- doc/integration.rst: notes for the decoder top, with the pin map, clocks, BIST, scan, power and the hand-off views
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/release_notes.rst: the release notes, with what each release holds and its known limits
- models/README.rst: the protocol models and what they found
- runs/runs.rst: the table of runs, with a record of each run that decided something
