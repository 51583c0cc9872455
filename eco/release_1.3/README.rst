Release 1.3's post-route stages
===============================

Release 1.3 (commit d5683c3) was routed, then changed on its routed database by three stages that the present
flow no longer has: ``clocks.tcl`` moved the clock cells named in ``clock_moves.txt`` (written by
``clock_moves.py`` from an IR map) and routed the block again, ``reroute.tcl`` rerouted the nets of
``reroute_nets.txt`` (named from a sign-off routing marker), and ``straps.tcl`` added M7 grid straps beyond the
bump array. The present flow places the clock cells in the tree stage, lays the straps with the grid and routes
once, so these files are kept here for reference only. Neither make nor CI reads this folder, and the scripts
run only in a checkout of d5683c3, where they sit under ``flow/`` and ``scripts/`` with that commit's
``flow/backend.mk``.
