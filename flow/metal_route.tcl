# ==============================================================
# metal_route.tcl
# Route of the changed nets among held wires
# ==============================================================

source flow/setup.tcl
source $::env(ECO_SETTINGS)

set dir [stage_dir edit]
read_def $dir/scratch.def

# Every other net is special metal here, so the router sees it as fixed
# and routes only the nets of the change, below the held masks.
set_routing_layers -signal [join $eco_signal_layers -]
global_route -congestion_report_file $dir/reports/congestion.rpt -verbose
detailed_route -output_drc $dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex $eco_signal_layers 0] -top_routing_layer [lindex $eco_signal_layers 1]

# Patches of held wires become special wires of even width, which can
# meet another held wire at an end of line. Those markers lie between
# held nets, which the splice does not take from here, so only markers
# with a changed net among their sources count.
# A branch starts on a pin that the held part of its net also reaches,
# so the marker between the two parts of one net does not count either.
set changed [split [string trim [exec cat $dir/changed_nets.txt]] \n]
set joined {}
foreach line [split [string trim [exec cat $dir/taps.txt]] \n] {
    set net [lindex $line 0]
    lappend changed eco_tap_$net
    lappend joined [lsort [list $net eco_tap_$net]]
}
set violations 0
set held 0
set same 0
foreach {type sources} [regexp -all -inline -line {^\s*srcs: (.*)$} [exec cat $dir/reports/route_drc.rpt]] {
    set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
    if {$nets in $joined} {
        incr same
    } elseif {[llength [lmap net $nets {expr {$net in $changed ? $net : [continue]}}]]} {
        incr violations
    } else {
        incr held
    }
}
puts "router violations: $violations on changed nets, $held between held nets, $same between the parts of a tapped net"
if {$violations > 0} {
    error "detailed routing of the change left $violations violations"
}
write_def $dir/routed.def
