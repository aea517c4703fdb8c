namespace eval ::eco {
    # Names the state of the connections, for fan-out caches. An undo returns to the name the state
    # had when its transaction began, and every other change takes a fresh one.
    variable netlist_version 0
    variable versions 0
    variable begin_version 0
    variable open 0
    variable id ""
    variable journal {}
    variable parasitic_nets {}
    variable annotations [dict create]
    variable supplies [dict create]

    # Nets whose wires no longer fit, committed and pending
    variable touched [dict create]
    variable pending [dict create]

    # Set by the worker once a timer is loaded, and left at 0 by the replay
    variable timer 0

    # Masters with a timing arc between two output pins, by name
    variable output_arcs [dict create]
}

# LOOK-UPS

proc ::eco::block {} {
    return [ord::get_db_block]
}

proc ::eco::find_inst {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc ::eco::find_net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc ::eco::find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

# Instance names may hold slashes, so the pin is what follows the last one.
proc ::eco::find_iterm {path} {
    set at [string last / $path]
    if {$at < 0} { error "load $path is not inst/pin" }
    set inst [find_inst [string range $path 0 [expr {$at - 1}]]]
    set iterm [$inst findITerm [string range $path [expr {$at + 1}] end]]
    if {$iterm eq "NULL"} { error "no pin $path" }
    return $iterm
}

proc ::eco::signal_mterms {master direction} {
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend found $mterm }
    }
    return $found
}

proc ::eco::require_open {} {
    variable open
    if {!$open} { error "no open transaction" }
}

# Power pins of a new cell join the nets that the same pin names of a placed cell use.
proc ::eco::connect_supplies {inst} {
    variable supplies
    if {![dict size $supplies]} {
        foreach other [[block] getInsts] {
            foreach iterm [$other getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$net ne "NULL"} { dict set supplies [$mterm getName] $net }
            }
            if {[dict size $supplies] >= 2} break
        }
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [dict exists $supplies $name]} {
            $iterm connect [dict get $supplies $name]
        }
    }
}

# TRANSACTIONS

proc ::eco::begin {transaction} {
    variable open
    variable id
    variable journal
    variable parasitic_nets
    variable pending
    if {$open} { error "transaction $id is still open" }
    set open 1
    set ::eco::begin_version $::eco::netlist_version
    set id $transaction
    set journal {}
    set parasitic_nets {}
    set pending [dict create]
    return
}

proc ::eco::commit {} {
    variable open
    variable journal
    variable parasitic_nets
    variable touched
    variable pending
    require_open
    set touched [dict merge $touched $pending]
    set open 0
    set journal {}
    set parasitic_nets {}
    set pending [dict create]
    return
}

proc ::eco::undo {} {
    variable open
    variable journal
    variable netlist_version
    variable parasitic_nets
    variable annotations
    variable pending
    require_open

    # Netlist and places first, newest edit first
    set netlist_version $::eco::begin_version
    set affected {}
    set reconnected {}
    foreach record [lreverse $journal] {
        set args [lassign $record kind]
        switch -- $kind {
            swap {
                lassign $args name master_name
                set inst [find_inst $name]
                set master [find_master $master_name]
                set trial_master [$inst getMaster]
                lappend affected {*}[inst_nets $inst]
                if {![$inst swapMaster $master]} { error "undo: cannot swap $name back to $master_name" }
                if {[needs_rebuild $trial_master $master]} { rebuild $name }
            }
            place {
                lassign $args name x y orient status
                set inst [find_inst $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus $status
            }
            connect {
                lassign $args path net
                set iterm [find_iterm $path]
                if {[$iterm getNet] ne "NULL"} {
                    lappend reconnected [[$iterm getNet] getName]
                    $iterm disconnect
                }
                if {$net ne ""} {
                    $iterm connect [find_net $net]
                    lappend reconnected $net
                }
            }
            connect_port {
                lassign $args port net
                set bterm [[block] findBTerm $port]
                lappend reconnected [[$bterm getNet] getName]
                $bterm disconnect
                if {$net ne ""} {
                    $bterm connect [find_net $net]
                    lappend reconnected $net
                }
            }
            create_inst {
                odb::dbInst_destroy [find_inst [lindex $args 0]]
            }
            create_net {
                odb::dbNet_destroy [find_net [lindex $args 0]]
            }
            default { error "undo: unknown journal record $kind" }
        }
    }

    # Annotations last, since a swap back drops them again. A connection change makes OpenSTA drop
    # the net's extracted network, so such a net, and one the trial annotated, reads its SPEF again.
    dict for {net before} $parasitic_nets {
        if {$before eq ""} {
            dict unset annotations $net
        } else {
            dict set annotations $net $before
        }
    }
    set extracted [concat [dict keys $parasitic_nets] $reconnected]
    foreach name [lsort -unique [concat $extracted $affected]] {
        if {[[block] findNet $name] eq "NULL"} continue
        if {[dict exists $annotations $name]} {
            apply_parasitics $name {*}[dict get $annotations $name]
        } elseif {$name in $extracted} {
            restore_extracted $name
        }
    }

    set open 0
    set journal {}
    set parasitic_nets {}
    set pending [dict create]
    return
}

proc ::eco::touch {net_names} {
    variable pending
    foreach name $net_names { dict set pending $name 1 }
}

# Signal pin shapes of two masters, compared pin by pin
proc ::eco::same_pins {first second} {
    foreach mterm [$first getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set other [$second findMTerm [$mterm getName]]
        if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} { return 0 }
    }
    return 1
}

proc ::eco::pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc ::eco::inst_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return $nets
}

# EDITS

proc ::eco::swap {name master_name} {
    variable journal
    require_open
    set inst [find_inst $name]
    set master [find_master $master_name]
    set old_master [$inst getMaster]
    set old [$old_master getName]
    if {$old eq $master_name} return
    if {![$inst swapMaster $master]} { error "cannot swap $name from $old to $master_name" }
    lappend journal [list swap $name $old]
    if {[needs_rebuild $old_master $master]} { set inst [rebuild $name] }
    if {![same_pins $old_master $master]} { touch [inst_nets $inst] }
    reannotate [inst_nets $inst]
    return
}

# OpenSTA swaps an equivalent cell by re-mapping only the arcs that leave its input pins, so an arc
# between two outputs (CON to SN of a half or full adder) would keep the old master's table. Such a
# cell is therefore made anew where a timer is loaded. The replay does not time, so it only swaps.
proc ::eco::needs_rebuild {old_master master} {
    variable timer
    if {!$timer} { return 0 }
    return [expr {[output_arc $old_master] || [output_arc $master]}]
}

proc ::eco::output_arc {master} {
    variable output_arcs
    set name [$master getName]
    if {![dict exists $output_arcs $name]} {
        set found 0
        set cell [sta::find_liberty_cell $name]
        if {$cell ne "NULL"} {
            foreach arc_set [$cell timing_arc_sets] {
                foreach arc [$arc_set timing_arcs] {
                    set from [$master findMTerm [[$arc from] name]]
                    if {$from ne "NULL" && [$from getIoType] eq "OUTPUT"} { set found 1 }
                }
            }
        }
        dict set output_arcs $name $found
    }
    return [dict get $output_arcs $name]
}

# The cell keeps its name, master, place, region and connections. Its pins leave the extracted
# networks of their nets when it is destroyed, so those nets read their SPEF sections again, after
# which the timer times the whole block at its next update. A net that the tool has touched keeps
# the tool's annotation, since its SPEF no longer fits it.
proc ::eco::rebuild {name} {
    variable extraction_command
    variable touched
    set inst [find_inst $name]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set source [$inst getSourceType]
    set dont_touch [$inst isDoNotTouch]
    set region [$inst getRegion]
    set module [$inst getModule]
    set links {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend links [[$iterm getMTerm] getName] [$iterm getNet] }
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create [block] $master $name $region 0 $module]
    if {$inst eq "NULL"} { error "cannot make $name again" }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    foreach {pin net} $links { [$inst findITerm $pin] connect $net }
    $inst setDoNotTouch $dont_touch

    set extracted {}
    foreach net [inst_nets $inst] {
        if {![dict exists $touched $net]} { lappend extracted $net }
    }
    if {[info exists extraction_command] && [llength $extracted]} { {*}$extraction_command $extracted }
    return $inst
}

# OpenSTA drops the pi model of a net when a load cell on it is replaced, so the tool's own
# annotation of each net on the cell is put back at once. An annotation that no longer covers the
# new cell's pin capacitance is left off; the master sends a fresh one in the same transaction.
proc ::eco::reannotate {net_names} {
    variable timer
    variable annotations
    if {!$timer} return
    foreach name [lsort -unique $net_names] {
        if {[dict exists $annotations $name]} {
            if {[catch { apply_parasitics $name {*}[dict get $annotations $name] } message]} {
                if {![string match "*below the pin capacitance*" $message]} { error $message }
            }
        }
    }
}

proc ::eco::move {name x y orient} {
    variable journal
    require_open
    set inst [find_inst $name]
    if {![string is integer -strict $x] || ![string is integer -strict $y]} { error "move $name: place $x $y is not in DBU" }
    lassign [$inst getLocation] old_x old_y
    lappend journal [list place $name $old_x $old_y [$inst getOrient] [$inst getPlacementStatus]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    touch [inst_nets $inst]
    return
}

proc ::eco::insert_buffer {name master_name net_name new_net_name loads x y orient} {
    variable journal
    variable netlist_version
    variable versions
    require_open
    set netlist_version [incr versions]
    set block [block]

    # Checks ahead of any change
    if {[$block findInst $name] ne "NULL"} { error "instance $name exists" }
    if {[$block findNet $new_net_name] ne "NULL"} { error "net $new_net_name exists" }
    set master [find_master $master_name]
    set net [find_net $net_name]
    set inputs [signal_mterms $master INPUT]
    set outputs [signal_mterms $master OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} { error "$master_name is not a buffer" }
    if {![llength $loads]} { error "insert $name: no loads" }
    if {![string is integer -strict $x] || ![string is integer -strict $y]} { error "insert $name: place $x $y is not in DBU" }
    set moved {}
    foreach load $loads {
        if {[string first / $load] < 0 && [set bterm [$block findBTerm $load]] ne "NULL"} {
            set term [list port $bterm]
        } else {
            set term [list pin [find_iterm $load]]
        }
        if {[[lindex $term 1] getNet] ne $net} { error "load $load is not on $net_name" }
        lappend moved $load $term
    }

    # New cell and net
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    lappend journal [list create_inst $name]
    set new_net [odb::dbNet_create $block $new_net_name]
    if {$new_net eq "NULL"} { error "cannot create net $new_net_name" }
    lappend journal [list create_net $new_net_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    connect_supplies $inst

    # Connections
    set input [$inst findITerm [[lindex $inputs 0] getName]]
    set output [$inst findITerm [[lindex $outputs 0] getName]]
    lappend journal [list connect $name/[[lindex $inputs 0] getName] ""]
    $input connect $net
    lappend journal [list connect $name/[[lindex $outputs 0] getName] ""]
    $output connect $new_net
    foreach {load term} $moved {
        lassign $term kind object
        if {$kind eq "port"} {
            lappend journal [list connect_port $load $net_name]
            $object disconnect
        } else {
            lappend journal [list connect $load $net_name]
            $object disconnect
        }
        $object connect $new_net
    }
    touch [list $net_name $new_net_name]
    return
}

# PARASITICS

# PI is {c_near r c_far} in fF and kohm and ELMORE is {pin delay_ps ...}. The replay has no timer, so
# there this does nothing.
proc ::eco::parasitics {net_name pi elmore} {
    variable timer
    variable parasitic_nets
    variable annotations
    require_open
    if {!$timer} return
    find_net $net_name
    if {[llength $pi] != 3} { error "parasitics $net_name: PI needs c_near r c_far" }
    if {[llength $elmore] % 2} { error "parasitics $net_name: ELMORE needs pin delay pairs" }
    if {![dict exists $parasitic_nets $net_name]} {
        dict set parasitic_nets $net_name [expr {[dict exists $annotations $net_name] ? [dict get $annotations $net_name] : ""}]
    }
    apply_parasitics $net_name $pi $elmore
    dict set annotations $net_name [list $pi $elmore]
    return
}

proc ::eco::driver_pin {net_name} {
    set net [sta::find_net $net_name]
    if {$net eq "NULL"} { error "timer has no net $net_name" }
    set drivers {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} { lappend drivers $pin }
    }
    $pins finish
    # A net driven by an input port has no driving instance pin; the port's own pin drives it
    if {[llength $drivers] == 0} {
        foreach port [get_ports -quiet -of_objects [get_nets $net_name]] {
            if {[get_property $port direction] in {input inout}} {
                lappend drivers [sta::find_pin [get_full_name $port]]
            }
        }
    }
    if {[llength $drivers] != 1} { error "net $net_name has [llength $drivers] drivers" }
    return [lindex $drivers 0]
}

# OpenSTA's pi model holds the pin capacitance too, and the timer ignores one below the net's pin
# capacitance without a word, so that is refused here.
proc ::eco::apply_parasitics {net_name pi elmore} {
    set driver [driver_pin $net_name]
    lassign $pi c_near resistance c_far
    foreach value [concat $pi [dict values $elmore]] {
        if {![string is double -strict $value] || $value < 0} { error "parasitics $net_name: bad value $value" }
    }
    set net [sta::find_net $net_name]
    set pin_cap [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
    if {$c_near + $c_far < $pin_cap - 1e-4} {
        error "parasitics $net_name: pi model of [expr {$c_near + $c_far}] fF is below the pin capacitance of $pin_cap fF"
    }
    # A top-level port's pin reports no net of its own, so ports are matched by name
    set ports [lmap port [get_ports -quiet -of_objects [get_nets $net_name]] { get_full_name $port }]
    set loads {}
    dict for {path delay} $elmore {
        set load [sta::find_pin $path]
        if {$load eq "NULL" || ([$load net] ne $net && $path ni $ports)} {
            error "parasitics $net_name: $path is no pin of the net"
        }
        lappend loads $load $delay
    }

    # Setting the pi model clears the Elmore delays, so these come after it.
    foreach edge {rise fall} {
        sta::set_pi_model_cmd $driver $edge all [expr {$c_near * 1e-15}] [expr {$resistance * 1e3}] [expr {$c_far * 1e-15}]
    }
    foreach {load delay} $loads {
        foreach edge {rise fall} {
            sta::set_elmore_cmd $driver $load $edge all [expr {$delay * 1e-12}]
        }
    }
}

# Returns the net to its extracted network, by the command that the worker sets
proc ::eco::restore_extracted {net_name} {
    variable restore_command
    if {[info exists restore_command]} { {*}$restore_command $net_name }
}
