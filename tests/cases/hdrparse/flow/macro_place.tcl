# SLOTS
# SRAM centers as fractions of the core, by instance. The delay FIFO's banks stand in two
# staggered pairs on either side of the rule table, all inside the core, so that their halos cut
# the rows into short segments. The pins are on the left edge, so SRAMs in the left half are
# mirrored and every pin edge faces the middle of the block.
set slots {
  u_core.u_delay.g_bank[0].u_sram_low  {0.16 0.30}
  u_core.u_delay.g_bank[0].u_sram_high {0.30 0.70}
  u_core.u_delay.g_bank[1].u_sram_low  {0.70 0.30}
  u_core.u_delay.g_bank[1].u_sram_high {0.84 0.70}
  u_core.u_lookup.u_rule_low           {0.44 0.24}
  u_core.u_lookup.u_rule_high          {0.56 0.76}
}

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

# Macros by name, without the escapes that the database puts before brackets
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] $inst
  }
}
if {[dict size $macros] != [dict size $slots]} {
  error "macro_place: [dict size $macros] macros for [dict size $slots] slots"
}

# PLACEMENT
dict for {name center} $slots {
  if {![dict exists $macros $name]} { error "macro_place: no macro $name" }
  set inst [dict get $macros $name]
  set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  lassign $center x_fraction y_fraction
  set x [expr {$core_x + $x_fraction * $core_width - $width / 2}]
  set y [expr {$core_y + $y_fraction * $core_height - $height / 2}]
  set orientation [expr {$x_fraction < 0.5 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
