First clock tree
================

Run cts-1 took the trial-1 placement (commit b98bae6, before the RTL retiming) through scan stitching, the clock
tree and its timing repair at SS and FF, and global routing, with eight threads.

Stitching gave 16 chains of 1,049 or 1,050 flops on ``clk`` and one chain of 41 flops on ``csr_clk``, with the
synchronizer flops left out. The scan shift simulation of our own (``scripts/scan_shift_sim.py``, Icarus) passed
through all 17 chains on the stitched netlist, and failed as it should on a copy with one scan input tied low.

The tree missed on skew, and the repair could not recover the setup that placement had left:

================================ ========== ==========
Figure                           SS         FF
================================ ========== ==========
Mean flop clock arrival          403 ps     229 ps
Flop skew                        96.6 ps    67.2 ps
SRAM clock offset from the mean  -23.5 to +25.0 ps  -11.1 to +33.5 ps
Setup WNS after repair           -248.1 ps  +99.1 ps
Hold WNS after repair            +4.8 ps    -25.8 ps
================================ ========== ==========

Hold repair inserted 19,995 buffers, most of them on scan hops between flops far apart in the tree, and the SRAM
clock pins did not get the planned 35 ps of early arrival because no register-tree net near the macros was early
enough. Global route had no overflow (934 mm of wire). Detailed routing was not started, because setup was far from
met. The next tree is to restitch the chains by clock leaf after the tree, tap the SRAM clocks from an earlier trunk
net, and balance with fewer, larger buffers. These figures belong to the RTL before retiming and are superseded once
trial-2 has its own tree.

Run cts-2 repeated the stitch and the tree, with four threads, on the trial-2 placement. The flop spread was
92.6 ps at SS and 61.4 ps at FF (mean arrival 420 and 242 ps), the SRAM clocks landed -25.9 to +50.8 ps from the
flop mean, and hold repair inserted 13,568 buffers. After repair:

====== =============== ============= ============== =============
Corner Setup WNS (ps)  Setup TNS (ns) Hold WNS (ps)  Hold TNS (ns)
====== =============== ============= ============== =============
SS     -139.3          -28.9         -79.1          -24.6
FF     +161.8          0             -78.9          -62.0
====== =============== ============= ============== =============

The worst setup endpoints before repair were clock-gate enables in the lanes (``u_skid_gate`` ENA, -264 ps): the
gates sit near the root of the tree, so their enables, launched from leaf flops about 400 ps later, lose the
insertion delay. Moving the gates to their registers, or deriving those enables one cycle earlier in the RTL, comes
next, with the tree changes listed above. Detailed routing was not started.
