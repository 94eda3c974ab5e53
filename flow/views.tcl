# Hand-off views of the routed block at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set results $::env(LAYOUT_DIR)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF} $corner]
set name garcinia_ntt
set suffix [string tolower $process]
file mkdir $out

set_thread_count $::env(THREADS)

# Views
# Only this corner's Liberty is read. With both corners in the session the
# fast model would take the slow clock-to-output. The macros have a typical
# view only, which serves both corners.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeram7_64x256 fakeram_256x128}
foreach macro $macro_cells {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {family release} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_$release.lib*]
  }
}
foreach macro $macro_cells {
  read_liberty $lib_dir/$macro.lib
}

read_db $results/$design.odb
set block [ord::get_db_block]

# Netlist and abstract
# Both come from the slow session only, and before extraction, which drops
# the router's patches from the database.
if {$corner eq "slow"} {
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      puts "views: $design has no $net pin"
      exit 1
    }
  }

  write_verilog -remove_cells {TAPCELL* FILLER*} $out/$name.v

  # The abstract blocks every layer that the block uses over the whole die.
  # M9 holds only the VDD and VSS straps, which are the supply pins, so its
  # blockage is taken out again to let the top strap onto them. Implant
  # layers are no routing layers and are dropped too.
  write_abstract_lef -bloat_occupied_layers $out/$name.lef.raw
  set kept {M1 M2 M3 M4 M5 M6 M7 M8}
  set source [open $out/$name.lef.raw]
  set target [open $out/$name.lef w]
  puts $target "# Abstract of $design, blockages trimmed to M1-M8 by flow/views.tcl"
  set in_obs 0
  set keep 1
  foreach line [split [string trimright [read $source] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set keep [expr {$layer in $kept}]
    }
    if {!$in_obs || $keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  file delete $out/$name.lef.raw
}

# Parasitics
# The kit's extraction rules hold a single model (index 0), so both corners
# are extracted with the same wire resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${name}_$suffix.spef
read_spef $out/${name}_$suffix.spef

# Timing model
# The constraints are read once the parasitics are in, because the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
set sdc_prefix [expr {[info exists ::env(VIEW_SDC_PREFIX)] ? $::env(VIEW_SDC_PREFIX) : ""}]
read_sdc constraints/${sdc_prefix}views.sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${name}_$suffix -cell_name $name $out/${name}_$suffix.lib
