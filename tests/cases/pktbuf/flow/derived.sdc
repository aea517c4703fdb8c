set ::sdc_mode derived ;# egress clock from the ingress clock divided by two
source [file join [file dirname [info script]] flow.sdc]
