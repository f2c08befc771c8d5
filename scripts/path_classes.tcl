# ==============================================================
# path_classes.tcl
# Worst setup path of each class of paths at the slow corner
# ==============================================================

# Run by the layout tool with FLOW_CORNER=slow, PATHS_STAGE (a stage of
# the build, FLOW_BUILD for another build), PATHS_SPEF (its parasitics,
# or "none" for the placement's estimate), PATHS_SDC (the functional
# constraints of a speed grade) and PATHS_REPORT (the output). The
# classes follow the pipelines of the implementation plan; a class that
# matches no path is an error.
source flow/setup.tcl

set stage  $::env(PATHS_STAGE)
set spef   $::env(PATHS_SPEF)
set sdc    $::env(PATHS_SDC)
set output $::env(PATHS_REPORT)

set database $build_dir/$stage/$design.odb
foreach file [concat $database $sdc [expr {$spef eq "none" ? {} : $spef}]] {
    if {![file readable $file]} {
        error "path classes: $file is missing"
    }
}
if {[dict keys $lib_corners] ne "slow"} {
    error "path classes: the slow corner alone must be loaded, not [dict keys $lib_corners]"
}

read_db $database
source $platform/setRC.tcl
if {$spef eq "none"} {
    estimate_parasitics -placement
} else {
    read_spef $spef
    set ::clock_tree_built 1
}
read_constraints $sdc -mode func
set_dont_use $::dont_use

proc registers {pattern} {
    get_cells -hierarchical -filter "is_sequential == true" $pattern
}
proc inputs {pattern} {
    get_ports -filter "direction == input" $pattern
}
proc outputs {pattern} {
    get_ports -filter "direction == output" $pattern
}
set banks [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
set hold  [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set gates [lmap gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {get_pins [get_full_name $gate]/ENA}]

# Class, then the options of find_timing_paths that select it
set classes [list \
    "s_axi inputs"                [list -from [inputs s_axi_*]] \
    "m_axi inputs"                [list -from [inputs m_axi_*]] \
    "phy_rx inputs (CLK_LRX)"     [list -from [inputs phy_rx_*]] \
    "s_axi outputs"               [list -to [outputs s_axi_*]] \
    "m_axi outputs"               [list -to [outputs m_axi_*]] \
    "phy_tx outputs"              [list -to [outputs phy_tx_*]] \
    "regional gate enables"       [list -to $gates] \
    "capture registers"           [list -from [registers *] -to [registers u_capture.*]] \
    "into the log banks"          [list -to $banks] \
    "log bank reads"              [list -from $banks] \
    "into the hold buffer"        [list -to $hold] \
    "hold buffer reads"           [list -from $hold] \
    "compare registers"           [list -from [registers *] -to [registers u_compare.*]] \
    "retire registers"            [list -from [registers *] -to [registers u_retire.*]] \
    "log store registers"         [list -from [registers *] -to [registers u_log_store.*]] \
    "link transmit registers"     [list -from [registers *] -to [registers u_link_tx.*]] \
    "receive dispatch and hold"   [list -from [registers *] -to [registers {u_rx_dispatch.* u_hold_buffer.*}]] \
    "fault monitor registers"     [list -from [registers *] -to [registers u_fault_monitor.*]] \
    "link receive (CLK_LRX)"      [list -from [registers {u_link_rx.* u_rx_fifo.*}] -to [registers {u_link_rx.* u_rx_fifo.*}]] \
]

set handle [open $output w]
puts $handle "# Worst setup path of each class at SS, stage $stage, constraints $sdc"
puts $handle [format "%-28s %9s  %s" class slack_ps path]
foreach {class options} $classes {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
    if {[llength $paths] == 0} {
        error "path classes: no path in class '$class'"
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set from [get_full_name [get_property $worst startpoint]]
    set to   [get_full_name [get_property $worst endpoint]]
    puts $handle [format "%-28s %9.1f  %s -> %s" $class [get_property $worst slack] $from $to]
}
close $handle
puts "path classes written to $output"
