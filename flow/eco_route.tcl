# ECO route of a start database: replay a change list, destroy the wires of the touched nets,
# route incrementally, fill and connect the supplies.
# Env: ECO_START, ECO_OUT, and one of ECO_CHANGES (change list), ECO_DESTROY (file of net names,
# one per line) or ECO_ALL_SIGNAL=1 (every signal net, guides kept). ECO_NETS_OUT lists the nets
# whose wires were destroyed.

source [file join [file dirname [info script]] .. teco tcl eco.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Same width and the same pin shapes on every layer
proc same_footprint {first second} {
  set db [ord::get_db]
  set one [$db findMaster $first]
  set two [$db findMaster $second]
  if {$one eq "NULL" || $two eq "NULL" || [$one getWidth] != [$two getWidth]} { return 0 }
  return [expr {[footprint $one] eq [footprint $two]}]
}

proc footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# LOAD
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

# FILLERS OUT
set fill_patterns {FILLER* DECAP* FILLERxp5*}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $fill_patterns {
    if {[string match $pattern $master]} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

# EDITS
set touched [dict create]
global_route -start_incremental
if {[env_or ECO_CHANGES ""] ne ""} {
  set before [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  source $::env(ECO_CHANGES)
  # Every net on a new, moved, resized or rewired instance. A Vt swap keeps the width and every
  # pin shape, so its wires still reach the pins and are kept.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $now 1 end]
        && [same_footprint [lindex [dict get $before $name] 0] [lindex $now 0]]} {
      continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach {pin net_name} $pins { dict set touched $net_name 1 }
      if {[dict exists $before $name]} {
        foreach {pin net_name} [lindex [dict get $before $name] 3] { dict set touched $net_name 1 }
      }
    }
  }
} elseif {[env_or ECO_DESTROY ""] ne ""} {
  set handle [open $::env(ECO_DESTROY)]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne ""} { dict set touched $line 1 }
  }
  close $handle
} elseif {[env_or ECO_ALL_SIGNAL 0]} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
} else {
  error "eco_route: set ECO_CHANGES, ECO_DESTROY or ECO_ALL_SIGNAL"
}

# Non-default-rule nets keep their rule only when rerouted whole, so their wires go too.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [dict exists $touched [$net getName]] == 0} {
    if {[env_or ECO_ALL_SIGNAL 0] || [env_or ECO_CHANGES ""] ne ""} { dict set touched [$net getName] 1 }
  }
}

set destroyed 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: [dict size $touched] nets touched, $destroyed wires destroyed"
if {[env_or ECO_NETS_OUT ""] ne ""} {
  set handle [open $::env(ECO_NETS_OUT) w]
  foreach name [lsort [dict keys $touched]] { puts $handle $name }
  close $handle
}
global_route -end_incremental
check_placement -verbose

# DETAILED ROUTE
# An ECO route can stop with DRT-1231 on a pin without an access point, on nets nobody
# touched. Their wires are destroyed too and the route is run once more.
set route_args [list -output_drc [env_or ECO_DRC [file rootname $::env(ECO_OUT)]_drc.rpt] -verbose 1]
set threads [env_or NUM_CORES [env_or CORES 4]]
set_thread_count $threads
# The router names the pin only in its log, so each try's log is kept as a string.
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set text [utl::teeStringEnd]
  if {!$failed} { break }
  puts "eco_route: detailed_route stopped: $message"
  if {![string match "*DRT-1231*" "$message $text"] || $try > 3} { error $message }
  set retry {}
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    foreach candidate [list $name [string map {\\ {}} $name]] {
      set iterm [$block findITerm $candidate]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend retry [$iterm getNet]
        break
      }
    }
  }
  if {[llength $retry] == 0} { error "eco_route: DRT-1231 without a pin found in the database: $message" }
  foreach net [lsort -unique $retry] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco_route: retry $try destroys [$net getName]"
    # The matched reference destroys the same nets
    if {[env_or ECO_NETS_OUT ""] ne ""} {
      set handle [open $::env(ECO_NETS_OUT) a]
      puts $handle [$net getName]
      close $handle
    }
  }
}

# FILL AND SUPPLIES
set fill_cells {}
# Each Vt implant needs fill of its own flavor
foreach flavor {R L SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    set master_name ${base}_ASAP7_75t_$flavor
    if {[[ord::get_db] findMaster $master_name] ne "NULL"} { lappend fill_cells $master_name }
  }
}
filler_placement $fill_cells
global_connect
write_db $::env(ECO_OUT)
