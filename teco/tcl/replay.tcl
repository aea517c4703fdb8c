namespace eval replay {
    variable here [file dirname [file normalize [info script]]]
}

proc replay::setting {name} {
    if {![info exists ::env($name)]} { error "replay: environment variable $name is not set" }
    return $::env($name)
}

proc replay::run {} {
    variable here
    set odb [setting TECO_ODB]
    set changes [setting TECO_CHANGES]
    set out [setting TECO_OUT]
    set fillers [expr {[info exists ::env(TECO_FILLERS)] ? $::env(TECO_FILLERS) : {}}]

    uplevel #0 [list source [file join $here eco.tcl]]
    read_db $odb

    # FILLERS
    set removed 0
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

    # CHANGES
    set stream [open $changes r]
    set first [gets $stream]
    close $stream
    if {$first ne "# teco change list"} { error "$changes: first line is not \"# teco change list\"" }
    uplevel #0 [list source $changes]
    if {$::eco::open} { error "$changes: transaction $::eco::id is never committed" }

    write_db $out
    puts "replay: $removed fillers removed, [llength [[ord::get_db_block] getInsts]] instances written to $out"
}

if {[catch {replay::run} message]} {
    puts stderr "replay: $message"
    puts stderr $::errorInfo
    exit 1
}
exit 0
