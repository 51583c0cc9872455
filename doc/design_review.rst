Adzebill-MVB design review
==========================

The plan was read against the requirements for faults in normal operation, at limits, in errors and at mode
changes, and its budgets were recomputed. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows D1 to D18 come from the first review of the plan and rows
S1 to S6 from the second. Testbench runs are named by their plusargs (``+test=NAME``) and run under ``signoff run
--only bench``; Murphi models run under ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - ``mw_`` as one in-order port with a window throttle hangs: a reference beat held for a slot blocks the
       current view's beats behind it, and with an intra-only current picture the position never moves.
     - high
     - No throttle. ``mw_ready`` waits only on the write and spill queues, which drain without fetches. The
       position comes from the current view's own ``end_of_ctu`` beats. The decoder top keeps the lead rule, and
       a write that breaks it is made and counted.
     - ``mvb_protocol.m`` (shared port, intra-only picture); ``+test=scoreboard`` (intra-only picture with a
       reference view at the largest legal lead)
   * - D2
     - The frontier moved when the ``end_of_ctu`` beat was taken, so a fetch of the CTU's last block read the
       SRAM before a write delayed by bank contention landed.
     - high
     - The frontier is (tag, CTU) and moves two cycles after the CTU's last record is granted, when the write
       reaches the SRAM.
     - ``mvb_pipeline.m``; ``+test=scoreboard`` (last block under contention, and across a picture change)
   * - D3
     - The toggle bridge kept its toggles in separate reset domains, so a reset of one domain replayed or lost an
       access.
     - high
     - Level four-phase crossing returning to zero, both halves cleared by either reset, ``csr_ack`` low while
       either domain is in reset.
     - ``+test=resets``
   * - D4
     - TMVP scaling ignored the no-scaling rules (td equal to tb, long-term references, td of zero).
     - high
     - A select stage copies the vector when both references are long-term, td equals tb or td is zero, and
       marks the list unavailable when exactly one is long-term.
     - ``+test=tmvp``; mutants in the select stage
   * - D5
     - The kit's fakeram model ORs a write into the old word, so March C- fails and a reused slot returns the OR
       of two records.
     - high
     - Every simulation uses the project's own model, named as the macro's model in the sign-off configuration.
     - ``+test=bist``; ``+test=window`` (slot reuse past 128 blocks); BIST on the final netlist (gatesim)
   * - D6
     - A base layer at ratio 2 is read twice per base CTU row, so a 128 by 8 window overwrites blocks before the
       second pass. A disparity range above 62 blocks needs writes beyond the window.
     - high
     - Window shape per source: 128x8, or 256x4 for a base layer up to 256 blocks wide. Disparity range at most
       60 blocks. Wider base layers are unsupported.
     - ``+test=layer``; ``+test=window`` (R = 60)
   * - D7
     - An 11-entry response queue gives 11 fetches in 12 cycles.
     - medium
     - 12 entries; ``fetch_rsp_ready`` drives only the head register's enable and pop pointer.
     - ``+test=lanes``; ``FIGURE fetches_per_cycle`` of ``+test=workload``
   * - D8
     - The unit estimates summed to 56,000 to 60,000 cells, and "nearest 50,000" then chose two lanes, which
       cannot sustain 2.0 fetches per cycle.
     - medium
     - ``LANES`` is the value nearest 50,000 cells among those that sustain 2.0 fetches per cycle.
     - Cell count per unit at the first synthesis (specification, section Size)
   * - D9
     - The candidates of one prediction unit often share a bank and a record (8x8 units in a 16x16 block).
     - medium
     - Every lane asking for the same bank and address is granted in the same cycle.
     - ``+test=conflicts`` (z-order stream of 8x8 units)
   * - D10
     - The 72-bit request could not hold a tag, positions, disparity and both lists' tb, and a 32-bit disparity in
       the record left a 4-bit tag.
     - medium
     - No tag in the request (responses are in order per lane), quarter-sample disparity of 14 plus 8 bits, record
       disparity at whole samples (13 plus 8 bits) and a 15-bit tag with position.
     - Field tables in the interface document; ``+test=window`` (centre at x = 20 with +14 samples lands in
       block 2)
   * - D11
     - A ready flop with a synchronous reset stayed high for the edge after ``rst_n`` fell, so a transfer was taken
       and lost.
     - medium
     - Every handshake output is ANDed after its flop with its domain's synchronized reset.
     - ``+test=resets`` (reset in a cycle with valid and ready high on each port)
   * - D12
     - BIST started in mid-traffic took the macros from fetches in flight and left the windows marked valid.
     - medium
     - BIST starts only after draining, and clears frontiers, fill state and position when it ends.
     - ``+test=bist`` (start in mid-traffic, traffic after)
   * - D13
     - A core reset alone with hub reads outstanding left read data owed.
     - medium
     - The hub port is in the ``clk`` domain and reset with ``rst_n``, as the interface document states.
     - ``+test=resets`` (core reset during a fill burst, hub model reset with it)
   * - D14
     - Only M6 runs west over the macros, so the return paths had about a third of the capacity first assumed.
     - high
     - M6 stated as the only crossing layer, channels between macro rows sized from the first global route, each
       source's return-1 stage in the west strip.
     - Global-route congestion per layer of run trial-1 (runs, Trial placement): no overflow, M6 10.4% used
   * - D15
     - The east strip had almost no spare width, and the channel in front of the pins left rows under 14 um.
     - medium
     - Pairs face pin to pin around two channels, the east macro is flush with the core edge, the strip is sized
       with its halos.
     - ``scripts/check_floorplan.tcl``, seen to fail on a bad floorplan
   * - D16
     - Hold at the SRAM inputs at FF needs about 35 ps per input, 3 to 4 buffers on each of 1,656 pins.
     - medium
     - Macro clock pins about 35 ps early, about 45 ps of skew left for the flops.
     - Runs cts-1 (runs, First clock tree) and cts-3 (runs, First full pass). cts-3 has a flop spread of
       73.0 ps at SS and 52.8 ps at FF, SRAM clocks -20.4 to +38.9 ps from the flop mean at SS (not the planned
       35 ps early) and 12,029 hold buffers, with hold met at both corners after repair. Open for the SRAM
       clock offset
   * - D17
     - The power density was misstated and the IR split left 0.8 mV.
     - low
     - Figures restated; split 4, 5 and 6 mV with 1.8 mV in reserve.
     - Run signoff-1 (runs, First full pass): 287 mV (41.0%) on VDD at the virus load and 154 mV (22.0%) at the
       shift load, against 16.8 mV. The west strip stays under 10 mV, and the drop sits in the channels between
       the SRAM pairs, whose cells reach M7 only over 0.12 um M5 straps running to the M6 bands between the macro
       rows. The per-layer split could not be read from the pin voltages that sign-off writes. Open: M6 straps
       over the macro rows and a band south of the last row
   * - D18
     - A disparity offset into the next CTU row needs a reference row far beyond the lead bound, so every such
       fetch ended late.
     - medium
     - The offset position is clamped to the current CTU row, a stated limit of the inter-view fetch.
     - ``+test=window`` (PU at y = 56 with +4 samples of vertical disparity)
   * - S1
     - TMVP paired each list with itself: a record predicted from list 1 only, with mvL1 = (64, 0) and td1 = 4,
       gave list 0 unavailable instead of (32, 0) for tb0 = 2.
     - high
     - The request carries ``col_from_l0`` and ``no_backward``, and the select stage picks the collocated list N
       by the HEVC rule, then scales with tb of X and td of N.
     - ``+test=tmvp`` (L1-only, L0-only and bi-predicted records with both flags)
   * - S2
     - Collocated pictures repeat and go back in decoding order (POC 8, 4, 2, 1, 3), so a frontier ordered by the
       collocated picture's tag held fetches that were ready or released ones that were not.
     - high
     - Source 0's frontier is ordered by the tag of the current picture that the fill pass serves; the collocated
       tag is used only to check the record.
     - ``mvb_protocol.m`` (tags 1 to 5 in that order); ``+test=fill``
   * - S3
     - At ratio 2 in the 256x4 shape, a base decoder within both lead bounds overwrote base rows that the second
       enhancement row still needed, with the violation counter at zero.
     - high
     - The 256x4 shape has its own rule: the next base CTU row may be written at a column only after the last
       enhancement row that reads the old one has passed it. Writes that break it are counted.
     - ``+test=layer`` (a breaking base write is counted in ``COUNT_LEAD``)
   * - S4
     - A fetch did not say which picture it belongs to, so the first fetches of picture N+1, issued while picture
       N's last CTU was still written, were judged as picture N.
     - high
     - The request carries a picture-set bit that selects one of two register sets of tags and addresses.
     - ``mvb_protocol.m`` (fetches of N+1 before N ends); ``+test=fill``
   * - S5
     - An asynchronous reset of one domain reached synchronous-reset flops of the other, running domain inside
       their setup window.
     - medium
     - Each domain's synchronized reset reaches the other through a plain two-flop synchronizer, for assertion
       too, and only that copy clears the bridge half there and gates ``csr_ack``.
     - Crossing check of sign-off (reset copies are synchronizers); ``+test=resets``
   * - S6
     - With an odd number of CTU rows, the first CTU row of the next picture shares a window half with the last
       row of the current one (2560x1600, 25 rows), so a reference view one row ahead overwrote needed blocks.
     - high
     - For the 128x8 shape the address bit ``by[2]`` is inverted when the set is 1 and the row count is odd, for
       writes and fetches alike.
     - ``mvb_protocol.m`` (odd rows, with and without the inversion); ``+test=window`` (2560x1600)

Test gaps
---------

A one-line fault of the RTL that passed every test of ``make ci``, each with the test that now fails on it. The
RTL was not changed for it. Each fault is planted by sign-off's ``faults`` check, which ``make ci`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Fault that passed
     - Why no test saw it
     - Test that fails on it
   * - T1
     - ``rtl/mvb_bist.sv`` without the clear of ``second_step`` when a March step ends: after the first read
       every step is a write, so BIST reads word 0 once and reports a good result on memories with faults
       elsewhere.
     - ``+test=bist`` and ``make bist-final`` run BIST on good memories alone, and ``make bist-fault`` (final
       netlist, outside CI) sticks a bit of bank 6 at 1 in every word, which that one read finds.
     - ``+test=bist`` fails when ``bist_done`` comes fewer than the 2,560 March commands after the start write
       (1,597 cycles with the fault). ``make bist-rtl`` runs BIST on the RTL with six March C- faults in six
       banks at words other than the first and last (stuck at 0 and at 1, a bit that cannot rise or fall, and
       two coupling faults, one found only by a descending element and one only by an ascending one), and must
       read ``BIST_RESULT`` 0xD2A: with the fault it read 0x000. Records in ``runs/bist-faults``.

Protocol model findings
-----------------------

The Murphi models (models/README.rst) found these cases while the RTL was written. Each is now a rule of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Failing case
     - Fix
     - Test or run
   * - M1
     - Without the odd-row inversion, a reference view one CTU row ahead across the picture boundary overwrote a
       slot the current view still needed.
     - The inversion of S6.
     - ``mvb_protocol.m``; ``+test=window``
   * - M2
     - A fill pass for a set that the current view had already left started after the set was re-armed for a
       later picture, ahead of the other set's pass, so that pass's fetches saw a newer frontier and returned
       absent.
     - A pass ends when the current view leaves its picture, and a set disarmed before its pass started loses its
       turn.
     - ``mvb_protocol.m``; ``+test=fill`` (set re-armed before a dropped pass ends, which also found a hang:
       the drop is now held until the pass ends)
   * - M3
     - The fill engine filled a set that was still armed a second time and moved the frontier backwards.
     - One pass per arming.
     - ``mvb_protocol.m`` (variant with the rule switched off fails); ``+test=fill`` (each beat read at most once
       per arming)
   * - M4
     - The frontier moved when the end-of-CTU beat was taken, so a fetch read its slot before the write (D2).
     - The frontier moves two cycles after the last grant.
     - ``mvb_pipeline.m``; ``+test=scoreboard``

RTL repairs after freeze
------------------------

These cases were found in the frozen RTL of 0c758bf by working legal input sequences through it cycle by cycle.
Each is mended at its cause, and each test fails on 0c758bf and passes on the repaired RTL. F4 and F5 changed the
architecture: the wide window shape and its lead rule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Test or run
   * - F1
     - A register write acknowledged just before ``rst_n`` fell was made a second time after the core reset,
       because the csr half forgot on the core reset copy that it had acknowledged the access. A master that
       lowers ``csr_req`` after the reset saw ``csr_ack`` rise with no request.
     - The csr half keeps an acknowledged flag that only ``csr_rst_n`` clears, and starts no access while it is
       set. An access that was not acknowledged is still started again once.
     - ``+test=port_reset``
   * - F2
     - A spill beat waiting behind fill reads of a stalled hub took ``spill_base`` as software had written it
       for the next picture, so a record of the ended picture went to the new area.
     - Every picture-set value that a pass or a spilled record uses is copied when the pass starts or the
       picture becomes current.
     - ``+test=spill_address``
   * - F3
     - A fill pass finishing after its set was disarmed and reprogrammed moved source 0's frontier with the later
       picture's ``current_tag``, so fetches of the next picture were answered absent before their CTUs were
       filled.
     - As F2: the pass holds its own copy of the tags, the collocated base and ``fill_enable``.
     - ``+test=fill_tags``
   * - F4
     - A 256x4 view lost blocks within its disparity range, since the one-row window let the next CTU row
       overwrite columns the current row still needed.
     - The wide shape is 256x8 over the banks of sources 1 and 2, with the 128x8 rule at 255 columns and the
       view's own range.
     - ``+test=view_range``
   * - F5
     - A base layer at ratio 2 or 1.5 (its enhancement rows map into the next base CTU row) held a fetch for
       good: the 256x4 rule kept that row unwritten while the current view was in the row above.
     - The 256x8 shape holds two base CTU rows, and the rule lets the base write all of the next one. A 256x8
       source 1 leaves source 2 without a window.
     - ``+test=layer_rows``
   * - F6
     - With one CTU row per picture, the next picture's fill pass read the collocated picture from the hub before
       the block had spilled it, and found an older picture's records.
     - A spill frontier: a fill read of a CTU of the picture being spilled waits until that CTU's beats have been
       taken by the hub, and the hub must answer a read after the writes it took before it.
     - ``+test=one_row_fill``
   * - F7
     - The SRAM's 10% derate reached its arcs only. Its setup and hold checks stayed at the bare 50 ps.
     - ``-cell_check`` derates of 1.10 on both sides in both modes, so both checks read 55 ps.
     - Sign-off timing of run repair-1
   * - F8
     - The floorplan stage sized the core from the synthesized area, so an RTL change would move the outline and
       the pins given to the decoder top.
     - The die and core are the frozen figures, and the floorplan check and the utilization script fail on any
       other outline.
     - ``make check-floorplan-fault`` (a widened die fails ``frozen_outline``)

Layout and sign-off findings
----------------------------

The first full pass (runs, First full pass) ended in SIGNOFF FAIL. Findings L1 to L7 were read from signoff-1
and final-1, and the closure pass (runs, Closure pass) carries their fixes. L8 comes from the clock stage's
sign-off, L9 to L11 from the review of release 1.2's virus load, timing models and a build on another machine, and
L12 to L16 from the review of release 1.3's clock, hold and flow (runs, Clock tree and hold recovery), L17 and
L18 from the first route and sign-off of the reworked flow (same record, route-6 and route-7), L19 to L21 from
the second (same record, route-8), L22 from route-9, and L23 from repair-1 (runs, RTL repairs and the frozen outline).

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - Failing case
     - Fix
     - Run
   * - L1
     - Static drop of 41.0% (VDD) and 39.9% (VSS) at the virus load, in the channels between the SRAMs, which
       reached M7 only over 0.12 um M5 straps running up to 84 um to the M6 bands between the macro rows.
     - M5 and M6 straps at 5.4 um over the whole core, SRAM pins joined to M5 with no halo above or below, M8
       and M9 at the deck's maximum width of 2 um.
     - Grid trials on final-1's database (runs, Closure pass): 12.7 mV VDD and 11.3 mV VSS against 16.8 mV.
       signoff-3 on final-3: 11.96 mV VDD and 10.69 mV VSS at the virus load, 5.60 and 5.83 mV at shift. Closed
   * - L2
     - The tree split at the ``clk`` port, with the gates and the ungated flops on separate branches, so launch
       and capture shared almost no path and every clock path carried the full derate. 3,015 SLVT ``BUFx12``
       drove the leaves at a fanout of four, and the flop spread was 73.0 ps at SS.
     - Leaf buffers for the ungated flops in groups of 24 like the gate clones, one trunk to all leaf drivers
       (``-clk_nets``), leaf drivers sized to a common arrival, ``csr_clk`` built alongside.
     - cts-6 and final-3 (runs, Closure pass): 386 clock buffers, skew over all clk sinks 60.7 ps at SS and 65.0 ps
       at FF. clean-1: leaf drivers kept within the clock slew limit where a size can, skew 61.7 ps at SS and
       54.1 ps at FF, clock slew at TT 93.8 ps against 60 ps on 42 pins behind two gates placed far from their
       flops. clean-2, with flops split also by spread: skew 65.2 ps at SS and 53.2 ps at FF, SRAM clocks -31 to
       +4 ps from the flop mean at SS, clock slew at TT 60.7 ps on 16 pins behind one gate. clean-3, with a leaf
       slew limit of 72 ps at SS (9f30f80): clock slew at TT 56.2 ps, clocks 16 of 16 in sign-off at 47969e0,
       skew 76.2 ps at SS (flops 64.6 ps, SRAM clocks -44.9 to +5.1 ps from the flop mean) and 54.5 ps at FF.
       Closed
   * - L3
     - Setup missed by 11.3 ps at SS on 19 lane clock gate enables behind the crossbar grant, whose gate clock
       came 113 ps before the launching flop's.
     - The gates now sit one driver below the trunk like every other leaf, so an enable loses one driver delay.
       The plain-enable RTL change for the lane registers was not needed for the tree stage.
     - signoff-3: -2.5 ps at SS on one endpoint from the crossbar into the lane, not at the gate enables.
       clean-1, with 5 ps of setup margin in the global-route repair: +5.9 ps at SS. clean-2: +7.2 ps at SS. clean-3: +4.4 ps at SS. Closed
   * - L4
     - Hold missed by 3.1 ps at FF on a scan hop between flops on distant clock leaves.
     - Chains stay within the west strip or one macro row, and the restitch after the tree goes to the nearest
       leaf.
     - final-3: no chain crosses regions, scan hop hold buffers 1,647 to 823 (cts-6). Hold still missed by up to
       2.5 ps at FF (signoff-3) on flop-to-SRAM-input paths, whose SRAM clock buffer drove a long wire. clean-1,
       with the buffer at the macro pin and 15 ps of hold margin in the repair: +0.6 ps at FF. clean-2 read
       -3.0 ps at FF on ``g_bank[2]`` write data after the route, and the ECO stage's Vt swaps (ac6a46f) left
       +4.8 ps at FF in sign-off. clean-3: 75 swaps, +3.5 ps at FF in sign-off, on the input ``hub_rsp_valid``.
       Closed
   * - L5
     - 53 slew misses up to 394 ps on ``scan_en`` branches to clock gate SE pins.
     - A planned ``scan_en`` tree (32 loads a leaf buffer, 16 above) and a 20 ps slew margin in the repairs.
     - signoff-3: electrical passed 13 of 13. Closed
   * - L6
     - The rtl check found 69 registers that differ and 84 without a partner: Yosys recoded the BIST state
       machine and merged equal registers.
     - Synthesis without ``fsm``, with every register kept, and with the lanes' constant registers folded.
     - ``signoff --only rtl`` on the synthesized netlist passed (runs, Closure pass), and signoff-3 passed rtl 7 of
       7. Closed
   * - L7
     - runs/signoff.csv came from a failing run.
     - Renewed with ``--record`` from the closing run.
     - Renewed from ``make signoff`` at 47969e0 on the clean-3 build, which ended in SIGNOFF PASS. Later
       renewed from the passing runs of release 1.1 (straps-3, 7c4d3f8) and release 1.2 (reroute-1, a9ddfa3). Closed
   * - L8
     - After the clock stage routed the block again (clocks-4), sign-off's routing check found one M3
       corner-spacing marker between two ``scan_en`` buffer nets, which the detailed router had reported clean.
     - A reroute stage strips the listed nets' wires and routes them again with the guides kept. The list also
       names the net of a pin that the router could not reach (DRT-1231) when the two nets were rerouted alone.
     - reroute-1: 0 router violations, sign-off routing 6 of 6 and SIGNOFF PASS at a9ddfa3. Closed
   * - L9
     - The virus load was weaker than its description: 0.807 write duty, 0.266 hub duty, 3.77 SRAM accesses a
       cycle, and data buses toggling 10.6 to 37.1%, with every free field drawn at random.
     - 48 fetches a lane and CTU, beats in a fixed rotation, lanes steered off the bank the writer holds,
       complementing records and request bits, and floors in the testbench that fail a weaker load. Each figure
       is judged against the ceiling that the ports and the write rate allow (specification, Power loads).
     - virus-2 (``make signoff`` at 55d245e): write duty 1.000, hub 0.332 of 0.333, SRAM accesses 3.990 of 4.0,
       data buses 51 to 70%, SIGNOFF PASS with 12.15 mV (1.74%) of VDD drop. Open on ``hub_req_wdata`` (15.4% of
       33%) and the SRAM write and read data (13.7% and 29.2% of 33%)
   * - L10
     - The timing models read up to 147.8 ps more output hold slack and 214.6 ps more input setup slack than the
       flat block with its derates, and the check looked only at the worst port of each interface.
     - A setup and a hold model for each corner, every arc moved onto flat timing with derates at its port, and a
       check over every port that fails above 1 ps.
     - models-1: release 1.2's models fail 7,806 of 8,040 port checks, the new ones pass all, and ``make
       handoff-model-fault`` fails the raw models. Closed
   * - L11
     - A fresh build in another checkout path gave another route and failed ``rebuilt`` on the timing models.
     - The scan stitch and the tree stage sort their clean-up's nets by Tcl handle, which is the object's
       address. Sorting by name gives one database for every build folder in a trial of the stitch stage.
     - fresh-1 to fresh-3 (runs, Virus load, timing models and fresh builds). The by-name sort is in the flow from
       1570e9f. fresh-4, a fresh clone in another path, gave the same stage sums as route-7's build through the
       tree stage, and a ``7_groute.odb`` that differs in bytes with the same DEF, guides and ids, as a second
       run of that stage on the same input also does. The cause was the router's pin access lists (L21).
       Open until two clones agree through the detailed route
   * - L12
     - Hold at FF had 4.0 ps of margin in sign-off, on the input ``hub_rsp_valid`` to ``u_fill.rsp_valid_q``. That
       flop sat on one of the latest leaves (22.7 ps after the port budget's reference at FF), its hold was
       repaired before the clock stage routed the block again, and the ECO stage aimed at only 5 ps.
     - A balanced trunk (L14), one detailed route, and margins from ``scripts/hold_gap.tcl``: 13 ps in the tree
       stage, 17 ps in the route stage, 13 ps in the ECO stage for 10 ps in sign-off.
     - route-7 (runs, Clock tree and hold recovery): +2.9 ps at FF in sign-off, on ``scan_in[10]``, whose
       capturing flop is 38.5 ps after the port budget's reference at FF; three scan hops follow at 7.1 to 9.9
       ps. The ECO's Vt swaps have no cell left on those paths. ``hub_rsp_valid`` itself reads +13.5 ps at FF.
       route-8, with the input ports repaired to 25 ps in the route stage: +9.3 ps at FF in sign-off, on a
       functional path in lane 2's return stages; the ports are clear. route-9 (464c9e4): +6.1 ps at FF on a
       bare scan hop in lane 0 that read +15 ps or more on the global route; the hop has no cell for the ECO's
       swaps. Open: best +9.3 ps (route-8), 0.7 ps below the 10 ps asked; a routed hold ECO is the next step
   * - L13
     - 9,683 of the 104,515 placed cells were hold buffers (1,475 at SRAM inputs, 1,516 on scan hops, 6,692
       functional), all ``BUFx2``, about 15 ps each at FF.
     - The kit's hold cells in the hold repairs, SRAM clocks scheduled against their launching flops, scan chains
       ordered from late to early leaf.
     - route-7: 5,969 hold buffers (366 SRAM inputs, 1,676 scan hops, 3,927 functional) with the margins by
       class (scan hops 15 ps, SRAM inputs 25 ps in the route stage, the rest 17 ps), against 8,711 in groute-5
       at one 17 ps margin; the hold figure stays open under L12. route-8, with the leaves balanced (L20) and the
       SRAM clocks held nearer the flops: 6,920 (533, 2,057, 4,330), over the 6,000 asked. route-9: 6,136 (150,
       1,971, 4,015). Open
   * - L14
     - The skew over all ``clk`` sinks was 75.8 ps at SS. The trunk reached the leaf drivers over 63.8 ps, because
       the tree builder's last wires ran from 26 to 132 um and a long-wire repair added a buffer to two branches.
     - Trunk padding with small SL buffers, one a round, up to the latest unit, and the leaf drivers sized again
       once the SRAM clock buffers hang on the tree.
     - route-7, own check on the routed database: 75.7 ps at SS and 45.8 ps at FF over all sinks (75.8 and 55.2
       in release 1.3), the flops alone 46.7 and 35.3 ps (64.5 and 55.2). Open: the SRAM clocks, early for their
       inputs' hold, keep the skew at SS above the 60 ps asked. route-8 pads the trunk again after the sizing and
       the SRAM hang, and pads SRAM clocks back to within 42 ps of the latest flop: 24.8 ps of flop spread at SS on
       the tree stage's estimate, but 82.8 ps over all sinks routed (L20)
   * - L15
     - The flow routed the block twice and ran a clock stage, a reroute stage and a straps stage after the route,
       fed by lists taken from old maps and markers.
     - The straps are laid with the grid, clock cells are kept within the bump array's reach by a rule in the tree
       stage, and the detailed route runs once, only from a global route that meets the margins. The lists and
       their stages are gone.
     - route-7: one detailed route (0 violations, 38.9 minutes), an ECO of Vt swaps and the final stage, with no
       stage that moves a wire after the route. Closed for the flow; the build failed sign-off on L18
   * - L16
     - In virus-2 make ran the final stage again on an unchanged database.
     - The picture has a rule of its own, and every stage prints which output was missing or older than its sums
       before it runs. The output behind virus-2's rerun could not be recovered.
     - This job's builds: every rerun named its cause. route-7's sign-off then named one (``final.spef: remade,
       older than final.sums``): ``make signoff`` gave ``final.odb`` by ``-o``, and make remakes a grouped rule
       whose member is given so when another member is asked for. Every output of the final stage is now named.
       Closed
   * - L17
     - The route, ECO and final stages read the SDC before any parasitics, so the register that the port budgets
       count from was chosen on clocks with no wires. The ECO read the worst input port's hold 12.6 ps low at SS
       and swapped 43 input buffers for it (route-6).
     - Those stages read the SDC after the SPEF (the route stage reads it once for the clocks alone and again
       after the global route); ``scripts/routed_timing.tcl`` gives a routed database's timing that way.
     - route-7: the worst hold at FF read +1.4 ps in the ECO stage after its swaps, +2.7 ps in the final stage
       and +2.9 ps in sign-off. On route-6's database the ECO had read -5.4 ps where
       ``scripts/routed_timing.tcl`` read +2.9 ps. Closed
   * - L18
     - Clock slew at TT of 65.9 ps against 60 on the 17 flops of lane 0's ``g_slot[8]`` slot gate, which the
       tree stage read at 56.3 ps at SS on its estimate and the extraction at 78.4 ps.
     - The leaf nets route as signal nets on M2 and M3 and are estimated on the signal wire figures. No estimate
       in the flow sees this net's loss: at M2's figures, at 2.7 times the platform's resistance, or on the
       global route it read 59.0 to 61.7 ps at SS, against 78.4 ps routed (3.87 kOhm on 72.7 um). The tree
       stage now cuts a gate's flops in groups of at most 20 (was 24), so a leaf carries about half the wire.
     - route-8's sign-off: ``clocks`` passed, worst clock slew at TT 55.6 ps (a 16-flop crossbar gate), 0 of
       18,515 pins over. Closed
   * - L19
     - One data pin at 327.6 ps of slew against Liberty's 320 ps at SS (route-8's sign-off, ``electrical``): the
       scan flop ``u_xbar.g_source[2].g_lane[0].record_q[68]`` (SDFHx1) drives 98.7 um, mostly on M5, to a
       crossbar gate and the next flop's scan input.
     - The route stage repairs slew at a 35% margin (was 20%): the net reads 225.5 ps on the placement estimate,
       1.45 times less than routed. A wire length limit of 75 um on every net was tried first and stopped (the
       repair was still in its first iteration after 12 minutes).
     - route-9 (f0b162b): 115 buffers on 65 nets at the global route; the final stage reads no pin over a Liberty
       limit and sign-off at 464c9e4 passes ``electrical`` (13 of 13). Closed
   * - L20
     - The skew over all ``clk`` sinks rose to 82.8 ps at SS in route-8 (flops 68.4 ps), above the
       specification's 80 ps, although the tree stage read its flops 24.8 ps apart.
     - Not fixed. The global route reads the flops 38.2 ps apart before the route stage's skew pads and 64.8 ps
       after them; the pads (one past the latest flop allowed since 5933d16) buy the setup of lane 0's product to
       round paths, which the balanced tree no longer favours.
     - route-9 (f0b162b): the route stage caps capture leaf pads at the earliest sink plus 72 ps and reports the
       window; the global route reads 60.0 ps over all sinks at SS (flops 48.2 ps) with 13 pads on 9 capture
       leaves. Own check on the routed database: 62.4 ps at SS and 37.7 ps at FF (flops 53.7 and 36.0 ps).
       Closed against the specification's 80 ps; 2.4 ps above the 60 ps asked
   * - L21
     - Two runs of the route stage on one input wrote different ``7_groute.odb`` bytes.
     - The router's pin access stores with each access point the pins that prefer it, and at 8 threads those
       lists differ from run to run (one pin listed twice). The global and detailed route stages clear the access
       points before they write; detailed routing computes its own.
     - Cleared, the three earlier databases were the same bytes; route-8's fresh clone and a second fresh clone in
       a longer path gave the same sums from ``synth.v`` through ``7_groute.odb``. Closed through the global route
   * - L22
     - The reach rule of f0b162b moves the tree builder's cluster buffers and the trunk pads onto the edge of the
       bump reach, and route-9's virus VDD drop rose to 14.6 mV (route-8 12.34, release 1.3 12.15, limit 16.8).
     - Partly fixed. A cell beyond the reach is now mirrored inside it rather than set on its edge, which cleared
       route-9's M3 corner spacing marker on the reach's edge. The corner's clock cells still gather inside it:
       the rule stops the cluster buffers of the band north of the north-east SRAMs at their common H-tree
       driver, fourteen BUFx8 within 1.3 x 9.8 um. Set back at the centre of their loads on repair-1's database,
       they gave 12.0 mV in sign-off's ir check; left there by the tree stage (trial reach-1), the trunk came
       23.8 ps later and the global route missed setup by 7.7 ps. With the pads ahead of them kept at them too
       (trial reach-2) the global route read +4.7 ps and passed the route stage's gate, but it has not been
       routed, so the rule stands (runs, Bump reach and the cluster buffers).
     - repair-1 (fb91624) and repair-2 (e75cb77): routing 0 violations in sign-off; virus VDD drop 15.9 mV at
       ``clkbuf_leaf_137_clk`` (131.6, 278.4) um, just inside the reach. Open
   * - L23
     - Sign-off's ``rtl`` check found three registers of source 2's write ring whose next states differ from the
       RTL. Synthesis drops the ring's constant ``upper`` bit (Yosys ``opt_mem``) and renumbers the bits above
       it, so the check pairs the flop holding ``write`` with the RTL's ``marker``.
     - In repair-1 the cones were proved equal with the bits paired one place down (Yosys ``sat`` on the
       extracted cones), and ``equiv`` proves the final netlist equal to the synthesized one. ``flow/synth.tcl``
       now runs the memory passes without ``opt_mem``, so the ring's bits keep their numbers.
     - repair-1 (fb91624): ``rtl`` 5 of 6. repair-2 (e75cb77, synthesis with the fix): 88,859 cells, the flops
       named as in the RTL, and ``rtl`` 7 of 7 in sign-off. Closed
