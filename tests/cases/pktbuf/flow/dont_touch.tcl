# SYNCHRONIZER FIRST STAGES
# These nets keep their driver, loads and wires, so that no repair or ECO puts a cell between two
# synchronizer stages. A pattern that matches nothing stops the flow.
set stream [open [file join [file dirname [info script]] dont_touch_nets.txt]]
set patterns [regsub -all -line {#.*$} [read $stream] ""]
close $stream

set stage_nets {}
foreach pattern $patterns {
  set nets [get_nets -quiet $pattern]
  if {![llength $nets]} { error "dont_touch: no net matches $pattern" }
  lappend stage_nets {*}$nets
}

# The first flop has only QN, so an inverter drives each listed net. Its input net belongs to
# the stage as well.
set inverter_nets {}
foreach net $stage_nets {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_inverter]} {
      lappend inverter_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
}
set_dont_touch [concat $stage_nets $inverter_nets]
puts "dont_touch: [llength $stage_nets] synchronizer nets and [llength $inverter_nets] inverter inputs"

# DIVIDED CLOCK SOURCE
# The SDC defines the divided clock on this buffer's output, so it must keep its name and pin
set divider_buffer [get_cells -quiet *u_clkdiv_buf]
if {[llength $divider_buffer] != 1} { error "dont_touch: expected one u_clkdiv_buf" }
set_dont_touch $divider_buffer
