# ==============================================================
# handoff.tcl
# Abstract LEF and netlists for integration
# ==============================================================

source flow/setup.tcl

set run     $::env(HANDOFF_RUN)
set handoff build/handoff
set view    $design
if {[info exists ::env(HANDOFF_DIR)]} {
    set handoff $::env(HANDOFF_DIR)
}
if {[info exists ::env(HANDOFF_VIEW)]} {
    set view $::env(HANDOFF_VIEW)
}
file mkdir $handoff/work

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Netlists
# --------------------------------------------------------------

# write_verilog names the module after the database's block. The
# derivative's database keeps the RTL's top name, so its netlists are
# renamed after writing.
proc write_netlist {file args} {
    write_verilog {*}$args $file
    if {$::view eq $::design} return
    set handle [open $file r]
    set text [read $handle]
    close $handle
    if {[regsub -all -line "^module $::design \\(" $text "module $::view (" text] != 1} {
        error "handoff: $file holds no single module $::design"
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

set physical [concat $fill_cells [list $tap_master]]
write_netlist $handoff/$view.v -remove_cells $physical
write_netlist $handoff/$view.pg.v -include_pwr_gnd

# --------------------------------------------------------------
# Abstract
# --------------------------------------------------------------

# The abstract of the layout tool closes every layer over the whole die,
# the mesh layers too, and has the supply pins on M9 only. The signal
# pins are kept from it. The supply pins get every strap of the mesh, and
# only the signal layers below the mesh stay closed, so that the top can
# join the mesh and route between its straps.
write_abstract_lef -bloat_occupied_layers $handoff/work/abstract.lef

proc microns {value} {
    set text [format %.4f [expr {$value / double($::dbu)}]]
    return [string trimright [string trimright $text 0] .]
}

proc rect {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

set handle [open $handoff/work/abstract.lef r]
set abstract [split [read $handle] \n]
close $handle

set header {}
set signal_pins {}
set pin ""
set named 0
foreach line $abstract {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set text {}
    }
    if {$pin eq ""} {
        if {[regexp {^  OBS} $line]} break
        if {$line eq "MACRO $design"} {
            set line "MACRO $view"
            incr named
        } elseif {[regsub "^  FOREIGN $design " $line "  FOREIGN $view " line]} {
            incr named
        }
        lappend header $line
        continue
    }
    lappend text $line
    if {$line eq "  END $pin"} {
        if {![regexp {USE (POWER|GROUND)} [join $text]]} {
            lappend signal_pins {*}$text
        }
        set pin ""
    }
}
if {[llength $signal_pins] == 0} {
    error "handoff: $handoff/work/abstract.lef holds no signal pin"
}
if {$named != 2} {
    error "handoff: $handoff/work/abstract.lef names no MACRO and FOREIGN $design"
}

set supply_level [[$tech findLayer [lindex $supply_layers 0]] getRoutingLevel]
set closed_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
        lappend closed_layers [$layer getName]
    }
}

set supply_pins {}
foreach net [$block getNets] {
    set use [$net getSigType]
    if {$use ni {POWER GROUND}} continue
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $supply_layers} {
                dict lappend shapes $layer "        [rect $box]"
            }
        }
    }
    if {[dict size $shapes] != [llength $supply_layers]} {
        error "handoff: $use net [$net getName] has straps on [dict keys $shapes], not on $supply_layers"
    }
    lappend supply_pins "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
        lappend supply_pins "      LAYER $layer ;" {*}[dict get $shapes $layer]
    }
    lappend supply_pins "    END" "  END [$net getName]"
}

set die [$block getDieArea]
set obstructions [list "  OBS"]
foreach layer $closed_layers {
    lappend obstructions "    LAYER $layer ;" "     [rect $die]"
}
lappend obstructions "  END"

set handle [open $handoff/$view.lef w]
puts $handle "# Abstract of $view, routed layout of run $run"
puts $handle [join [concat $header $signal_pins $supply_pins $obstructions [list "END $view" "END LIBRARY"]] \n]
close $handle
