#!/usr/bin/env tclsh
# ==============================================================
# gate_cells.tcl
# Cell models for gate-level simulation of netlists
# ==============================================================

# tclsh scripts/gate_cells.tcl OUTPUT.v

if {[llength $argv] != 1} {
    puts stderr "usage: gate_cells.tcl OUTPUT.v"
    exit 2
}
set output [lindex $argv 0]
set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell

set sources [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*_RVT_*.v]]
if {[llength $sources] != 5} {
    puts stderr "gate_cells: expected the five RVT model files in $kit_dir, found [llength $sources]"
    exit 2
}

# The kit ships models of the RVT cells only. The LVT and SLVT cells have
# the same function, so each model is repeated under their names.
#
# Flops and latches get 10 ps from clock to output. A flop behind clock
# buffers or a gate then cannot take the new output of a flop on the
# trunk, whatever order a simulator gives the zero-delay edges.
set text ""
foreach source $sources {
    set handle [open $source r]
    set model [read $handle]
    close $handle
    if {[string match *SEQ* [file tail $source]]} {
        set model [regsub -all -line {^(\s*)buf (\(QN?, int_fwire_IQN?\));} $model {\1buf #0.010 \2;}]
    }
    foreach vt {R L SL} {
        append text [regsub -all {_ASAP7_75t_R\M} $model _ASAP7_75t_$vt] "\n"
    }
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
