# Adzebill-MVB flow settings, by stage

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set design_name mvb
set build_dir build/mvb

# Vt flavours in order of preference. The first gives the flops and ties.
set vt_flavours {LVT RVT SLVT}
set vt_cell_tags {LVT L RVT R SLVT SL}

# corners the flow repairs at
set corners {SS FF}

# macros
set macro_names {fakeram_256x128}

# Cells kept out of every stage. DFFHQx4 and DFFLQx4 have no scan twin and would block the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# kit file lists
proc liberty_files {corner} {
  set files {}
  foreach vt $::vt_flavours {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $files
}

proc cell_lefs {} {
  set files {}
  foreach vt $::vt_flavours {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_[dict get $::vt_cell_tags $vt]_1x_220121a.lef
  }
  return $files
}

# synthesis
set synth_corner SS
set synth_units {
  u_lane       mvb_lane
  u_xbar       mvb_xbar
  u_bank       mvb_bank
  u_write      mvb_write
  u_fill       mvb_fill
  u_scoreboard mvb_scoreboard
  u_regs       mvb_regs
  u_csr_bridge mvb_csr_bridge
  u_bist       mvb_bist
}
set clock_gate_map flow/cells/mvb_clock_gate_asap7.v

# ABC maps against 800 ps, which leaves the 1000 ps cycle room for clock-to-output, setup, uncertainty and wires
set synth_delay_ps 800

# ABC sees every gate drive about four BUFx2 inputs
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}

# parasitics estimate
set clock_wire_layer M5

# hold and setup margins, in ps on top of the SDC's uncertainty
# hold_gap on release 1.3's routed database read the hold of every endpoint within 40 ps of failing: the placement
# estimate 3.3 ps and the global-route estimate 3.7 ps above the extraction at FF for 95% of them, and sign-off
# 2.7 ps below the extraction. So the ECO stage aims at 13 ps on the extraction for 10 ps in sign-off, and the tree
# and route stages repair to 17 ps on their estimates. One margin for both keeps the route stage's repair to the
# paths that moved (groute-4, with 13 ps in the tree stage, put 5,737 hold buffers on scan hops).
# By class, the same reading gave scan hops 1.9 ps (placement) and 2.1 ps (global route) at the 95th percentile,
# against 4.2 and 5.7 ps for functional endpoints and 5.5 and 11.5 ps for SRAM inputs, so the hops are repaired to
# 15 ps, 13 ps plus their gap. A hop between flops of one leaf reads 14 to 17 ps of hold at FF with no buffer
# (tree-4: 526 hops at 14 ps, 2,793 at 15 and 2,651 at 16), so each ps of margin there costs thousands of buffers.
set route_hold_margin 17.0
set scan_hold_margin 15.0
set eco_hold_target 13.0
set route_setup_margin 10.0
