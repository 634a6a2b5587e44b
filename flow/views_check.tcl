source [file dirname [info script]]/common.tcl

set top $::env(TOP)
set views $::env(VIEWS_DIR)
set corners $::env(VIEW_CORNERS)

proc compare {view names expected {more {}}} {
    set missing [lmap name $expected { expr {$name in $names ? [continue] : $name} }]
    set extra [lmap name $names { expr {$name in $expected ? [continue] : $name} }]
    if {[llength $missing] || [llength $extra]} {
        fail "$view: [llength $missing] ports missing ([lrange $missing 0 4]),\
            [llength $extra] unknown ([lrange $extra 0 4])"
    }
    puts "views $view: [join [list "[llength $names] pins" {*}$more] {, }]"
}

# abstract
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_lef $views/$top.lef
set abstract [[ord::get_db] findMaster $top]
if {$abstract eq "NULL" || ![$abstract isBlock]} {
    fail "$views/$top.lef holds no block named $top"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
    } elseif {![llength [$mterm getMPins]]} {
        fail "$views/$top.lef: pin [$mterm getName] has no shape"
    } else {
        lappend lef_pins [$mterm getName]
    }
}
if {[llength $lef_supplies] < 2} {
    fail "$views/$top.lef: supply pins [list $lef_supplies], expected power and ground"
}

# timing models, each beside its own corner's cells
define_corners {*}$corners
foreach corner $corners role $::env(VIEW_ROLES) {
    foreach lib $::env([string toupper $role]_LIBS) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $views/${top}_$corner.lib
}

# netlist
read_verilog $views/$top.v
link_design $top
set ports [lmap port [get_ports *] { get_full_name $port }]
puts "views netlist $top.v: [llength $ports] ports, [llength [get_cells *]] cells"
compare "abstract $top.lef" $lef_pins $ports
foreach corner $corners {
    set model [get_lib_cells -quiet ${top}_$corner/$top]
    if {![llength $model]} {
        fail "${top}_$corner.lib holds no cell $top"
    }
    set lib_pins [lmap pin [get_lib_pins ${top}_$corner/$top/*] { get_name $pin }]
    set arcs [llength [get_timing_edges -of_objects $model]]
    if {!$arcs} {
        fail "${top}_$corner.lib has no timing arcs"
    }
    compare "model ${top}_$corner.lib" $lib_pins $ports [list "$arcs arc sets"]
}

# pin order
set channel [open $views/${top}_pin_order.txt]
set ordered {}
foreach line [split [read $channel] "\n"] {
    if {[string match "  *" $line]} {
        lappend ordered [lindex $line 0]
    }
}
close $channel
if {[llength $ordered] != [llength [lsort -unique $ordered]]} {
    fail "${top}_pin_order.txt lists a pin twice"
}
compare "pin order ${top}_pin_order.txt" $ordered $ports

# parasitics
# Each file is read on a freshly linked netlist, so that no other file fills its gaps.
# Adder cells leave some outputs without a load and without a wire, so only nets with
# a load must be annotated.
foreach corner $corners {
    link_design $top
    read_spef $views/${top}_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} {
            set driver [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net]} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        fail "${top}_$corner.spef: [llength $unannotated] loaded nets lack parasitics, such as [lrange $unannotated 0 4]"
    }
    puts "views parasitics ${top}_$corner.spef: every loaded net annotated"
}

# constraints as used
foreach mode {func shift} {
    set_mode $mode
    read_constraints $views/${top}_$mode.sdc
    puts "views constraints ${top}_$mode.sdc: [llength [all_clocks]] clocks"
}

# netlist for lvs, linked last because it defines the same module again
read_verilog $views/${top}_lvs.v
link_design $top
puts "views netlist ${top}_lvs.v: [llength [get_cells *]] cells"
