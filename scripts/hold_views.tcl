# ==============================================================
# hold_views.tcl
# Hold slack of every endpoint in the views that the flow repairs on
# ==============================================================

# Loads the database of one stage at one corner (FLOW_CORNER) in one
# mode (VIEW_MODE, func or shift) and writes the worst hold slack of each
# endpoint, in ps, for each wire view that a repair of the flow works
# on: the placement estimate (clock stage), the global route estimate
# (route stage) and the layout tool's extraction of the routed wires
# (ECO stage). A later comparison with the sign-off's own slacks gives
# the difference between views by class of endpoint, from which the hold
# margins of the flow are set (implementation plan, section 16).
#
#   FLOW_CORNER=fast VIEW_MODE=shift VIEW_STAGE=eco VIEW_SPEF=F.spef \
#   VIEW_OUT=F.tsv VIEW_LIMIT=40 <layout tool> scripts/hold_views.tcl
#
# Only endpoints under VIEW_LIMIT ps of hold slack in at least one view
# are kept. A view that gives no endpoint, or a missing parasitics file,
# stops the script with an error.

source flow/setup.tcl

foreach name {VIEW_MODE VIEW_STAGE VIEW_SPEF VIEW_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set mode  $::env(VIEW_MODE)
set limit [expr {[info exists ::env(VIEW_LIMIT)] ? $::env(VIEW_LIMIT) : 40.0}]
if {![file exists $::env(VIEW_SPEF)]} {
    error "$::env(VIEW_SPEF) is missing"
}

load_stage $::env(VIEW_STAGE)
set ::clock_tree_built 1

proc read_mode {} {
    if {$::mode eq "func"} {
        read_timing
    } elseif {$::mode eq "shift"} {
        read_constraints constraints/shift.sdc
        set_dont_use $::dont_use
        source $::platform/setRC.tcl
        set_layer_rc -layer M8 -resistance $::m8_resistance
        set_layer_rc -layer M9 -resistance $::m9_resistance
    } else {
        error "VIEW_MODE must be func or shift, not $::mode"
    }
}

# Worst hold slack of each endpoint, as a dict of pin name to ps
proc endpoint_slacks {} {
    set slacks {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
        set pin   [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    if {[dict size $slacks] == 0} {
        error "no hold endpoint was timed"
    }
    return $slacks
}

set views {}

# Placement estimate, as the clock stage repairs on it
read_mode
estimate_parasitics -placement
dict set views placement [endpoint_slacks]

# Global route estimate, as the route stage repairs on it
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route
estimate_parasitics -global_routing
dict set views global [endpoint_slacks]

# The layout tool's extraction of the routed wires, as the ECO stage
# times
read_spef $::env(VIEW_SPEF)
read_mode
dict set views extracted [endpoint_slacks]

set handle [open $::env(VIEW_OUT) w]
puts $handle "pin\tplacement\tglobal\textracted"
set kept 0
dict for {pin extracted} [dict get $views extracted] {
    set row [list $pin]
    set least 1e9
    foreach view {placement global extracted} {
        if {[dict exists $views $view $pin]} {
            set value [dict get $views $view $pin]
            lappend row [format %.2f $value]
            set least [expr {min($least, $value)}]
        } else {
            lappend row -
        }
    }
    if {$least < $limit} {
        puts $handle [join $row \t]
        incr kept
    }
}
close $handle
puts "hold views: $kept endpoints under $limit ps in $::env(VIEW_OUT)"
