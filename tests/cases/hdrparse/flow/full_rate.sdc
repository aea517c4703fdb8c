set ::sdc_mode full_rate ;# metadata clock from line_clk through the mux
source [file join [file dirname [info script]] flow.sdc]
