set ::sdc_mode func ;# egress clock from its own pin
source [file join [file dirname [info script]] flow.sdc]
