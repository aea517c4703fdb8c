namespace eval q {
    variable started [clock milliseconds]
    variable divider /
    variable here [file dirname [file normalize [info script]]]
}

# JSON

proc q::str {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t \b \\b \f \\f} $text]\""
}

# Seconds to ps, with OpenSTA's infinite slack as null
proc q::ps {seconds} {
    if {![string is double -strict $seconds] || abs($seconds) > 1e10} { return null }
    return [format %.4f [expr {$seconds * 1e12}]]
}

proc q::ff {farads} {
    if {![string is double -strict $farads] || abs($farads) > 1e10} { return null }
    return [format %.5f [expr {$farads * 1e15}]]
}

proc q::object {pairs} {
    set parts {}
    foreach {key value} $pairs { lappend parts "[str $key]: $value" }
    return "{[join $parts {, }]}"
}

proc q::sequence {items} {
    return "\[[join $items {, }]\]"
}

# OpenROAD's own stdout channel garbles lines longer than about 4 kB, so replies go through a channel
# of their own on the same file.
proc q::reply {status payload} {
    variable out
    if {![info exists out]} {
        set out [open /dev/stdout w]
        fconfigure $out -translation lf -encoding utf-8 -buffering full
    }
    catch {flush stdout}
    puts $out "\n@@teco $status $payload"
    flush $out
}

# INPUTS

proc q::setting {name args} {
    if {[info exists ::env($name)]} { return $::env($name) }
    if {[llength $args]} { return [lindex $args 0] }
    error "worker: environment variable $name is not set"
}

proc q::read_parasitics {path} {
    variable divider
    # A flat layout's names may hold slashes, and the writer then says so with another divider.
    set stream [open $path r]
    set divider /
    while {[gets $stream line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
}

proc q::load {} {
    variable odb [setting TECO_ODB]
    variable libraries [setting TECO_LIBERTY]
    variable sdc_files [setting TECO_SDC]
    variable spef [setting TECO_SPEF]
    variable mode [setting TECO_MODE]
    variable corner [setting TECO_CORNER]
    variable fillers [setting TECO_FILLERS {}]
    variable removed 0

    uplevel #0 [list source [file join $q::here eco.tcl]]

    # LIBERTY AND DATABASE
    suppress_message STA 1212
    foreach library $libraries { read_liberty $library }
    read_db $odb

    # FILLERS
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach glob $fillers {
            if {[string match $glob $master]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }

    # PARASITICS AND CONSTRAINTS
    # As the sign-off timer does, parasitics are read ahead of the SDC, so that latencies which it measures
    # count the wires, and again after it for the nets it loads, because a load set there does not reach
    # nets reduced before.
    read_parasitics $spef
    set ::clock_tree_built 1
    set role [expr {[regexp -nocase {ss|slow|wc} $corner] ? "slow" : [regexp -nocase {ff|fast|bc} $corner] ? "fast" : "typical"}]
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
        set ::$name $value
        set ::env($name) $value
    }
    # A latency on a pin is a request to the tree builder, which sign-off ignores too.
    rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} { ::sta::real_clock_latency_cmd $clock $pin {*}$args }
    }
    # A load on a supply port crashes the timer, and 'get_ports *' holds them. Every other load is
    # noted, for the second read.
    variable loaded_ports {}
    variable loaded_nets {}
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        rename ::sta::set_$command ::sta::real_$command
        proc ::sta::set_$command {port args} [format {
            if {[sta::port_direction $port] ni {power ground}} {
                lappend ::q::loaded_ports $port
                ::sta::real_%s $port {*}$args
            }
        } $command]
    }
    rename ::sta::set_port_ext_fanout_cmd ::sta::real_port_ext_fanout_cmd
    proc ::sta::set_port_ext_fanout_cmd {port args} {
        lappend ::q::loaded_ports $port
        ::sta::real_port_ext_fanout_cmd $port {*}$args
    }
    rename ::sta::set_net_wire_cap ::sta::real_net_wire_cap
    proc ::sta::set_net_wire_cap {net args} {
        lappend ::q::loaded_nets $net
        ::sta::real_net_wire_cap $net {*}$args
    }
    set here [pwd]
    foreach file $sdc_files {
        cd [file dirname [file normalize $file]]
        uplevel #0 [list source [file normalize $file]]
    }
    cd $here
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} { set_propagated_clock $clock }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_loaded_parasitics

    set_cmd_units -time ps -capacitance fF -resistance kohm
    set ::eco::timer 1
    set ::eco::restore_command q::restore_extracted
    set ::eco::extraction_command q::read_sections
    sta::worst_slack_cmd max
}

# SPEF RESTORE
# OpenSTA has no command to drop a pi model, so an undo that must return a net to its extraction reads
# that net's section of the SPEF again, with only the name map entries that the section uses.

# The master can send each net's extracted reduction back itself, which spares the timer a full
# update after every read_spef of an undo.
proc q::master_restores {} {
    unset -nocomplain ::eco::restore_command
    return {}
}

proc q::restore_extracted {net_name} {
    read_sections [list $net_name]
    return
}

# The SDC's loads reach a net's reduction only when its parasitics are read after them. Only the nets
# that the SDC loaded read their SPEF sections again, which leaves every other net's delays in place
# for the update; should one of them have no section of its own, the whole SPEF is read again.
proc q::read_loaded_parasitics {} {
    variable spef
    variable loaded_ports
    variable loaded_nets
    set names {}
    foreach port $loaded_ports {
        set bterm [[ord::get_db_block] findBTerm [sta::get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        lappend names [[$bterm getNet] getName]
    }
    foreach net $loaded_nets { lappend names [name $net] }
    set names [lsort -unique $names]
    if {![llength $names]} return
    if {[read_sections $names] != [llength $names]} { read_parasitics $spef }
}

# Reads the SPEF sections of the named nets, in one file; returns how many were found.
proc q::read_sections {net_names} {
    variable spef
    variable spef_sections
    variable spef_map
    variable spef_head
    variable spef_ports
    variable divider
    if {![info exists spef_sections]} { index_parasitics }
    set stream [open $spef r]
    fconfigure $stream -translation binary
    set body ""
    set found 0
    foreach net_name $net_names {
        set key [string map {\\ {}} $net_name]
        if {![dict exists $spef_sections $key]} continue
        lassign [dict get $spef_sections $key] start end
        seek $stream $start
        append body [read $stream [expr {$end - $start}]]
        incr found
    }
    close $stream
    if {!$found} { return 0 }

    set used {}
    foreach index [lsort -unique [regexp -all -inline {\*[0-9]+} $body]] {
        if {[dict exists $spef_map $index]} { lappend used "$index [dict get $spef_map $index]" }
    }
    set path [file join [temporary_folder] restore.spef]
    set out [open $path w]
    fconfigure $out -translation binary
    puts -nonewline $out $spef_head
    if {[llength $used]} { puts -nonewline $out "*NAME_MAP\n[join $used \n]\n\n" }
    puts -nonewline $out $spef_ports
    puts -nonewline $out $body
    close $out
    sta::set_path_divider $divider
    read_spef $path
    sta::set_path_divider /
    return $found
}

proc q::temporary_folder {} {
    variable folder
    if {![info exists folder]} {
        set root [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
        set folder [file join $root teco-worker-[pid]]
        file mkdir $folder
    }
    return $folder
}

# Offsets of every *D_NET section by net name, the name map, and the header and port sections.
proc q::index_parasitics {} {
    variable spef
    variable spef_sections [dict create]
    variable spef_map [dict create]
    variable spef_head ""
    variable spef_ports ""
    set stream [open $spef r]
    fconfigure $stream -translation binary
    set text [read $stream]
    close $stream

    set first [string first "\n*D_NET " $text]
    if {$first < 0} { error "$spef holds no *D_NET" }
    set header [string range $text 0 $first]
    set map_at [string first "*NAME_MAP" $header]
    set ports_at [string first "*PORTS" $header]
    if {$map_at >= 0} {
        set spef_head [string range $header 0 [expr {$map_at - 1}]]
        set map_end [expr {$ports_at > $map_at ? $ports_at : [string length $header]}]
        foreach {- index name} [regexp -all -inline -line {^(\*[0-9]+)\s+(\S+)} [string range $header $map_at $map_end-1]] {
            dict set spef_map $index $name
        }
        if {$ports_at > $map_at} { set spef_ports [string range $header $ports_at end] }
    } else {
        set spef_head $header
    }

    set starts [regexp -all -indices -inline {\n\*D_NET } $text]
    set count [llength $starts]
    for {set at 0} {$at < $count} {incr at} {
        set start [expr {[lindex $starts $at 0] + 1}]
        set end [expr {$at + 1 < $count ? [lindex $starts $at+1 0] + 1 : [string length $text]}]
        set line_end [string first "\n" $text $start]
        set name [lindex [split [string range $text $start $line_end-1]] 1]
        if {[dict exists $spef_map $name]} { set name [dict get $spef_map $name] }
        dict set spef_sections [string map {\\ {}} $name] [list $start $end]
    }
}

# NAMES

# Names as the database spells them, which is how the dump and the eco:: commands name things.
# The timer drops the escapes of a bus bit in an instance or net name, and accepts either spelling.
proc q::name {object} {
    if {[string match *_p_Pin $object] && ![$object is_top_level_port]} {
        set iterm [sta::sta_to_db_pin $object]
        if {$iterm ne "NULL"} { return [$iterm getName] }
    } elseif {[string match *_p_Net $object]} {
        set net [sta::sta_to_db_net $object]
        if {$net ne "NULL"} { return [$net getName] }
    }
    return [sta::get_full_name $object]
}

proc q::report_name {label} {
    set pin [sta::find_pin $label]
    if {$pin eq "NULL"} { return $label }
    return [name $pin]
}

proc q::find_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { error "no pin $name" }
    return $pin
}

proc q::find_net {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL"} { error "no net $name" }
    return $net
}

proc q::cell_name {pin} {
    if {[$pin is_top_level_port]} { return null }
    return [str [[[$pin instance] cell] name]]
}

proc q::side {kind} {
    switch -- $kind {
        setup { return max }
        hold { return min }
    }
    error "kind must be setup or hold, not $kind"
}

# Property values are in the command units, ps and fF; an unconstrained pin gives null.
proc q::property {object name} {
    set value [sta::get_property $object $name]
    if {![string is double -strict $value] || abs($value) > 1e20} { return null }
    return [format %.4f $value]
}

proc q::update {} {
    sta::worst_slack_cmd max
}

# The timer's view of a net. A tool annotation counts by its pi model, which holds the pin capacitance
# too; an extracted net by its pin and wire capacitance.
proc q::net_capacitance {net} {
    set scene [sta::cmd_scene]
    set pin_cap [$net pin_capacitance $scene max]
    set wire_cap [$net wire_capacitance $scene max]
    set total [$net capacitance $scene max]
    set tool [dict exists $::eco::annotations [name $net]]
    set drivers {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} { lappend drivers $pin }
    }
    $pins finish
    set pi null
    if {[llength $drivers] == 1} {
        set model [sta::find_pi_elmore [lindex $drivers 0] rise max]
        if {[llength $model] == 3} {
            lassign $model c_near resistance c_far
            if {$tool && $c_near + $c_far >= $pin_cap * 0.999} {
                set total [expr {$c_near + $c_far}]
                set wire_cap [expr {$total - $pin_cap}]
            }
            set pi [sequence [list [ff $c_near] [format %.6f [expr {$resistance / 1e3}]] [ff $c_far]]]
        }
    }
    return [object [list total_ff [ff $total] pin_ff [ff $pin_cap] wire_ff [ff $wire_cap] pi $pi \
        source [str [expr {$tool ? "tool" : "extracted"}]] drivers [llength $drivers]]]
}

proc q::summary {} {
    set pairs {}
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    lappend pairs wns_ps [ps [expr {min(0.0, $setup)}]] tns_ps [ps [sta::total_negative_slack_cmd max]]
    lappend pairs worst_setup_ps [ps $setup]
    lappend pairs hold_wns_ps [ps [expr {min(0.0, $hold)}]] hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
    lappend pairs worst_hold_ps [ps $hold]
    lappend pairs setup_violations [sta::endpoint_violation_count max]
    lappend pairs hold_violations [sta::endpoint_violation_count min]
    # sta::max_fanout_violation_count crashes in CheckFanouts::check, so every count comes from the reports.
    foreach {key check} {slew_violations max_slew cap_violations max_capacitance fanout_violations max_fanout} {
        lappend pairs $key [llength [drv_checks $check]]
    }
    lappend pairs mode [str $::q::mode] corner [str $::q::corner]
    return [object $pairs]
}

# Pins over a limit: {pin limit value slack}, in ps, fF or a count.
proc q::drv_checks {check {guard 0}} {
    if {$guard > 0} { return [guarded_checks $check $guard] }
    sta::redirect_string_begin
    report_check_types -$check -violators -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            lappend found [list [report_name $pin] $limit $value $slack]
        }
    }
    return $found
}

# Pins within the guard of their limit, a share of it, those over it included. The timer lists
# violators only, or the worst pins by slack, so the listing grows until its last pin has a slack
# of at least the guard times the largest limit listed. The timer's listing costs more than a
# full one from about 4,000 pins, so each check starts from the size that sufficed last time.
proc q::guarded_checks {check guard} {
    variable listing_sizes
    set count 64
    if {[info exists listing_sizes($check)]} { set count $listing_sizes($check) }
    while 1 {
        sta::redirect_string_begin
        report_check_types -$check -max_count $count -no_line_splits -digits 6
        set text [sta::redirect_string_end]
        set rows {}
        set largest 0.0
        set last 0.0
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\((?:MET|VIOLATED)\)} $line -> pin limit value slack]} {
                lappend rows [list $pin $limit $value $slack]
                set largest [expr {max($largest, $limit)}]
                set last $slack
            }
        }
        if {[llength $rows] < $count || $last >= $guard * $largest} break
        set count [expr {2 * $count}]
    }
    set found {}
    set needed 0
    foreach row $rows {
        lassign $row pin limit value slack
        if {$slack < $guard * $largest} { incr needed }
        if {$slack < $guard * $limit} { lappend found [list [report_name $pin] $limit $value $slack] }
    }
    set listing_sizes($check) [expr {max(64, $needed + $needed / 2)}]
    return $found
}

# Times are in ps and capacitance in fF throughout.
proc q::endpoints {kind limit} {
    set side [side $kind]
    update
    set rows {}
    foreach pin [sta::endpoints] {
        set slack [sta::get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        lappend rows [list $slack [name $pin]]
    }
    set rows [lsort -real -index 0 [lsort -index 1 $rows]]
    if {$limit > 0} { set rows [lrange $rows 0 [expr {$limit - 1}]] }
    set items [lmap row $rows { object [list pin [str [lindex $row 1]] slack [format %.4f [lindex $row 0]]] }]
    return [object [list kind [str $kind] endpoints [sequence $items]]]
}

# Limit, value and slack of each pin of a net for one check: {pin {limit value slack}}.
proc q::net_checks {net check} {
    sta::redirect_string_begin
    report_check_types -$check -net [name $net] -max_count 100000 -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set found [dict create]
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+(-?[0-9.eE+-]+)\s+\((?:MET|VIOLATED)\)} $line -> pin limit value slack]} {
            dict set found [report_name $pin] [list $limit $value $slack]
        }
    }
    return $found
}

# With drv_only, slack is left out, which spares the timer its required times.
proc q::pins {names {what all}} {
    # Arrivals must be current before any edit deletes a cell, or the timer crashes later
    update
    set scene [sta::cmd_scene]
    set checks [dict create]
    set items {}
    foreach name $names {
        set pin [find_pin $name]
        set net [$pin net]
        set slacks [expr {$what eq "drv_only" ? {setup null hold null} : [list setup [property $pin slack_max] hold [property $pin slack_min]]}]
        set pairs [list {*}$slacks \
            cell [cell_name $pin] net [expr {$net eq "NULL" ? "null" : [str [name $net]]}] \
            dir [str [sta::pin_direction $pin]]]
        foreach {key check} {slew max_slew cap max_capacitance fanout max_fanout} {
            set value null
            set limit null
            if {$net ne "NULL"} {
                if {![dict exists $checks $net $check]} { dict set checks $net $check [net_checks $net $check] }
                set rows [dict get $checks $net $check]
                set label [name $pin]
                if {[dict exists $rows $label]} { lassign [dict get $rows $label] limit value }
            }
            if {$key eq "slew" && $value eq "null"} { set value [property $pin slew_max] }
            lappend pairs $key $value ${key}_limit $limit
        }
        set port [$pin liberty_port]
        if {$port ne "NULL" && [$pin is_load]} {
            lappend pairs pin_cap [ff [$port capacitance $scene max]]
        }
        lappend items $name [object $pairs]
    }
    return [object [list pins [object $items]]]
}

proc q::paths {name kind count} {
    set side [side $kind]
    update
    set pin [find_pin $name]
    set ends [sta::find_timing_paths -through [list $pin] -path_delay $side -group_path_count $count \
        -endpoint_path_count $count -unique_paths_to_endpoint]
    set paths {}
    foreach end $ends {
        set points {}
        foreach point [sta::get_property $end points] {
            set at [sta::get_property $point pin]
            lappend points [object [list pin [str [name $at]] cell [cell_name $at] \
                arrival [property $point arrival] edge [str [expr {[$point edge] eq "^" ? "rise" : "fall"}]] \
                dir [str [sta::pin_direction $at]] slew [property $at slew_$side]]]
        }
        set start [sta::get_property $end startpoint]
        lappend paths [object [list slack [ps [$end slack]] endpoint [str [name [$end pin]]] \
            startpoint [str [name $start]] points [sequence $points]]]
    }
    return [object [list pin [str $name] kind [str $kind] paths [sequence $paths]]]
}

# With a guard, slew and capacitance pins within that share of their limit count as well.
proc q::drv {{guard 0}} {
    update
    set items {}
    foreach {key check share} [list slew max_slew $guard cap max_capacitance $guard fanout max_fanout 0] {
        foreach row [drv_checks $check $share] {
            lassign $row pin limit value slack
            lappend items [object [list kind [str $key] pin [str $pin] limit $limit value $value slack $slack]]
        }
    }
    return [object [list drv [sequence $items]]]
}

# Endpoints in the fan-out of the pins, the pins themselves included where they are endpoints.
# The fan-out of a pin changes only with connections, so it is kept by the name of the connection
# state, both for the state a transaction began in, which an undo returns to, and for the present one.
proc q::cone {names} {
    variable fanout
    variable fanout_versions
    update
    set version $::eco::netlist_version
    set keep [list $version]
    if {$::eco::open} { lappend keep $::eco::begin_version }
    if {![info exists fanout_versions]} { set fanout_versions {} }
    foreach old $fanout_versions {
        if {$old ni $keep} { array unset fanout "$old,*" }
    }
    set fanout_versions [lsort -unique -integer $keep]
    set endpoints {}
    foreach name $names {
        if {![info exists fanout($version,$name)]} {
            set fanout($version,$name) [get_fanout -from [find_pin $name] -endpoints_only -flat]
        }
        lappend endpoints {*}$fanout($version,$name)
    }
    set items {}
    foreach pin [lsort -unique $endpoints] {
        lappend items [name $pin] [object [list setup [property $pin slack_max] hold [property $pin slack_min]]]
    }
    return [object [list endpoints [object $items]]]
}

# Output pins of every cell whose worst setup slack is below the guard: the failing cone.
proc q::survey {guard} {
    update
    set items {}
    foreach inst [get_cells *] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_driver]} continue
            set slack [sta::get_property $pin slack_max]
            if {![string is double -strict $slack] || abs($slack) > 1e20 || $slack >= $guard} continue
            lappend items [name $pin] [format %.4f $slack]
        }
        $pins finish
    }
    return [object [list pins [object $items]]]
}

# Slacks, arrivals, slews and load of cells' output pins, with the arrival and slew of each input,
# so that the master can take a stage delay from either the latest input or the clock pin.
proc q::cells {names} {
    update
    set scene [sta::cmd_scene]
    set items {}
    foreach name $names {
        set pin [find_pin $name]
        set net [$pin net]
        set load null
        if {$net ne "NULL"} { set load [ff [$net capacitance $scene max]] }
        set inputs {}
        set pins [[$pin instance] pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {![$other is_load] || [$other is_pwr_gnd]} continue
            lappend inputs [$other port_name] [object [list \
                late [late_arrival $other] early [early_arrival $other] slew [property $other slew_max]]]
        }
        $pins finish
        lappend items $name [object [list setup [property $pin slack_max] hold [property $pin slack_min] \
            late [late_arrival $pin] early [early_arrival $pin] slew [property $pin slew_max] load $load \
            inputs [object $inputs]]]
    }
    return [object [list cells [object $items]]]
}

# Leakage of the whole block and of its macros, in W. design_power gives internal, switching,
# leakage and total for the block, then for each group in the order of report_power.
proc q::leakage {} {
    update
    set power [sta::design_power [sta::cmd_scene]]
    return [object [list total [format %.6e [lindex $power 2]] macro [format %.6e [lindex $power 18]]]]
}

proc q::late_arrival {pin} {
    set values [lmap edge {rise fall} { property $pin arrival_max_$edge }]
    set values [lsearch -all -inline -not $values null]
    if {![llength $values]} { return null }
    return [tcl::mathfunc::max {*}$values]
}

proc q::early_arrival {pin} {
    set values [lmap edge {rise fall} { property $pin arrival_min_$edge }]
    set values [lsearch -all -inline -not $values null]
    if {![llength $values]} { return null }
    return [tcl::mathfunc::min {*}$values]
}

proc q::netcap {names} {
    update
    set totals {}
    set details {}
    foreach name $names {
        set detail [net_capacitance [find_net $name]]
        regexp {"total_ff": ([^,]+),} $detail -> total
        lappend totals $name $total
        lappend details $name $detail
    }
    return [object [list nets [object $totals] detail [object $details]]]
}

# The touched nets lose their wires first, since those no longer reach the pins.
proc q::write_def {path} {
    set stripped 0
    dict for {name -} $::eco::touched {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
    ::write_def $path
    return [object [list path [str $path] stripped $stripped]]
}

proc q::touched {} {
    return [object [list nets [sequence [lmap name [lsort [dict keys $::eco::touched]] { str $name }]]]]
}

proc q::write_db {path} {
    ::write_db $path
    return [object [list path [str $path]]]
}

proc q::quit {} {
    variable quitting 1
    return {{"bye": true}}
}

# PROTOCOL

proc q::payload {result} {
    if {$result eq ""} { return "{}" }
    if {[string match "\{\"*" $result] || $result eq "{}"} { return $result }
    return [object [list value [str $result]]]
}

proc q::serve {} {
    variable quitting 0
    fconfigure stdin -translation auto -encoding utf-8
    fconfigure stdout -encoding utf-8
    while {[gets stdin line] >= 0} {
        if {[string trim $line] eq ""} continue
        if {[catch {uplevel #0 $line} result]} {
            puts stderr $::errorInfo
            reply err [object [list message [str $result]]]
        } else {
            reply ok [payload $result]
        }
        if {$quitting} break
    }
}

# MAIN

if {[info exists ::env(TECO_ODB)] && ![info exists ::teco_no_main]} {
    if {[catch {q::load} message]} {
        puts stderr $::errorInfo
        q::reply err [q::object [list message [q::str $message] stage [q::str load]]]
        exit 1
    }
    q::reply ok [q::object [list loaded true seconds [format %.2f [expr {([clock milliseconds] - $q::started) / 1000.0}]] \
        fillers_removed $q::removed mode [q::str $q::mode] corner [q::str $q::corner]]]
    q::serve
    if {[info exists q::folder]} { file delete -force $q::folder }
    exit 0
}
