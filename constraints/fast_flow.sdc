# 1.6 GHz grade, layout flow: functional timing at 625 ps with scan_en left
# free, so that the chains get hold repair
set clock_period 625
set scan_enable free
set ingress_budget 340
set egress_budget 270
set other_budget 340
set egress_load 4
source [file join [file dirname [info script]] common.sdc]

# scan_en never changes in functional mode and has 2.5 ns in shift mode. Four
# functional cycles (2160 ps after its budget) keep its tree from being built
# for 625 ps.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
