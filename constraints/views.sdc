# Functional mode for the block's timing views, with no driving cell on the
# inputs
set port_driver none
source [file join [file dirname [info script]] func.sdc]
