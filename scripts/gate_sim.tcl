# ==============================================================
# gate_sim.tcl
# Shared steps of the netlist simulation checks
# ==============================================================

set script_dir [file dirname [file normalize [info script]]]

proc fail {check reason} {
    puts "FAIL $check: $reason"
    exit 2
}

proc require_file {check label path} {
    if {$path eq "" || ![file isfile $path]} {
        fail $check "no $label at '$path'"
    }
}

# Builds the cell models, writes the file list and runs the testbench
# under a time limit. Prints the testbench's own lines that match
# show_pattern and returns 0 on a pass, 1 on a failure found by the
# testbench and 2 when the run could not finish.
proc run_gate_sim {check top netlist bench plusargs dir limit show_pattern} {
    if {![info exists ::env(GATE_SIM)] || ![file executable $::env(GATE_SIM)]} {
        fail $check "GATE_SIM does not name the simulator wrapper"
    }
    file mkdir $dir
    set cells $dir/cells/asap7_cells.v
    if {[catch {exec tclsh $::script_dir/gate_cells.tcl $cells} message]} {
        fail $check "cell models not built: $message"
    }

    set handle [open $dir/files.f w]
    puts $handle "+incdir+tests"
    puts $handle $cells
    foreach model [lsort [glob sim/macros/*.sv]] {
        puts $handle $model
    }
    puts $handle $netlist
    puts $handle $bench
    close $handle

    set log $dir/$top.log
    set status 0
    if {[catch {exec timeout $limit $::env(GATE_SIM) $dir/files.f $top {*}$plusargs > $log 2>@1} message options]} {
        set code [lindex [dict get $options -errorcode] 0]
        set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    }

    set handle [open $log r]
    set lines [split [read $handle] \n]
    close $handle
    set verdicts {}
    foreach line $lines {
        if {[regexp "^(PASS|FAIL) $check\\M" $line -> verdict]} {
            lappend verdicts $verdict
            puts $line
        } elseif {[regexp $show_pattern $line]} {
            puts $line
        }
    }

    if {$status == 124} {
        puts "FAIL $check: the simulation ran past $limit s, see $log"
        return 2
    }
    if {$verdicts eq {PASS} && $status == 0} {
        return 0
    }
    if {"FAIL" in $verdicts} {
        return 1
    }
    puts [join [lrange $lines end-15 end] \n]
    puts "FAIL $check: the simulation ended with exit $status and without one PASS line, see $log"
    return 2
}
