# Libraries, corners and wire models shared by every layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(LAYOUT_DIR)
set reports $results/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeram7_64x256 fakeram_256x128}
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}

# Setup is judged at SS and hold at SS and FF, so both corners are loaded
# in every stage. The macros have one view, read into both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {family release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib*]
    }
  }
  foreach macro $macro_cells {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Cells kept out of every repair. Scan flops stay free so that repair can
# size them, and clock gates are left to the clock tree stage.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
set_dont_use $dont_use_cells

# Signals stay on M2 to M7 (M1 only inside cells), supplies go up to M9
set signal_layers M2-M7
set clock_layers M4-M7

proc load_checkpoint {name} {
  global results
  read_db $results/$name.odb
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_checkpoint {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
