proc fail {message} {
    puts stderr "FAIL: $message"
    exit 1
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc read_libraries {{corners {}}} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {![llength $corners]} {
        foreach lib $::env(SLOW_LIBS) {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_wire_parasitics {} {
    source $::env(RC_TCL)
    # the platform leaves M8 and M9 without resistance, which stops drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {name {corners {}}} {
    read_libraries $corners
    read_db $::env(RESULTS)/$name.odb
    set_wire_parasitics
}

proc save_stage {name} {
    write_db $::env(RESULTS)/$name.odb
}

proc report_file {name} {
    file mkdir $::env(RESULTS)/reports
    return $::env(RESULTS)/reports/$name
}

# Both modes in one session: func takes the scenes of define_corners, shift gets its own
# for each corner loaded. Read again after the tree, so that the port budgets follow it.
proc read_modes {{corners {slow fast}}} {
    set_mode func
    read_constraints $::env(SDC_FUNC)
    set first [expr {"shift" ni [get_modes]}]
    set_mode shift
    if {$first} {
        foreach corner $corners {
            define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIBS)
        }
    }
    read_constraints $::env(SDC_SHIFT)
    set_mode func
}

# Every name in the SDC must match something, so the object queries are wrapped while
# the file is read and a pattern that matches nothing stops the stage. Queries made
# inside procs, such as the port budget procedure, are left alone.
namespace eval ::constraints {
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    variable unmatched {}
}

proc ::constraints::checked {query args} {
    variable unmatched
    set result [::constraints::original_$query {*}$args]
    if {[info level] != $::constraints::base + 1 || "-quiet" in $args || "-of_objects" in $args} {
        return $result
    }
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    foreach pattern $patterns {
        if {[llength [::constraints::original_$query -quiet {*}$options $pattern]] == 0} {
            lappend unmatched "$query $pattern"
        }
    }
    return $result
}

proc read_constraints {file} {
    set ::constraints::unmatched {}
    set ::constraints::base [info level]
    foreach query $::constraints::queries {
        rename ::$query ::constraints::original_$query
        interp alias {} ::$query {} ::constraints::checked $query
    }
    set status [catch {source $file} message]
    foreach query $::constraints::queries {
        interp alias {} ::$query {}
        rename ::constraints::original_$query ::$query
    }
    if {$status} {
        fail "$file: $message"
    }
    if {[llength $::constraints::unmatched]} {
        fail "$file: nothing matches [join $::constraints::unmatched {, }]"
    }
}
