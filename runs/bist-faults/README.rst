Memory BIST fault tests
=======================

Records of the tests added for design review T1: a copy of ``rtl/mvb_bist.sv`` without the clear of
``second_step`` when a March step ends (``tests/faults/bist_second_step.patch``). All runs are on the RTL at
bcf1f32; none of them is part of run repair-2.

``make bist-rtl`` builds the register-port BIST bench ``tb/mvb_bist_tb.sv`` on the RTL in Verilator with the SRAM
model that ``tests/faults/march_faults.py`` writes, and runs it twice: on good memories, expecting ``BIST_RESULT``
0x000, and with ``+march_faults``, which switches on one fault in each of banks 1, 3, 5, 8, 10 and 11, expecting
0xD2A. The report is ``build/mvb/bist_rtl.rpt``.

================================== ===================================== ================= ==================== ======
File                               RTL                                   Good memories     With the six faults  Result
================================== ===================================== ================= ==================== ======
bist_rtl.rpt                       bcf1f32                               0x000, 2,600      0xD2A, 2,600         pass
bist_rtl_second_step.rpt           bcf1f32 with the T1 patch             0x000, 1,560      0x000, 1,560         fail
bist_rtl_probe_ascending_only.rpt  bcf1f32 with ``descending`` tied to 0 0x000, 1,560      0x92A, 1,560         fail
================================== ===================================== ================= ==================== ======

Cycles are from the end of the start write to the ``STATUS`` read that shows ``bist_done``, as the locked bench
counts them. The third row is a probe of the fault model, not a test of the project: with every element
ascending, BIST misses only the coupling fault of bank 10, which a descending element alone finds, as
``tests/faults/march_faults.py`` says.

The main bench's ``+test=bist`` now fails when ``bist_done`` comes fewer than 2,560 cycles after the start write
is issued. Sign-off's ``faults`` check plants the T1 patch twice, as the two ``[[fault]]`` entries of
``signoff/mvb.toml``: once it must turn the bench item ``run/test=bist`` from pass to fail, and once it must make
``make bist-rtl`` fail with ``bist-rtl: march_faults failed``. ``make ci`` runs that check; the excerpt from CI at
bcf1f32 is ``ci_faults.txt``.

``gatesim_synth.txt`` holds the gate simulation of the bench of bcf1f32 on the synthesized netlist: all twelve runs
pass, ``+test=bist`` with its new bound included. The bench of bcf1f32 has not been run on a final netlist, since
no layout was built for it; run repair-2's gatesim used the bench before the bound.

``bash .ci/run`` on a fresh clone of bcf1f32 with an empty HOME ended ``ci: 6 passed, 0 failed`` in 1,827 s, with
``bist-rtl`` as the second step.
