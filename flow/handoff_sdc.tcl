# ==============================================================
# handoff_sdc.tcl
# Stand-alone constraints and clock figures of one corner
# ==============================================================

source flow/setup.tcl

set corner [dict keys $lib_corners]
if {[llength $corner] != 1} {
    error "handoff: load one corner with FLOW_CORNER, not $corner"
}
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
define_shift_scenes
source $platform/setRC.tcl
read_spef $build_dir/final/$design.spef
set ::clock_tree_built 1
read_timing
read_shift_mode

# --------------------------------------------------------------
# Clock arrivals and insertion delays
# --------------------------------------------------------------

# The sign-off constraints count each port budget from one register near
# the mean clock arrival, late for maximum and early for minimum delays.
# That register and its arrivals are taken as the sign-off takes them,
# with this corner alone loaded. A pin property would give the latest
# arrival of both modes, so each arrival is read in its mode's scene.
proc arrival {pin clock scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) " $text -> early late] ||
        ![string is double -strict $early] || ![string is double -strict $late]} {
        error "handoff: no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

set arrivals  {}
set insertion {}
foreach {mode scene} [list func $corner shift shift_$corner] {
    set_mode $mode
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[llength $reference] != 4} {
            error "handoff: $name has no register near its mean arrival"
        }
        set pin [lindex $reference 3]
        dict set arrivals $mode $name [list [get_full_name $pin] {*}[arrival $pin $name $scene]]

        set port [lindex [arrival [lindex [get_property $clock sources] 0] $name $scene] 1]
        set leaves [lmap pin [all_registers -clock $clock -clock_pins] {
            expr {[lindex [arrival $pin $name $scene] 1] - $port}
        }]
        dict set insertion $name [list [llength $leaves] \
            [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves] [mean_clock_arrival $name]]
    }
}
set_mode func

with_output_to_variable power {
    report_power -scene $corner -format json -digits 4
}
if {![regexp {"Total": \{[^\}]*"leakage": ([-+.0-9eE]+)} $power -> leakage]} {
    error "handoff: no leakage in the power report of $corner"
}

set handle [open $handoff/work/figures.$corner.tcl w]
puts $handle [list set arrivals $arrivals]
puts $handle [list set insertion $insertion]
puts $handle [list set leakage_watts $leakage]
close $handle

# --------------------------------------------------------------
# Stand-alone constraints
# --------------------------------------------------------------

proc file_text {file} {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    regsub {^(#[^\n]*\n)+\n*} $text {} text
    return $text
}

# The project's constraints are copied command by command. The common
# file is taken in, the block that waits for the clock tree keeps its
# propagated branch, and each port budget gets the reference arrival as
# a number in place of the register.
proc standalone_sdc {file arrivals} {
    set output {}
    set command ""
    set referenced {}
    foreach line [split [file_text $file] \n] {
        append command $line \n
        if {![info complete $command]} continue
        set text [string trimright $command \n]
        set command ""

        if {[regexp {^\s*source\s+(constraints/\S+)$} $text -> included]} {
            lappend output [string trimright [standalone_sdc $included $arrivals] \n]
        } elseif {[regexp {^\s*source\s+/opt/signoff/} $text]} {
            lappend output "# Clock arrival at the register nearest the mean arrival of each clock,"
            lappend output "# early and late, in ps at $::process on the routed layout of run $::run."
            lappend output "# The port budgets below count from it."
            dict for {clock figures} $arrivals {
                lassign $figures pin early late
                lappend output "" "# $clock at $pin"
                lappend output [format "set %-24s %7.1f" arrival_early($clock) $early]
                lappend output [format "set %-24s %7.1f" arrival_late($clock) $late]
            }
        } elseif {[regexp {^if \{\[info exists ::clock_tree_built\]} $text]} {
            if {[llength $text] != 5 || [lindex $text 3] ne "else"} {
                error "handoff: $file: cannot resolve '[lindex [split $text \n] 0]'"
            }
            set body [string trim [lindex $text 2] \n]
            regsub -all -line {^    } $body {} body
            lappend output $body
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
            if {![dict exists $arrivals $clock]} {
                error "handoff: $file: no arrival of $clock"
            }
            dict set referenced $variable $clock
        } elseif {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\[expr \{[^\}]*\}\]|\S+)\s+(\S+)$} \
                       $text -> delay variable side value target]} {
            if {![dict exists $referenced $variable]} {
                error "handoff: $file: \$$variable is no clock arrival in '$text'"
            }
            set clock [dict get $referenced $variable]
            regexp {^\[expr \{(.*)\}\]$} $value -> value
            set arrival [expr {$side eq "max" ? "late" : "early"}]
            set sign "+"
            if {$delay eq "set_output_delay"} {
                set arrival [expr {$side eq "max" ? "early" : "late"}]
                set sign "-"
            }
            lappend output [format "%-16s -clock %s -%s %s %s" $delay $clock $side \
                "\[expr {$value $sign \$arrival_${arrival}($clock)}\]" $target]
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|^\s*source\s} $text]} {
            error "handoff: $file: '$text' cannot stand alone"
        } else {
            foreach variable [dict keys $referenced] {
                if {[string first "\$$variable" $text] >= 0} {
                    error "handoff: $file: '$text' cannot stand alone"
                }
            }
            lappend output $text
        }
    }
    if {[string trim $command] ne ""} {
        error "handoff: $file ends inside a command"
    }
    return [join $output \n]
}

proc write_file {file title source text} {
    set handle [open $file w]
    puts $handle "# [string repeat = 62]"
    puts $handle "# [file tail $file]"
    puts $handle "# $title"
    puts $handle "# [string repeat = 62]"
    puts $handle ""
    puts $handle "# Written by flow/handoff_sdc.tcl from $source"
    puts $handle "# on the routed layout of run $::run. It sources no other file."
    puts $handle ""
    puts $handle $text
    close $handle
}

set process [dict get $corners $corner]
# The functional mode of each speed grade: func at 1,200 MHz, the grade
# of the layout, and func_1066 at 1,066 MHz. Both take the clock
# arrivals of the functional mode.
foreach {name mode title} {
    func      func  "Functional mode, 1,200 MHz grade"
    func_1066 func  "Functional mode, 1,066 MHz grade"
    shift     shift "Scan shift mode"
} {
    set text [standalone_sdc constraints/$name.sdc [dict get $arrivals $mode]]
    write_file $handoff/$view.$name.$corner.sdc "$title at $process, for integration" constraints/$name.sdc $text

    # The timing view and its model check read the functional constraints
    # without input drivers, whose delay would otherwise count into every
    # arc of the view.
    if {$mode eq "func"} {
        regsub -all -line {^\s*set_driving_cell\s.*$\n?} $text {} text
        write_file $handoff/work/$name.$corner.sdc "$title at $process, without input drivers" constraints/$name.sdc $text
    }
}
