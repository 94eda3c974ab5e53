# Clock, ports and derates of every mode. The mode file sets clock_period,
# scan_enable, the three port budgets and egress_load (ps, fF) first.

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan enable
if {$scan_enable ne "free"} {
  # scan_en stays at 0 in functional mode. Shift mode and the layout flow
  # leave it free.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# Port groups
set ingress_inputs  [get_ports -filter "direction == input" in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]
set egress_inputs   [get_ports -filter "direction == input" out_*]
set egress_outputs  [get_ports -filter "direction == output" out_*]
set other_inputs    [get_ports {rst_n scan_en scan_in*}]
set other_outputs   [get_ports scan_out*]

# Drivers and loads
# The block's timing views are written with port_driver none, because the
# chip top drives the inputs and a driving cell would count in every arc.
if {![info exists port_driver]} {
  set port_driver BUFx4_ASAP7_75t_R
}
if {$port_driver ne "none"} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 10 $ingress_outputs
set_load 10 $other_outputs
set_load $egress_load $egress_outputs

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they take twice the margin.
foreach macro {fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress, west edge
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$outside -min 0 $ingress_outputs

# Egress, east edge
set_input_delay {*}$outside -max $egress_budget $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max $egress_budget $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Reset and scan
set_input_delay {*}$outside -max $other_budget $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max $other_budget $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
