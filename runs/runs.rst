Runs
====

One row per run of the implementation flow. Slacks are at SS with 5% derates and 30 ps uncertainty, from the
flow's own reports (placement parasitics before routing, global-route parasitics for route-1, our own extraction
for final-1), and from sign-off for signoff-1. Hold is the worst of SS and FF once a tree exists. Area is the
standard cells and macros.

========= ========== ================= ========= ========== ========= ========== ========= ============ ==========================
Run       RTL commit Stage reached     WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC       Area (um2)   Record
========= ========== ================= ========= ========== ========= ========== ========= ============ ==========================
trial-1   b98bae6    global route      -158.9    -49.4      -15.9     0          not run   30,905       trial_placement.rst
cts-1     b98bae6    global route      -248.1    -167.7     -25.8     0          not run   (tree)       clock_tree_first.rst
trial-2   d190090    detailed place    -2.3      -0.01      -15.8     not run    not run   31,018       trial_placement.rst
cts-2     d190090    clock tree        -139.3    -28.9      -79.1     not run    not run   (tree)       clock_tree_first.rst
place-3   0c758bf    detailed place    -1.6      -0.003     -15.9     not run    not run   31,002       first_full_pass.rst
cts-3     0c758bf    clock tree        -61.0     -19.1      +7.7      not run    not run   (tree)       first_full_pass.rst
route-1   0c758bf    detailed route    -39.2     -2.41      +9.9      0          0         (repair)     first_full_pass.rst
final-1   0c758bf    GDS               -11.3     -0.07      -3.5      0          0         32,864       first_full_pass.rst
signoff-1 0c758bf    sign-off, FAIL    -11.3     -0.07      -3.1      0          0         32,864       first_full_pass.rst
signoff-2 0c758bf    sign-off, FAIL    -11.3     -0.07      -3.1      0          0         32,864       first_full_pass.rst
place-4   0c758bf    detailed place    -4.0      not read   not read  not run    not run   31,217       closure_pass.rst
cts-4     0c758bf    clock tree        -14.1     -0.52      -1.7      not run    not run   (tree)       closure_pass.rst
cts-5     0c758bf    stopped in tree   not read  not read   not read  not run    not run   (tree)       closure_pass.rst
cts-6     0c758bf    clock tree        -14.1     -0.20      -1.7      not run    not run   (tree)       closure_pass.rst
route-2   0c758bf    detailed route    -13.1     -0.36      +9.8      0          0         (repair)     closure_pass.rst
eco-1     0c758bf    killed, memory    -8.9      -0.02      -10.5     0          not run   (repair)     closure_pass.rst
eco-4     0c758bf    Vt swaps, unwired +4.2      0.0        -10.5     0          not run   (repair)     closure_pass.rst
final-2   0c758bf    GDS               -8.9      -0.02      -10.5     0          0         (final)      closure_pass.rst
final-3   0c758bf    GDS               -2.5      -0.003     -4.1      0          0         (final)      closure_pass.rst
signoff-3 0c758bf    sign-off, FAIL    -2.5      -0.002     -2.5      0          FAIL      (final)      closure_pass.rst
eco-5     0c758bf    ECO pass-through  -8.9      not read   -10.5     0          not run   (final)      closure_pass.rst
final-4   0c758bf    GDS, partial SO   -2.5      -0.003     -4.1      0          0         (final)      closure_pass.rst
cts-7     0c758bf    clock tree        -11.1     -0.15      -0.3      not run    not run   (tree)       closure_pass.rst
cts-8     0c758bf    tree, not kept    -17.3     -0.45      -1.5      not run    not run   (tree)       closure_pass.rst
clean-1   0c758bf    global route      -5.7      -0.04      +13.6     0          not run   (repair)     closure_pass.rst
clean-1   0c758bf    GDS               +6.9      0.0        +0.6      0          0         32,254       closure_pass.rst
clean-1   0c758bf    sign-off, FAIL    +5.9      0.0        +0.6      0          0         32,254       closure_pass.rst
cts-9     0c758bf    clock tree        -6.0      -0.09      +5.7      not run    not run   (tree)       closure_pass.rst
clean-2   0c758bf    global route      -0.6      0.0        +14.6     0          not run   (repair)     closure_pass.rst
clean-2   0c758bf    GDS, before ECO   +7.2      0.0        -3.0      0          0         (final)      closure_pass.rst
clean-2   0c758bf    sign-off, stopped +7.2      0.0        -3.0      0          0         (final)      closure_pass.rst
eco-6     0c758bf    Vt swaps for hold +7.2      0.0        +4.8      0          not run   (final)      closure_pass.rst
clean-2   0c758bf    GDS after ECO     +7.2      0.0        +4.8      0          0         (final)      closure_pass.rst
clean-2   0c758bf    sign-off, OPEN    +7.2      0.0        +4.8      0          0         32,080       closure_pass.rst
cts-10    0c758bf    clock tree        -6.1      -0.10      +5.7      not run    not run   (tree)       closure_pass.rst
route-10  0c758bf    global route      -2.9      -0.01      +14.6     0          not run   (repair)     closure_pass.rst
clean-3   0c758bf    global route      -2.9      -0.01      +14.6     0          not run   (repair)     closure_pass.rst
clean-3   0c758bf    GDS, before ECO   +4.4      0.0        -2.7      0          0         (final)      closure_pass.rst
clean-3   0c758bf    GDS after ECO     +4.4      0.0        +5.0      0          0         (final)      closure_pass.rst
clean-3   0c758bf    sign-off, PASS    +4.4      0.0        +3.5      0          0         32,085       closure_pass.rst
clean-3   0c758bf    release, PASS     +4.4      0.0        +3.5      0          0         32,085       closure_pass.rst
eco-7     0c758bf    Vt swaps, 8 ps    +4.4      0.0        +4.7      0          not run   (final)      closure_pass.rst
clean-4   0c758bf    sign-off, PASS    +4.4      0.0        +3.5      0          0         32,085       closure_pass.rst
straps-1  0c758bf    IR trial          +4.4      0.0        +5.0      0          0         32,085       grid_straps.rst
straps-2  0c758bf    IR trial          +4.4      0.0        +5.0      0          0         32,085       grid_straps.rst
straps-3  0c758bf    sign-off, PASS    +4.4      0.0        +3.5      0          0         32,085       grid_straps.rst
straps-3  0c758bf    release, PASS     +4.4      0.0        +3.5      0          0         32,085       grid_straps.rst
cts-11    0c758bf    stopped in tree   not read  not read   not read  not run    not run   (tree)       closure_pass.rst
clocks-1  0c758bf    route, stopped    not read  not read   not read  not read   not run   (trial)      clock_stage.rst
clocks-2  0c758bf    stopped in stage  not read  not read   not read  not read   not run   (tree)       clock_stage.rst
clocks-3  0c758bf    GDS, not signed   -2.6      -0.004     -4.4      not read   0         (final)      clock_stage.rst
clocks-4  0c758bf    GDS               +2.1      0.0        +7.0      not read   0         (final)      clock_stage.rst
clocks-4  0c758bf    sign-off, FAIL    +2.1      0.0        +4.0      not read   1         32,085       clock_stage.rst
fix-1     0c758bf    routing check     +2.1      0.0        +6.7      not read   0         (final)      clock_stage.rst
reroute-1 0c758bf    GDS               +2.1      0.0        +6.7      not read   0         (final)      clock_stage.rst
reroute-1 0c758bf    sign-off, PASS    +2.1      0.0        +4.0      not read   0         32,085       clock_stage.rst
reroute-1 0c758bf    release, PASS     +2.1      0.0        +4.0      not read   0         32,085       clock_stage.rst
reroute-1 0c758bf    release, PASS     +2.1      0.0        +4.0      not read   0         32,085       clock_stage.rst
fresh-1   0c758bf    clock tree        not read  not read   not read  not run    not run   (tree)       virus_and_views.rst
fresh-2   0c758bf    stopped in tree   not read  not read   not read  not run    not run   (tree)       virus_and_views.rst
fresh-3   0c758bf    stopped in tree   not read  not read   not read  not run    not run   (tree)       virus_and_views.rst
virus-2   0c758bf    sign-off, PASS    +2.1      0.0        +4.0      not read   0         32,085       virus_and_views.rst
virus-2   0c758bf    release, PASS     +2.1      0.0        +4.0      not read   0         32,085       virus_and_views.rst
trunk-a-i 0c758bf    tree trials       not read  not read   not read  not run    not run   (tree)       clock_hold.rst
tree-1    0c758bf    stopped in tree   -20.8     -0.43      +9.3      not run    not run   (tree)       clock_hold.rst
tree-2    0c758bf    stopped in tree   not read  not read   not read  not run    not run   (tree)       clock_hold.rst
tree-3    0c758bf    stopped in tree   not read  not read   not read  not run    not run   (tree)       clock_hold.rst
tree-4    0c758bf    clock tree        -19.9     -1.39      +6.1      not run    not run   (tree)       clock_hold.rst
groute-1  0c758bf    stopped, repair   not read  not read   not read  0          not run   (repair)     clock_hold.rst
groute-2  0c758bf    stopped, repair   not read  not read   not read  0          not run   (repair)     clock_hold.rst
groute-3  0c758bf    crashed, legalize not read  not read   not read  0          not run   (repair)     clock_hold.rst
groute-4  0c758bf    global route      -10.8     -0.12      +9.8      0          not run   (repair)     clock_hold.rst
tree-5    0c758bf    clock tree        -20.3     -1.44      +9.7      not run    not run   (tree)       clock_hold.rst
groute-5  0c758bf    global route      -11.8     -0.13      +13.0     0          not run   (repair)     clock_hold.rst
tree-6    0c758bf    clock tree        -19.9     -1.39      +9.2      not run    not run   (tree)       clock_hold.rst
groute-6  0c758bf    global route      +9.7      0.0        +13.1     0          not run   (repair)     clock_hold.rst
route-6   0c758bf    GDS               +6.5      0.0        +2.9      0          0         (final)      clock_hold.rst
groute-7  0c758bf    global route      +9.5      0.0        +13.0     0          not run   (repair)     clock_hold.rst
route-7   0c758bf    GDS               +5.3      0.0        +2.7      0          0         32,047       clock_hold.rst
route-7   0c758bf    sign-off, FAIL    +5.3      0.0        +2.9      0          0         32,047       clock_hold.rst
fresh-4   0c758bf    killed in route   not read  not read   not read  0          not run   (repair)     clock_hold.rst
tree-7    0c758bf    clock tree        -7.7      -0.09      +12.8     not run    not run   (tree)       clock_hold.rst
tree-8    0c758bf    clock tree        -7.6      -0.15      +13.3     not run    not run   (tree)       clock_hold.rst
groute-8  0c758bf    global route      -1.6      -0.00      +11.9     0          not run   (repair)     clock_hold.rst
route-8   0c758bf    GDS               +7.3      0.0        +9.3      0          0         32,276       clock_hold.rst
route-8   0c758bf    sign-off, FAIL    +7.3      0.0        +9.3      0          0         32,276       clock_hold.rst
fresh-5   0c758bf    global route      +9.9      0.0        +14.0     0          not run   (repair)     clock_hold.rst
tree-9    0c758bf    clock tree        -4.6      -0.05      +2.7      not run    not run   (tree)       clock_hold.rst
groute-9  0c758bf    global route      +7.9      0.0        +15.0     0          not run   (repair)     clock_hold.rst
fresh-6   0c758bf    global route      +7.9      0.0        +15.0     0          not run   (repair)     clock_hold.rst
route-9   0c758bf    GDS               +3.4      0.0        +6.1      0          0         32,165       clock_hold.rst
route-9   0c758bf    sign-off, FAIL    +3.4      0.0        +6.1      0          1         32,165       clock_hold.rst
outline-1 0c758bf    global route      +7.1      0.0        +14.8     0          not run   (repair)     rtl_repairs.rst
repair-1  fb91624    clock tree        -7.5      -0.02      +5.8      not run    not run   (tree)       rtl_repairs.rst
repair-1  fb91624    global route      +8.2      0.0        +15.0     0          not run   (repair)     rtl_repairs.rst
repair-1  fb91624    GDS               +7.1      0.0        +7.4      0          0         32,292       rtl_repairs.rst
repair-1  fb91624    sign-off, FAIL    +7.1      0.0        +7.4      0          0         32,292       rtl_repairs.rst
repair-2  fb91624    clock tree        -7.5      -0.02      +5.8      not run    not run   (tree)       rtl_repairs.rst
reach-1   fb91624    clock tree        -18.1     -1.79      +6.3      not run    not run   (tree)       rtl_repairs.rst
reach-1   fb91624    global route      -7.7      -0.03      +15.0     0          not run   (repair)     rtl_repairs.rst
repair-2  fb91624    global route      +8.2      0.0        +15.0     0          not run   (repair)     rtl_repairs.rst
repair-2  fb91624    GDS               +7.1      0.0        +7.4      0          0         32,292       rtl_repairs.rst
repair-2  fb91624    sign-off, OPEN    +7.1      0.0        +7.4      0          0         32,292       rtl_repairs.rst
reach-2   fb91624    clock tree        -24.2     -0.14      +11.7     not run    not run   (tree)       rtl_repairs.rst
reach-2   fb91624    global route      +4.7      0.0        +15.0     0          not run   (repair)     rtl_repairs.rst
========= ========== ================= ========= ========== ========= ========== ========= ============ ==========================

Report excerpts of trial-2 are in ``runs/trial-2`` (worst paths, cell types, cells per unit). They are copied from
``build/mvb/reports`` and ``build/mvb/synth_units.rpt`` of that run. The hold figure is at placement, with ideal
clocks and no hold repair yet.
