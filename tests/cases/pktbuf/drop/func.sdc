# The flow SDC takes the period from INGRESS_PERIOD_PS before it looks in the frozen list
source [file join [file dirname [info script]] periods.tcl]
set ::env(INGRESS_PERIOD_PS) [dict get $ingress_periods pktbuf_q34]
source [file join [file dirname [info script]] .. flow func.sdc]
