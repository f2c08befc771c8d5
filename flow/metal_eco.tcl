# ==============================================================
# metal_eco.tcl
# Spare cell connections on the final database
# ==============================================================

source flow/setup.tcl
source $::env(ECO_SETTINGS)

read_db $::env(ECO_START)
set dir   [stage_dir edit]
set block [ord::get_db_block]

# --------------------------------------------------------------
# Connections
# --------------------------------------------------------------

# The spares and their tie nets are dont_touch, which also refuses a new
# connection, so the mark is lifted for the edit and set again after it.
set changed {}
set marked  {}
foreach {name pin net_name} $eco_connections {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "metal ECO: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal ECO: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "ECO net $net_name created"
    }
    set old [$iterm getNet]
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed [$old getName] $old
    }
    $iterm connect $net
    dict set changed $net_name $net
    puts "ECO $name/$pin: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}
foreach object [lsort -unique $marked] {
    $object setDoNotTouch 1
}

# --------------------------------------------------------------
# Wires of the changed nets
# --------------------------------------------------------------

# Every changed net is routed again from its pins, apart from the tapped
# nets, which keep their wires and get a branch. A net that is left with
# a single pin would be an open end of wire, which the change must not
# leave.
set tapped [dict create]
foreach {net_name target_inst target_pin} $eco_taps {
    set pins {}
    foreach {name pin connected} $eco_connections {
        if {$connected eq $net_name} {
            lappend pins "$name $pin"
        }
    }
    dict set tapped $net_name [list "$target_inst $target_pin" {*}$pins]
    set changed [dict remove $changed $net_name]
}
set handle [open $dir/taps.txt w]
dict for {net_name pins} $tapped {
    puts $handle "$net_name [join $pins { }]"
}
close $handle

set names [lsort [dict keys $changed]]
foreach name $names {
    set net [dict get $changed $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        error "metal ECO: net $name is left with one pin"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
}
set handle [open $dir/changed_nets.txt w]
puts $handle [join $names \n]
close $handle
puts "ECO changed nets [llength $names], tapped nets [dict size $tapped]"

write_def $dir/$design.def
