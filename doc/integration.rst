Adzebill-MVB integration notes
==============================

These notes are for the decoder top that instantiates ``mvb``. The ports, fields and registers are in the interface
document, and the rules behind them in the specification.

Placement and pins
------------------

The block is a 2:1 rectangle standing upright. The fetch lanes and the motion write port are on the west edge, so
the prediction pipes should sit west of it. The memory hub port is on the north edge, and the register port (with ``csr_clk``
and ``csr_rst_n``) and the scan ports are on the south edge. Signals use M1 to M7. M8 and M9 carry the block's
power mesh, which expects the top's 50 um bump array with alternating VDD and VSS bumps, the first bump centre
25 um from the block's lower-left corner.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``csr_clk`` at 200 MHz, asynchronous to each other. Each reset is asynchronous in assertion
and must be held for at least 25 ns with both clocks running. The memory hub port belongs to the ``clk`` domain and is
reset by ``rst_n``: the hub must drop every read that it owes the block when ``rst_n`` is asserted, because the fill
engine forgets its outstanding reads.

Rules the decoder top must keep
-------------------------------

- Send a CTU's current-view motion beats only after every fetch of that CTU has been answered.
- Keep each reference view and base layer within the lead rule of the specification (section Lead rule). A write
  that breaks it is still made, and is counted in ``COUNT_LEAD``, and fetches of the overwritten blocks may return
  absent.
- Program a picture set only while it is not armed, and arm it before the first fetch or motion write that names
  it. The block clears ``armed`` when the current view leaves the set's picture.
- Keep the disparity range at 60 blocks or less, and base layers at 256 blocks wide or less.
- Run BIST only with the block otherwise quiet enough to drain: BIST lowers every functional ready until it ends.

Scan
----

``scan_mode`` and ``scan_en`` are 0 in functional operation. In shift mode both are 1, the block's resets are held
inactive, and every clock gate is open. Chains 0 to 15 shift on ``clk`` and chain 16 on ``csr_clk``, both at
100 MHz. The scan flops have an inverted output, so a pattern appears at ``scan_out`` inverted wherever the chain's
number of inversions is odd.
