set ::sdc_mode half_rate ;# metadata clock from line_clk divided by two
source [file join [file dirname [info script]] flow.sdc]
