Clock tree and hold recovery
============================

This record covers the rework of the tree stage, the hold margins and the route toward release 1.4. The RTL is
frozen at 0c758bf and the testbench is locked. Release 1.3's layout (run reroute-1) is the baseline: hold at FF
had 4.0 ps of margin, the skew over all ``clk`` sinks was 75.8 ps at SS, 9,683 of its 104,515 placed cells were
hold buffers, and the block was routed twice, with three stages after the route fed by hand-written lists.

Release 1.3's hold buffers
--------------------------

``scripts/hold_buffers.tcl`` now also names the stage that inserted each buffer, by the first database of the
build that holds it (``runs/tree-1/release_1.3_hold_buffers.txt``):

========== ============ ========= ============ ========
Stage      SRAM inputs  Scan hops Functional   Total
========== ============ ========= ============ ========
tree       1,473        676       5,633        7,782
route      2            840       1,059        1,901
All        1,475        1,516     6,692        9,683
========== ============ ========= ============ ========

Every one is a ``BUFx2_ASAP7_75t_R``. The tree stage found 3,243 endpoints under its margin and put in 7,782
buffers, about 2.4 an endpoint, because a ``BUFx2`` gives only about 15 ps at FF.

Where the skew came from
------------------------

``scripts/clock_leaves.tcl`` splits each flop's clock arrival into the trunk's arrival at the input of its leaf
driver (clock gate, clone or leaf buffer) and the rest. On release 1.3's routed database
(``runs/tree-1/release_1.3_leaves.txt``) the leaf means spread 62.4 ps at SS, and the trunk alone spread 63.8 ps.
The leaf sizes took up only part of it. The earliest leaves were the lane 0 product clones in the west (trunk at
204 ps), the latest the fill engine's read clones in the north-east corner (267 ps).

The tree builder balances its H-tree down to the last branch points, but the wires from there to the cluster
buffers that drive the leaf drivers ran from about 26 um (``clkbuf_leaf_39``, lane 0) to 132 um
(``clkbuf_leaf_54``, north-east), and the long-wire repair put one more buffer into two branches. A few leaf drivers
also hung straight on an H-tree net. Trials of the tree stage, stopped after the leaf sizes, on release 1.3's
stitched database (placement estimate, leaf means from ``scripts/clock_leaves.tcl``):

======= ============================================================ ======== ======== ======== ===========
Trial   Tree builder and padding                                     Leaf SS  Leaf FF  Trunk SS Sizing miss
======= ============================================================ ======== ======== ======== ===========
a       release 1.3: clusters of 12 within 30 um, long-wire repair   95.4     75.5     87.2     52.0
b       buffers every 60 um on the H-tree, no long-wire repair       70.1     69.4     65.6     38.4
c       as b, without clustering                                     90.8     92.4     80.0     50.7
d       as b, two clustering levels                                  70.1     69.4     65.6     38.4
e       as b, clusters of 4 within 20 um                             82.0     66.9     84.3     43.7
f       as b, clusters of 6 within 25 um                             59.0     58.6     78.6     31.9
g       f, cluster nets padded to their 90th percentile              106.8    87.8     101.5    58.6
h       f, cluster nets padded to the latest, ``BUFx2_ASAP7_75t_R``  122.9    87.6     124.5    66.9
i       f, every unit padded to the latest, ``BUFx2_ASAP7_75t_SL``   36.2     37.1     23.6     19.4
======= ============================================================ ======== ======== ======== ===========

Figures are spreads in ps. No setting of the tree builder balanced the last wires, so the tree stage now pads
them: after the trunk is built, each cluster buffer whose leaf drivers the trunk reaches more than one pad delay
before the latest gets a ``BUFx2_ASAP7_75t_SL`` ahead of its input, and so does each leaf driver on an H-tree net,
one a round. In trial g the few leaf drivers on H-tree nets were left out and stayed up to 100 ps early. In trial h
the slow pad under the long wire's slew gave about 45 ps, not the 20 ps expected, and overshot. The SL pad gives
11.9 ps, measured after the first round. Trial i's settings are the tree stage's: 515 pads over six rounds.

Margins
-------

``scripts/hold_gap.tcl`` times one routed database three ways, with the placement estimate that the tree stage
repairs against, with the global-route estimate of the route stage, and with the extraction that the ECO stage and
sign-off read, and compares the hold slack of every endpoint within 40 ps of failing. On release 1.3's database
(``runs/tree-1/release_1.3_hold_gap.txt``):

========== ======= ========== ====== ====== ====== ======
Estimate   Corner  Endpoints  Mean   5%     95%    Worst
========== ======= ========== ====== ====== ====== ======
placement  FF      26,454     0.0    -2.7   3.3    18.4
global     FF      26,014     0.9    -1.6   3.7    26.4
placement  SS      788        0.1    -1.5   1.2    19.8
global     SS      275        1.0    -1.2   3.3    19.4
========== ======= ========== ====== ====== ====== ======

Figures are ps that the estimate reads above the extraction. On the same netlist the estimates are close to the
extraction for 95% of the endpoints, so release 1.3's loss of hold between the global route (+14.6 ps at FF) and
the extraction (+3.6 ps before its ECO) came from the clock stage's second route, not from the estimates. Sign-off
read 2.7 ps below the flow's extraction (6.7 against 4.0 ps). The margins in ``flow/config.tcl`` follow: the ECO
stage aims at 13 ps on the extraction for 10 ps in sign-off, the route stage repairs to 17 ps on its estimate, 4 ps
above that for the 95th percentile, and the tree stage to 13 ps. The detailed route starts only when the global
route has no overflow, setup is met and hold is at 13 ps at both corners.
