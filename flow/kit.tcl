set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold flavours, the first gives flip-flops, ties and taps
set vt_list {LVT RVT SLVT}
array set vt_tag {LVT L RVT R SLVT SL}
set primary_vt $vt_tag([lindex $vt_list 0])

# DFFHQx4 has no scan twin, so flops stay on DFFHQN until the scan swap
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

set tie_lo_cell TIELOx1_ASAP7_75t_$primary_vt
set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

proc kit_cell_lefs {} {
  global kit_dir vt_list vt_tag
  set lefs {}
  foreach vt $vt_list {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_$vt_tag($vt)_1x_220121a.lef
  }
  return $lefs
}

# corner is SS, TT or FF
proc kit_libs {corner} {
  global kit_dir vt_list
  set libs {}
  foreach vt $vt_list {
    foreach {group release} {SEQ 220123.lib INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz} {
      lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $libs
}

proc kit_seq_libs {corner} {
  global kit_dir vt_list
  set libs {}
  foreach vt $vt_list {
    lappend libs $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# the resizer may size scan flops and clock gates, never the rest of the list
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
