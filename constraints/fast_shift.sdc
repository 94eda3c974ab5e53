# 1.6 GHz grade, scan shift mode: the 678 ps design's shift mode unchanged
source [file join [file dirname [info script]] shift.sdc]
