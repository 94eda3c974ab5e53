# Functional mode: 1.475 GHz, scan_en held low
set clock_period 678
set scan_enable 0
set ingress_budget 340
set egress_budget 270
set other_budget 340
set egress_load 4
source [file join [file dirname [info script]] common.sdc]
