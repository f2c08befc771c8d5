# ==============================================================
# floorplan.tcl
# Outline, macros, pins, keep-outs, taps and power grid
# ==============================================================

source flow/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_timing

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set bank_count [llength [get_cells -hierarchical -filter "ref_name == $bank_master"]]
set site_w   0.054
set row_h    0.270
if {[dict exists $core_sizes $bank_count]} {
    lassign [dict get $core_sizes $bank_count] core_w core_h
} else {
    set core_a [expr {($cell_area + $macro_area) / $utilization}]
    set core_h [expr {sqrt($core_a / $aspect_ratio)}]
    set core_w [expr {$aspect_ratio * $core_h}]
}
set core_w [expr {round($core_w / $site_w) * $site_w}]
set core_h [expr {round($core_h / $row_h) * $row_h}]
set die_w  [expr {$core_w + 2 * $core_margin}]
set die_h  [expr {$core_h + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_w}]
set core_y1 [expr {$core_margin + $core_h}]

# --------------------------------------------------------------
# Log banks
# --------------------------------------------------------------

# Banks go in pairs whose macros face each other over the pin channel.
# Pairs alternate between the north and the south row, west to east. The
# pins lie on the west edge of the macro, so the west macro of a pair is
# mirrored, and the south row is flipped. A core too low for two rows
# takes every pair in the south row across its full width, with the pin
# channels sharing what the banks leave. That row is flipped as well, so
# that the read data pins face the logic: with the clock pins on top,
# the read buses crowded the channel floors and missed setup by 56 ps.
set banks [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $bank_master"] {get_full_name $cell}]]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_w [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master_db getHeight] / double($dbu)}]
set pairs  [expr {[llength $banks] / 2}]
set two_rows [expr {$core_h - 2 * $bank_h >= $min_row_channel}]
if {$two_rows} {
    set row_start [expr {$core_x0 + $capture_width + $pair_gap}]
} else {
    set row_start $core_x0
    set spare_w [expr {$core_w - [llength $banks] * $bank_w - ($pairs - 1) * $pair_gap}]
    set pin_channel [expr {min($pin_channel, floor($spare_w / $pairs / $site_w) * $site_w)}]
    if {$pin_channel < $min_pin_channel || [llength $banks] % 2} {
        error "[llength $banks] banks do not fit one row of a [format %.1f $core_w] um core"
    }
}
set pair_w [expr {2 * $bank_w + $pin_channel}]
puts [format "%d banks in %s, pin channels of %.3f um" [llength $banks] \
    [expr {$two_rows ? "two rows" : "one row"}] $pin_channel]

# Places a macro and steps it inward by track pitches until it lies inside
# the core, since placement puts its pins on the M4 tracks.
proc place_inside {name x y orient} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
    set core  [[ord::get_db_block] getCoreArea]
    set inst  [[ord::get_db_block] findInst $name]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set box [$inst getBBox]
        if {[$box yMax] > [$core yMax]} {
            set y [expr {$y - $pitch}]
        } elseif {[$box yMin] < [$core yMin]} {
            set y [expr {$y + $pitch}]
        } else {
            return
        }
    }
    error "macro $name does not fit inside the core at ($x $y)"
}

set orient(north,west) MY
set orient(north,east) R0
set orient(south,west) R180
set orient(south,east) MX

for {set index 0} {$index < 2 * $pairs} {incr index} {
    set pair    [expr {$index / 2}]
    set side    [expr {$index % 2 ? "east" : "west"}]
    set row     [expr {$pair % 2 || !$two_rows ? "south" : "north"}]
    set column  [expr {$two_rows ? $pair / 2 : $pair}]
    set x [expr {$row_start + $column * ($pair_w + $pair_gap)}]
    if {$side eq "east"} {
        set x [expr {$x + $bank_w + $pin_channel}]
    }
    set y [expr {$row eq "north" ? $core_y1 - $bank_h : $core_y0}]
    place_inside [lindex $banks $index] $x $y $orient($row,$side)
}
set log_east [expr {$row_start + ($two_rows ? ($pairs + 1) / 2 : $pairs) * ($pair_w + $pair_gap)}]

# An unpaired bank goes into the east region, against the south edge.
if {[llength $banks] % 2} {
    set x [expr {$log_east + $pair_gap + $macro_keepout}]
    place_inside [lindex $banks end] $x $core_y0 MX
}

# --------------------------------------------------------------
# Hold buffer
# --------------------------------------------------------------

# The hold buffer sits in the east region below the register corner,
# close to the receive pins, with its pins facing west into the link logic.
set hold [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == $hold_master"] 0]]
set hold_master_db [[ord::get_db] findMaster $hold_master]
set hold_w [expr {[$hold_master_db getWidth] / double($dbu)}]
set hold_h [expr {[$hold_master_db getHeight] / double($dbu)}]
set x [expr {$core_x1 - $hold_east_gap - $hold_w}]
set y [expr {$core_y1 - $hold_north_gap - $hold_h}]
place_inside $hold $x $y R0

# --------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_keepout)}]
    set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_keepout)}]
    set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_keepout)}]
    set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_keepout)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}

# --------------------------------------------------------------
# Taps
# --------------------------------------------------------------

# Taps also end every row, so that the short rows beside the macros get one.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# --------------------------------------------------------------
# Pins
# --------------------------------------------------------------

# Places ports in list order from the low end of an edge, on tracks of
# the layer, evenly spaced between two coordinates along the edge.
proc place_edge_pins {ports edge layer from to} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set die    [[ord::get_db_block] getDieArea]
    set grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set width  [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    if {$edge in {west east}} {
        set origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
        set pitch  [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu)}]
    } else {
        set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
        set pitch  [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
    }
    set count [llength $ports]
    set step  [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along];                              set size [list $::pin_depth $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size [list $::pin_depth $width] }
            south { set location [list $along 0];                              set size [list $width $::pin_depth] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size [list $width $::pin_depth] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

proc insert_middle {list items} {
    set middle [expr {[llength $list] / 2}]
    return [linsert $list $middle {*}$items]
}

# Pins of the west and east edges stay clear of a macro row that reaches
# the edge, since their M4 stubs could not pass it.
proc edge_low {edge} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set low   [expr {$::core_y0 + $::pin_corner_gap}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set reach [expr {$edge eq "west" ? [$box xMin] / double($dbu) - $::core_x0 : $::core_x1 - [$box xMax] / double($dbu)}]
        if {$reach < $::macro_keepout && [$box yMin] / double($dbu) - $::core_y0 < $::macro_keepout} {
            set low [expr {max($low, [$box yMax] / double($dbu) + $::macro_keepout + $::pin_corner_gap)}]
        }
    }
    return $low
}

set high [expr {$core_y1 - $pin_corner_gap}]

# West edge, south to north, with the core clock and reset at mid edge
set west [insert_middle [lreverse [ports_of $west_pins]] $west_clock]
place_edge_pins $west west $pin_layer_ew [edge_low west] $high

# East edge, south to north: AXI master, PHY transmit, PHY receive with the
# receive clock and reset amid its data
set receive [insert_middle [ports_of [lindex $east_pins 0]] $east_clock]
set east [concat [ports_of [lindex $east_pins 2]] [ports_of [lindex $east_pins 1]] $receive]
place_edge_pins $east east $pin_layer_ew [edge_low east] $high

# North edge, east end: APB, fault, PCLK and its reset
set north [insert_middle [ports_of $north_pins] $north_clock]
place_edge_pins $north north $pin_layer_ns [expr {$core_x1 - $north_span}] [expr {$core_x1 - $pin_corner_gap}]

# South edge, under the capture region: scan and test
set south [ports_of $south_pins]
place_edge_pins $south south $pin_layer_ns {*}$south_span

# --------------------------------------------------------------
# Unit regions
# --------------------------------------------------------------

# The registers of a unit are held in a box of the core, and its logic
# follows them. Boxes follow the data flow: capture at the west pins, the
# framer at the transmit pins and the registers in the north-east corner
# above the hold buffer. The release is left free, since a box at the AXI
# master pins cost 170 ps on its table allocation paths.
proc pin_span {patterns} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set low  1e9
    set high -1e9
    foreach port [ports_of $patterns] {
        set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
        set low  [expr {min($low, [$box yMin] / double($dbu))}]
        set high [expr {max($high, [$box yMax] / double($dbu))}]
    }
    return [list $low $high]
}

proc unit_region {name patterns box} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach pattern $patterns {
        foreach cell [get_cells -filter "is_hierarchical == false" $pattern] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isSequential]} {
                $group addInst $inst
                incr count
            }
        }
    }
    puts "region $name holds $count registers"
}

# With one bank row the capture and link boxes stand above it.
set hold_box [[$block findInst $hold] getBBox]
if {$two_rows} {
    set east_x0 [expr {$log_east + $macro_keepout}]
    set unit_y0 $core_y0
} else {
    set east_x0 [expr {$core_x1 - $link_width}]
    set unit_y0 [expr {$core_y0 + $bank_h + $macro_keepout}]
}

unit_region capture [lindex $unit_registers 0] \
    [list $core_x0 $unit_y0 [expr {$core_x0 + $capture_width}] $core_y1]
lassign [pin_span phy_tx_*] low high
unit_region link [lindex $unit_registers 1] [list $east_x0 $low $core_x1 $high]
unit_region registers [lindex $unit_registers 2] \
    [list [expr {$core_x1 - $north_span}] [expr {[$hold_box yMax] / double($dbu) + $macro_keepout}] $core_x1 $core_y1]

# --------------------------------------------------------------
# Power grid
# --------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end]

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the cut spacing between M6 and M7 and
# between M8 and M9, so their cut pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# The SRAM supply pins are M4 bars across the macro, reached from the M5
# straps that pass over it.
define_pdn_grid -name macros -macro -cells [list $bank_master $hold_master] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# --------------------------------------------------------------
# Checks and results
# --------------------------------------------------------------

set dir [stage_dir floorplan]
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set util [open $dir/reports/outline.txt w]
puts $util [format "cell_area_um2   %.1f" $cell_area]
puts $util [format "macro_area_um2  %.1f" $macro_area]
puts $util [format "core_um         %.3f x %.3f" $core_w $core_h]
puts $util [format "utilization     %.4f" [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]]
close $util

save_stage floorplan
