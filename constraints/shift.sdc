# Scan shift mode: 200 MHz on the same pin, scan_en held high
set clock_period 5000
set scan_enable 1
set ingress_budget 2500
set egress_budget 2500
set other_budget 2500
set egress_load 10
source [file join [file dirname [info script]] common.sdc]
