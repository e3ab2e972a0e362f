set design monsoon_lbc
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(FLOW_OUT)
set report_dir $out_dir/reports
set threads $::env(FLOW_THREADS)

set sdc(func) constraints/monsoon_lbc_func.sdc
set sdc(shift) constraints/monsoon_lbc_shift.sdc

# libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set lib_dir $platform/lib/NLDM

# LVT is the main flavour and SLVT is kept for clock cells and timing repair.
# RVT is read for the port driver that the constraints name and for the
# cells that the clock wrappers instantiate, and is never chosen by a tool.
set flavours {L SL R}
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

set macro_masters {fakeram7_128x64 fakeregfile_128x64 fakeram7_256x32 fakeram7_64x28}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

foreach {corner tag} {slow SS fast FF} {
  set libs($corner) {}
  foreach flavour {LVT SLVT RVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
}

# cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R}
set slvt_cells *_ASAP7_75t_SL

# M1 stays inside the cells, and M8 and M9 carry only the supply mesh
set signal_layers M2-M7
set clock_layers M4-M7

set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# flops outside the scan chains, by the module that holds them
set scan_exempt_modules {lbc_reset_sync lbc_clock_div2}
