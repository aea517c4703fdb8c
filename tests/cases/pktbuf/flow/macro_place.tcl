# SLOTS
# Each block's .mk gives the SRAM centers as fractions of the core, big SRAMs first. The SRAMs
# stand inside the core so that their halos cut the rows into short segments. Their pins are on
# the left edge, so the left half is mirrored and every pin edge faces the middle of the block.
if {![info exists ::env(PKTBUF_MACRO_SLOTS)]} {
  error "macro_place: PKTBUF_MACRO_SLOTS is not set for [current_design]"
}
set slots $::env(PKTBUF_MACRO_SLOTS)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

# PLACEMENT
dict for {master centers} $slots {
  set insts [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    $inst getName
  }]]
  if {[llength $insts] != [llength $centers]} {
    error "macro_place: [llength $insts] instances of $master for [llength $centers] slots"
  }
  foreach name $insts center $centers {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
    set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
    lassign $center x_fraction y_fraction
    set x [expr {$core_x + $x_fraction * $core_width - $width / 2}]
    set y [expr {$core_y + $y_fraction * $core_height - $height / 2}]
    set orientation [expr {$x_fraction < 0.5 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}
