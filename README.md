# Adzebill-MVB

Adzebill-MVB is the motion vector buffer of an 8K multiview and scalable HEVC decoder. It keeps one 128-bit record of
compressed motion for each 16x16 block of the current view's collocated picture and of up to two reference views or
base layers, in twelve fakeram_256x128 SRAMs. Three fetch lanes answer temporal and inter-view or inter-layer
candidate requests, one per lane per cycle, and scale the vectors by POC distance as HEVC TMVP does. The block,
`mvb`, is implemented flat on ASAP7 at 1.0 GHz with our own Yosys and OpenROAD Tcl flow.

<img src="doc/images/placement.png" width="150" alt="Trial placement: lanes in the west strip, macros in three rows of four in the east strip">

The picture is the trial placement of run trial-2, made by `flow/place_detail.tcl` and reduced with `make picture`.

**The design is not signed off.** It has been placed and globally routed, not yet routed to GDS in a clean run, and
the open items are listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained fetch rate | at least 2.0 per cycle | 2.40 per cycle | bench `+test=workload` |
| Fetch latency, ready row, no conflict | at most 16 cycles | 15 cycles | bench `+test=latency` |
| Testbench | every run passes | 12 of 12 pass | `signoff --only bench` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 25 of 30 (open), control passes | `signoff --only mutants` |
| Line and branch coverage | at least 90% | passes | `signoff --only coverage` |
| Size | about 50,000 cells, planned size corrected | 87,547 cells | trial-2 synthesis, d190090 |
| SLVT share | at most 32% of cells | 8.3% (synthesis), 9.7% after the first tree | trial-2 d190090, cts-1 b98bae6 |
| Setup at SS, 1.0 GHz, placed | within 50 ps of the period (trial) | -2.3 ps (trial-1: -158.9 ps) | trial-2, d190090 |
| Global-route overflow | none | 0 on every layer | trial-1 and cts-1, b98bae6 |
| Outline | 2:1 rectangle, 56% utilization | 166.32 x 332.64 um die, 55.9% at floorplan | trial-2, d190090 |
| Core clock skew | at most 80 ps | 96.6 ps on the first tree | cts-1, b98bae6 |
| Static IR drop at virus power | at most 2.4% of 0.70 V per rail | not measured yet | |
| Scan | at least 16 chains | 16 on `clk` and 1 on `csr_clk`, shift simulation passes | cts-1, b98bae6 |
| Memory BIST on the final netlist | passes | passes on RTL (`+test=bist`), not yet on a netlist | |

## Using it

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also
needs Yosys (with read_slang), OpenROAD, Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, `jq`, and for the protocol models the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci`, which runs the bench and lock checks, the flow through global placement, the early sign-off on the placed database and the floorplan check with its fault test |
| `make bench` | `signoff run signoff/mvb.toml --only lock,design,bench` |
| `make synth`, `make place` | synthesis, then floorplan, power grid, scan swap, global and detailed placement |
| `make model` | the Murphi models of the window protocol (outside CI, a few minutes) |
| `make signoff` | the whole flow to GDS and the full sign-off run |

`build/` holds every result and is never committed. Stages are redone when the content of their inputs changes.

## Documents

- doc/specification.rst: the specification, with floorplan, clocking, grid and the derivations of the main sizes
- doc/interface.rst: ports, fields, registers, and the outcome wherever requests meet
- doc/integration.rst: notes for the decoder top
- doc/design_review.rst: the review findings and the test or run that covers each
- models/README.rst: the protocol models and what they found
- runs/runs.rst: the table of runs, with a record of each run that decided something
