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

# CLOCK SOURCES
# The SDC defines half_clk and meta_clk on these outputs, so the cells must keep their names and
# pins. The other clock cells are marked in post_cts.tcl, because the tree builder must connect
# the divider flop and the line leg's NAND, and the port buffer must take the select.
foreach name {u_core.u_half_inv u_core.u_meta_clkmux} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} { error "dont_touch: expected one $name" }
  set_dont_touch $cell
}
