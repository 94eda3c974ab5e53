# 1.6 GHz grade, functional mode: 625 ps, scan_en held low. Every other
# setting is the 678 ps design's.
set clock_period 625
set scan_enable 0
set ingress_budget 340
set egress_budget 270
set other_budget 340
set egress_load 4
source [file join [file dirname [info script]] common.sdc]
