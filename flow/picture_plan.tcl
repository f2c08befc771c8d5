# ==============================================================
# picture_plan.tcl
# Plan picture of macros, unit regions and clock trunk
# ==============================================================

source flow/settings.tcl

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

# Input and output
foreach name {PICTURE_DEF PICTURE_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL picture: $name is not set"
        exit 1
    }
}
set input  $::env(PICTURE_DEF)
set output [file normalize $::env(PICTURE_PNG)]
if {![file isfile $input]} {
    puts "FAIL picture: $input is missing"
    exit 1
}

# Kit and layout
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef
read_def $input

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# --------------------------------------------------------------
# Macros, clock trunk and gates
# --------------------------------------------------------------

set trunk_pattern clock_trunk_*
set gate_pattern  *_gate*
set gate_masters  ICG*

set macros      {}
set trunk_cells {}
set gates       {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {[string match $trunk_pattern $name]} {
        lappend trunk_cells $inst
    } elseif {[string match $gate_pattern $name] && [string match $gate_masters [[$inst getMaster] getName]]} {
        lappend gates $name
    }
}

# Nets driven by or driving a trunk buffer
set trunk_nets {}
foreach inst $trunk_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend trunk_nets [$net getName]
        }
    }
}
set trunk_nets [lsort -unique $trunk_nets]

# Routed layout
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

puts "picture: [llength $macros] macros, [llength [$block getRegions]] regions,\
    [llength $trunk_cells] trunk buffers on [llength $trunk_nets] nets, [llength $gates] clock gates"

# --------------------------------------------------------------
# View
# --------------------------------------------------------------

# Highlight groups of the GUI, whose colours are fixed: 0 green, 1 yellow,
# 2 cyan, 3 magenta, 4 red, 5 dark green, 6 dark magenta, 7 blue
set region_groups  {0 2 3 5 6}
set gate_group     1
set trunk_group    4
set macro_group    7
set label_size     11
set trunk_label    "CLK_CORE trunk"

# The GUI leaves out cells less than a pixel high, which every standard
# cell is at this width, so the lowest signal layer stands in for them,
# dimmed. A layout without routes shows only the registers of the regions.
set wiring_layers  {M2}
set wiring_color   #2a2a2a

# Display controls
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}]
set options {}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
        set shown [expr {[$layer getName] in $wiring_layers}]
        lappend options -display_option [list Layers/[$layer getName] $shown]
    }
}
foreach {control shown} {
    Nets/Power                      false
    Nets/Ground                     false
    Instances/Physical/Fill\ cell   false
    Instances/Physical/Welltap      false
    Instances/Physical/Endcap       false
    Misc/Instances/Names            false
    Misc/Instances/Pins             false
    Misc/Regions                    true
    Blockages/Placement             false
    Blockages/Routing               false
} {
    lappend options -display_option [list $control $shown]
}

# Die with a legend strip below it
set die    [$block getDieArea]
set x0     [expr {[$die xMin] / $dbu}]
set x1     [expr {[$die xMax] / $dbu}]
set y0     [expr {[$die yMin] / $dbu}]
set y1     [expr {[$die yMax] / $dbu}]
set legend [expr {$y0 - 0.05 * ($y1 - $y0)}]
lappend options -area [list $x0 $legend $x1 $y1]

# Legend of what the layout holds
set legend_entries {}
if {[llength $macros] > 0} {
    lappend legend_entries macros #8080ff
}
if {[llength $trunk_nets] > 0} {
    lappend legend_entries $trunk_label red
}
if {[llength $gates] > 0} {
    lappend legend_entries "clock gates" yellow
}
if {$routed} {
    lappend legend_entries "[join $wiring_layers /] wiring" gray
}

# --------------------------------------------------------------
# Picture
# --------------------------------------------------------------

# Highlights and labels need the GUI, which runs the block below
# offscreen and returns.
gui::show {
    # Dimmed wiring
    foreach layer $wiring_layers {
        gui::set_display_controls Layers/$layer color $wiring_color
    }

    # Macros by bank or unit name
    foreach inst $macros {
        gui::highlight_inst [$inst getName] $macro_group
        set label [string map {\\ {}} [$inst getName]]
        if {![regexp {g_(\w+\[\d+\])} $label -> label]} {
            regexp {^u_([^.]+)} $label -> label
        }
        set box [$inst getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
            $label center white $label_size
    }

    # Unit regions with their registers
    foreach region [$block getRegions] group $region_groups {
        if {$region eq ""} {
            break
        }
        select -type Region -name [$region getName] -highlight $group
        set box [lindex [$region getBoundaries] 0]
        gui::add_label [expr {[$box xMin] / $dbu + 1}] [expr {[$box yMax] / $dbu - 1}] \
            [$region getName] "top left" white $label_size
    }

    # Trunk and gates
    foreach name $trunk_nets {
        gui::highlight_net $name $trunk_group
    }
    foreach inst $trunk_cells {
        gui::highlight_inst [$inst getName] $trunk_group
    }
    foreach name $gates {
        gui::highlight_inst $name $gate_group
    }

    # The trunk is named above its second buffer from the west, clear of
    # the mux at the west edge.
    if {[llength $trunk_cells] > 0} {
        set west [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $trunk_cells]
        set box [[lindex $west [expr {min(1, [llength $west] - 1)}]] getBBox]
        gui::add_label [expr {[$box xMin] / $dbu}] [expr {[$box yMax] / $dbu + 2.5}] $trunk_label "bottom left" red $label_size
    }

    # Legend entries stand about 8 pixels to a character apart.
    set x [expr {$x0 + 1}]
    set pitch [expr {8.0 * ($x1 - $x0) / $width}]
    foreach {text color} $legend_entries {
        gui::add_label $x [expr {($legend + $y0) / 2}] $text "left center" $color $label_size
        set x [expr {$x + ([string length $text] + 4) * $pitch}]
    }

    save_image -width $width {*}$options $output
} false

puts "picture: $output"
