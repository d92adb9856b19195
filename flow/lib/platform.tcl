# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_root [file normalize build]

# Threshold voltages, LVT first: synthesis takes flops and ties from it
set vt_flavours {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix L

# Standard cell Liberty of one corner, ss (setup) or ff (hold)
proc cell_libs {corner} {
  global lib_dir vt_flavours
  set tag [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach vt $vt_flavours {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

# SRAM macros, typical view only
set sram_masters {fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $lib_dir/$master.lib
  lappend sram_lefs $lef_dir/$master.lef
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, SDF and ICG are placed by the flow and the RTL only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQN*}

# Fixed cells
set tie_high TIEHIx1_ASAP7_75t_$primary_suffix
set tie_low TIELOx1_ASAP7_75t_$primary_suffix
set min_buffer BUFx2_ASAP7_75t_$primary_suffix
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Clock tree cells, SLVT for insertion delay
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
