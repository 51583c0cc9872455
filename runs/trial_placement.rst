Trial placement
===============

Run trial-1 took the first full synthesis (81,833 cells, commit b98bae6) through floorplan, power grid, scan swap,
global and detailed placement with timing repair, and a global route for the congestion map. The core was
159.84 x 319.68 um at 56.3% utilization, with the twelve macros in three rows of four in the east strip. Placement
and repair used four threads and took 13 minutes (global) and 17 minutes (repair and legalization).

Setup missed by 159 ps after repair, so the run went no further than global route. The misses, by unit:

========== ========= ==============================================================================
Unit       Worst     Cause
========== ========= ==============================================================================
lanes      -158.9    the TMVP factor multiply and the 13 x 16 vector multiply, each in one stage
fill       -66.3     spill partner test fanning out into every hub request queue flop
write      -47.3     a write grant shifting three 141-bit queue entries
ports      -70.8     ``hub_rsp_ready`` and ``hub_req_valid`` gated by the core reset's 350 ps buffer tree
========== ========= ==============================================================================

The crossbar and the bank slices met timing. From the repair log::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -222.696 |   -82077.1 |  -224563.5 |   2137 |
    final |       7 |    2467 |      119 |      2 |   180 |    +0.1% | -150.001 |   -71055.5 |   -45710.9 |   1274 |
    [WARNING RSZ-0062] Unable to repair all setup violations.

The fixes went into the RTL: partial products that the next stage adds in the lane (no added latency, lane-level
slack from -137 to +64 ps), registered per-CTU flags in the fill engine, a head register and ring for the write
queues, and a synchronizer of its own for the handshake output gates.

Global route showed no overflow on any layer, so the channels between macro rows are wide enough. M6, the only
horizontal signal layer over the macros, was 10.4% used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              930460        277612           29.84%             0 /  0 /  0
    M3             1308214        489282           37.40%             0 /  0 /  0
    M4              991089        115079           11.61%             0 /  0 /  0
    M5             1166407        150952           12.94%             0 /  0 /  0
    M6              968165        101057           10.44%             0 /  0 /  0
    M7              891094         26052            2.92%             0 /  0 /  0
    Total          6255429       1160034           18.54%             0 /  0 /  0

The register file's set and reset pins had slew misses (509 ps against 320 ps) from their asynchronous reset
tree. Those flops now take a synchronous reset, as the specification asks, so only the reset synchronizers
keep an asynchronous one.

Run trial-2 placed the retimed RTL (87,547 cells, commit d190090) on a core of 162 x 324 um (55.9% at the
floorplan, 59% after placement and repair). Repair brought setup from -284 ps to a final -2.3 ps after
legalization, with 15 endpoints failing by at most 2.3 ps, so the trial layout is within 5% of the period at SS:

=========== ========== ========== ===================
Run         WNS (ps)   TNS (ns)   Failing endpoints
=========== ========== ========== ===================
trial-1     -158.9     -49.4      1,546
trial-2     -2.3       -0.01      15
=========== ========== ========== ===================

The remaining paths run from the layer-ratio registers into the lanes' locate products, from the crossbar's
return register into the select stage, and inside the fill engine's frontier advance. The repair log::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -283.961 |   -38783.4 |  -172383.8 |   1097 |
    final |       6 |     433 |       21 |      8 |    24 |    +0.0% |    0.135 |   -31850.0 |        0.0 |      0 |

The slew report still shows eleven pins over the 320 ps limit (up to 974 ps) on one high-fanout net, which was not
traced in this run. Global route was not repeated on trial-2.
