Runs
====

One row per run of the implementation flow. Slacks are at SS with 5% derates and 30 ps uncertainty, from the
flow's own reports (placement parasitics before routing), not from sign-off. Area is the standard cells and macros.

========= ========== ================= ========= ========== ========= ========== ========= ============ ==========================
Run       RTL commit Stage reached     WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC       Area (um2)   Record
========= ========== ================= ========= ========== ========= ========== ========= ============ ==========================
trial-1   b98bae6    global route      -158.9    -49.4      -15.9     0          not run   30,905       trial_placement.rst
========= ========== ================= ========= ========== ========= ========== ========= ============ ==========================
