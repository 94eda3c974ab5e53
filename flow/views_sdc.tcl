# Constraints of one mode written out as plain SDC for the chip top

source [file dirname [info script]]/setup.tcl
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)
set mode $::env(VIEW_MODE)

read_db $results/$design.odb
read_spef $out/garcinia_ntt_ss.spef

# The port budgets count from the register clock pin nearest the mean
# arrival at both corners. That pin is found here, with the tree and its
# parasitics in, and written as a plain -reference_pin.
set ::clock_tree_built 1
set sdc_prefix [expr {[info exists ::env(VIEW_SDC_PREFIX)] ? $::env(VIEW_SDC_PREFIX) : ""}]
read_sdc constraints/$sdc_prefix$mode.sdc
write_sdc -digits 3 $out/garcinia_ntt_$mode.sdc.raw

# The driving cell is written with the SS library's name, which a session
# with only the FF libraries can't find. The name is dropped so that the
# cell is taken from whichever corner is loaded.
set source [open $out/garcinia_ntt_$mode.sdc.raw]
set target [open $out/garcinia_ntt_$mode.sdc w]
foreach line [split [string trimright [read $source] \n] \n] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $target $line
}
close $source
close $target
file delete $out/garcinia_ntt_$mode.sdc.raw
