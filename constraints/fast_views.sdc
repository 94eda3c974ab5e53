# 1.6 GHz grade, functional mode for the block's timing views, with no
# driving cell on the inputs
set port_driver none
source [file join [file dirname [info script]] fast_func.sdc]
