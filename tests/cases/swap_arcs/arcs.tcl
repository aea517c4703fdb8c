namespace eval swap_arcs {}

proc swap_arcs::str {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# LIBRARY CELLS
# One list per cell: name, library, whether it is a register or latch, and its signal pins with
# their directions.
proc swap_arcs::cells {} {
    set found {}
    foreach cell [get_lib_cells */*] {
        set pins {}
        foreach port [get_lib_pins -of_objects $cell] {
            if {[$port is_pwr_gnd]} continue
            lappend pins [get_name $port] [get_property $port direction]
        }
        set register 0
        foreach arc_set [$cell timing_arc_sets] {
            if {[$arc_set role] in {"Reg Clk to Q" "Latch D to Q" "Latch En to Q"}} { set register 1 }
        }
        lappend found [list [get_name $cell] [get_name [$cell liberty_library]] $register $pins]
    }
    return $found
}

# INSTANCE ARCS
# Every timing arc of the named instances as one JSON object, keyed by instance, pins, condition,
# sense and transitions. Each arc gives the cell its table belongs to, the delay the timing graph
# holds, and the delay and slew that the delay calculator reports from the arc's table, late and
# early, in ps.
proc swap_arcs::arcs {names} {
    sta::worst_slack_cmd max
    set scene [sta::cmd_scene]
    set items {}
    foreach name $names {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} { error "no instance $name" }
        foreach edge [sta::instance_edges $inst] {
            if {[$edge role] eq "wire"} continue
            set from [[$edge from_pin] port_name]
            set to [[$edge to_pin] port_name]
            foreach arc [$edge timing_arcs] {
                set key [join [list $name $from $to [$edge cond] [$edge sense] [$arc from_edge_name] [$arc to_edge_name]] |]
                set pairs [list "\"table_cell\": [str [get_name [[$arc from] cell]]]" "\"role\": [str [$edge role]]"]
                foreach side {max min} {
                    lappend pairs "\"graph_$side\": [format %.6f [expr {[$edge arc_delay $arc $scene $side] * 1e12}]]"
                    set text [sta::report_delay_calc_cmd $edge $arc $scene $side 6]
                    foreach {- label value} [regexp -all -inline -line {^(Delay|Check|Slew) = (\S+)$} $text] {
                        lappend pairs "\"[string tolower $label]_$side\": [format %.6f $value]"
                    }
                }
                lappend items "[str $key]: {[join $pairs {, }]}"
            }
        }
    }
    return "{[join $items {, }]}"
}
