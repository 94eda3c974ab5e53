# Scan shift mode: 200 MHz on the same pin. scan_en is left free: it is high
# while the chains shift and falls before a capture edge, within its 2.5 ns
# budget, so its paths to the scan flip-flops, the clock gates and the SRAM
# enables are timed here along with the chains and the capture paths.
set clock_period 5000
set scan_enable free
set ingress_budget 2500
set egress_budget 2500
set other_budget 2500
set egress_load 10
source [file join [file dirname [info script]] common.sdc]
