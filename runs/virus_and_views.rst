Virus load, timing models and fresh builds
==========================================

This record covers release 1.3. The layout is release 1.2's (run reroute-1, ``final.odb`` sha256 9a52339efa862b91):
nothing in the floorplan, grid, tree, route or ECO changed. What changed is the virus load behind the IR
sign-off, the timing models, and what we know about builds on other machines.

Virus load
----------

The specification (Power loads, Virus load) describes the new stimulus, its ceilings and floors. The testbench
figures below are Verilator runs of the RTL at seed 1 (``runs/virus-load/rtl_figures.txt``), the old stimulus run
with ``+virus_data=random`` (``runs/virus-load/old_random.txt``), and the write port's ceiling runs with one and no
lanes fetching (``runs/virus-load/ceilings.txt``).

====================================== ============== ============== ==============
Figure                                 Old stimulus   New stimulus   Ceiling
====================================== ============== ============== ==============
Fetches per cycle                      2.966          2.993          3.0
Motion write duty D                    0.807          1.000          1.0
Hub requests per cycle                 0.265          0.332          D / 3 = 0.333
SRAM accesses per cycle                3.773          3.995          3 + D = 4.0
``fetch_req_data`` toggle rate         37.1%          51.1%          75%
``mw_data`` toggle rate                31.1%          54.5%          71%
``hub_rsp_rdata`` toggle rate          49.9%          51.4%          100%
``fetch_rsp_data`` toggle rate         34.7%          63.6%          100%
``hub_req_wdata`` toggle rate          13.2%          15.4%          33%
Window                                 7,714 cycles   6,169 cycles
====================================== ============== ============== ==============

The write duty was held at 0.807 mostly by the pace of the lanes, not by the bank conflicts: with 60 fetches per
lane and CTU, a CTU took about 60 cycles and brought only 48 beats. With 48 fetches, the beats in a fixed rotation
and the lanes steered to the bank that the writer has just left, the write port moves a beat in every cycle of
the window, alone or beside one or three lanes. The old stimulus fails the new floors:

::

  BENCH FAIL cycle 12698: virus load too light: 2.966 fetches and 0.807 beats per cycle
  BENCH FAIL cycle 12698: virus load too light: 0.265 hub requests and 3.773 SRAM accesses per cycle
  BENCH FAIL cycle 12698: virus load too light: fetch_req_data toggles 37.1%, floor 47.0%

After the sign-off below, one trial (virus-rows-1) tried to lift the SRAM write data, whose registers load their
source's write head at every command and so see a base-or-complement record repeat every second head. It flipped
every other motion bit again where ``by[0] ^ by[1]`` is set, and steered each lane to keep that bit, so that
records two writes apart differ too. In the RTL at seed 1 it gave ``hub_req_wdata`` 15.7% (from 15.4%) but
``mw_data`` 39.6%, under its floor of 48%, 2.948 fetches and a write duty of 0.986, because the beat rotation and the
lanes' steering were tuned to the two-pattern records. The testbench change was not kept and nothing of it was
signed off.

``hub_req_wdata`` stays a miss at 15.4% of its 33% ceiling. Its data is the block's spill path, which the
testbench drives only through the records it writes, and we have not traced the whole gap.

Sign-off at the new load (virus-2)
----------------------------------

``make signoff SIGNOFF_RECORD=--record`` ran at 55d245e on reroute-1's build. make found every stage up to date but
the final one, whose inputs' sums were unchanged, and we have not found why it ran. After the release run, ``make
--debug=why build/mvb/final.odb`` in a new checkout with a copy of the build found every stage up to date. A first
start was stopped seconds into that stage, and make removed ``final.odb`` and ``final.gds`` as targets of an
interrupted recipe. We put back copies with the same sums (``final.odb`` from the scratch build of fix-1,
``final.gds`` from the hand-off) and started again, and ``flow/final.tcl`` ran again on ``7_straps.odb``. It wrote
``final.odb``, ``final.v`` and ``final.def`` byte for byte as before (``final.odb`` sha256 9a52339efa862b91, the same
as the fix-1 copy), and ``final.spef`` with a new ``*DATE`` line, 2 bytes longer for the weekday (we kept no copy of
the old file to compare the rest, but the timing models built from it equal the committed ones). The GDS differs from
release 1.2's only in the dates of its 178 library and structure headers (every other record compared equal), so its
sum is now 42bd66e99a8f4042. The hand-off views built from it equal the committed ones, and ``rebuilt`` passed 8 of 8
(``runs/virus-2/signoff_55d245e.txt``)::

  PASS  power        4 of 4 items passed, 959 s
  PASS  ir           2 of 2 items passed, 2052 s
  PASS  routing      6 of 6 items passed, 2587 s
  SIGNOFF PASS mvb: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================== ======================= =======================
Figure                         Release 1.2 load        New load (virus-2)
============================== ======================= =======================
Power at TT                    115.3 mW                128.5 mW
Worst drop, VDD                11.00 mV (1.57%)        12.15 mV (1.74%)
Worst drop, VSS                10.37 mV (1.48%)        11.01 mV (1.57%)
Worst VDD point                ``u_icg_clone_27``      ``u_icg_clone_27``
Worst VSS point                SRAM ``g_bank[11]``     hold buffer ``hold26735``, (147.1, 326.7) um
Window                         7,688 ns                6,164 ns
============================== ======================= =======================

The drop stays well inside 2.4% (16.8 mV), so the grid needs no change for this load. The scan shift load gave
54.4 mW, 5.20 and 5.67 mV as before. Setup (+2.1 ps at SS), hold (+4.0 ps at FF), clocks, electrical, DRC, LVS
and routing repeat release 1.2's figures, as the database is the same. The SRAM pin figures of the new load
(``ce_in`` duty 3.990 summed over the macros, ``we_in`` 1.000, ``wd_in`` 13.7% and ``rd_out`` 29.2% toggles) come
from this run's activity and are in the specification's table.

Of the own checks, seven passed and two failed (``runs/virus-2/own_checks.txt``). The four-state check and its
fault stopped with ``vvp failed``: with the scratch folder under ``build/`` its path became relative, and the
simulator runs inside that folder. With the path made absolute (54293e8), ``make four-state four-state-fault``
passed, the fault caught on ``mw_ready``. ``make handoff`` then built the views again (rc 0,
``runs/virus-2/handoff``).

The IR maps of both rails and loads are in ``runs/virus-2/ir``, made by ``scripts/ir_map.py --scale-mv 13`` on
the same 13 mV scale as release 1.2's maps in ``runs/reroute-1/ir``, with each rail's report from sign-off
(``virus_VDD.log`` and so on). The hot-spot list is ``runs/virus-2/handoff/hotspots.txt``, and
``views/ir_summary.txt`` and ``views/hotspots.txt`` are this run's. The worst VDD spot is release 1.2's, now
12.15 mV, and the worst VSS spot moved from the SRAM ``g_bank[11]`` (10.95 mV now) to a hold buffer beside it on
the north edge (11.01 mV).

Timing models
-------------

Release 1.2's models were checked at the worst port of each interface only, and that check read flat timing
after ``write_timing_model`` had run in the same session. The outputs read differently there: ``mw_ready`` had
24.2 ps of setup slack at SS in release 1.2's check and has 16.6 ps in ours, which reads the same database before
the call, with the constraints' 5 fF load. The inputs read the same in both. The model
session now measures every port first, from the timing graph's slack at the port, which equals the worst path's
slack (``fetch_rsp_ready[1]``: 344.752 ps both ways) and takes 8 ms a port instead of 0.5 s.

The check over every port (``scripts/check_models.py``) fails release 1.2's committed models in 7,806 of 8,040
port checks (``runs/models-1/release_1.2_models.txt``). The worst differences, in ps more slack through the model
than in flat timing with derates:

===================== ================== ================== ==================
Check                 SS                 TT                 FF
===================== ================== ================== ==================
Output hold           147.8 (csr_ack)    116.8              99.8 (hub_rsp_ready)
Output setup          33.0 (scan_out[1]) 25.0               20.5
Input setup           214.6 (rst_n)      173.6              151.2
Input hold            22.7               17.6               14.8
===================== ================== ================== ==================

Output hold was known to be optimistic from the worst port of each interface (56.3 ps on ``mw_ready``), but the
worst port overall is ``csr_ack``, whose early path is 148 ps shorter than its late one. ``rst_n`` is the reset
input, and we have not traced why its raw setup arc reads 214.6 ps more slack than flat timing.

OpenSTA keeps only the first of two timing groups between the same pins, so one model can't hold both a late and
an early clock-to-output arc: a trial with both in one file timed hold on the late arc. Each corner therefore has a
setup model and a hold model, read as the maximum and the minimum library. ``flow/handoff_arcs.py`` moves every arc
by the difference between the raw model and flat timing at its port, less 0.5 ps. On reroute-1 the check then
passes every port (``make handoff``, ``timing_models.rpt``)::

  PASS models: 7812 port checks at 3 corners, none more than 1.0 ps better than flat timing with derates

and ``make handoff-model-fault`` fails the raw models (``runs/models-1/raw_models_fault.txt``). The 32 inputs that
reach no cell and the five constant address outputs have no path on either side.

Fresh builds on two machines
----------------------------

A fresh clone of 6f07d76 built on another machine (15 cores, 47 GB, ``make signoff`` in one go) had the same
``synth.v`` as ours but another ``6_cts.odb``, a first detailed route of 775,659 um against clean-3's 775,611, and
failed ``rebuilt`` on the three timing models. To find the first stage that differs, we built three fresh clones
of 6f07d76 here up to the tree stage (fresh-1 with the defaults, fresh-2 with ``NUM_CORES=15`` in the environment,
fresh-3 with glibc's AVX2 and FMA code paths turned off by ``GLIBC_TUNABLES``), each with the synthesis of
reroute-1 (``runs/fresh-1/stage_sums.txt``).

Floorplan, grid, scan swap, global and detailed placement gave the same bytes in all four builds, so neither the
placement thread count nor the vector code paths matter there. The first stage that differs is the scan stitch:
``5_stitch.odb`` of the three fresh builds agree with each other and not with reroute-1's, although the DEF written
from both is the same and ``scan_chains.txt`` is the same. The bytes that differ are object ids.

The stitch stage removes the ``scan_en`` buffers and ties that are left without loads, and orders the nets to visit
with ``lsort -unique`` on their Tcl handles. A handle's text is the object's address in memory, so the order of
the removals, and with it the ids that the later ``repair_design`` reuses, depends on where the tool's heap lies.
That moves with the length of path strings in the session, such as the build folder and the checkout. Run alone
on one placed database (``runs/fresh-1/stitch_repeats.txt``), the stage gave three different databases for three
build folder names, and the same one for repeats, with address randomization off, and with 300 more bytes of
environment. With the nets sorted by name instead, it gave one database for every folder. The tree stage has the
same sort in its own clean-up (``flow/cts.tcl``). fresh-1's tree stage printed the same lines as reroute-1's, and
the DEF of its ``6_cts.odb`` differs from reroute-1's only in the order of the cell pins listed on the supply nets
(24 lines), so cells and tree are the same and only the ids differ. The routers visit nets and pins in id order,
which is how the other machine's global route printed clean-3's figures while its detailed route came out 48 um
longer. So two builds in checkouts of different paths part at the stitch, in ids only, and route differently.

The fix, sorting by name in both stages, changes the ids and so the route. It lands with the next route, and
release 1.3 keeps the flow of release 1.2, whose layout it signs off. Until then a fresh build of release 1.2 or
1.3 in another checkout path is expected to differ from reroute-1 from the stitch on. ``make stage-sums`` prints
the output sums of every stage, to compare two builds stage by stage.

The own checks and the floorplan fault now keep their scratch files under ``build/mvb/scratch`` (``PNR_SCRATCH``,
``BACKEND_SCRATCH``, ``CHECKS_SCRATCH`` and the scripts' ``--work`` defaults), so two checkouts on one machine no
longer share them.

Release 1.3
-----------

Release 1.3 is commit d5683c3, which holds the testbench, flow, views, records and documents above. On reroute-1's
build, ``signoff run signoff/mvb.toml -j 8 --release`` at d5683c3 ended in SIGNOFF PASS
(``runs/virus-2/release_d5683c3.txt``)::

  PASS  rebuilt      8 of 8 items passed, 4 s
  PASS  mutants      2 of 2 items passed, 1142 s
  PASS  routing      6 of 6 items passed, 2460 s
  PASS  record       38 of 38 items passed, 0 s
  SIGNOFF PASS mvb: 30 passed; not applicable: frozen, antenna, levels, faults

with mutants 30 of 30 (control 20 of 20) and branch coverage 99.5%. Beside it, ``bash .ci/run`` on a fresh clone
of d5683c3 with an empty HOME ended in ``ci: 5 passed, 0 failed`` after 1,709 s (``runs/virus-2/ci_d5683c3.txt``).

After the release run, ``make handoff-fault handoff-saif-fault handoff-hotspots-fault handoff-model-fault`` on the
same build caught each planted fault, the SAIF check on the new activity file among them
(``runs/virus-2/handoff_faults.txt``). Not run for this release: a build of the whole flow from a fresh clone,
which would route differently for the reason above.
