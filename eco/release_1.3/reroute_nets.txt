# Nets whose wires the reroute stage (flow/reroute.tcl) strips from the clock stage's routed database before
# detailed routing runs again with the global-route guides kept. One net name a line, as the routed database
# names it (the final stage later appends _net to some); text after the name is the reason.
#
# Sign-off's routing check on clocks-4 found one Corner_Spacing marker on M3 at (50.463, 235.956) between
# these two nets, which detailed routing had left at 0 violations:
scan_enable_0_630   Corner_Spacing/M3 marker of clocks-4 sign-off
scan_enable_1_39    Corner_Spacing/M3 marker of clocks-4 sign-off
# Rerouting the two alone stopped with DRT-1231 (no access point) on the SE pin of
# u_xbar.g_source[0].g_lane[1].record_q[54]; its net is stripped too:
scan_enable_0_733   DRT-1231 on record_q[54] SE when the two above were rerouted alone
