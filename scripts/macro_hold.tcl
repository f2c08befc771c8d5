# ==============================================================
# macro_hold.tcl
# SRAM input pins behind hold buffers
# ==============================================================

# MACRO_HOLD_STAGE names the stage (default final) of the build that
# FLOW_BUILD gives, MACRO_HOLD_REPORT the output.
source flow/setup.tcl

set stage  [expr {[info exists ::env(MACRO_HOLD_STAGE)] ? $::env(MACRO_HOLD_STAGE) : "final"}]
set report $::env(MACRO_HOLD_REPORT)
set database $build_dir/$stage/$design.odb
if {![file exists $database]} {
    error "macro_hold: $database is missing"
}
read_db $database

# A hold buffer is a cell of the hold list that the repair named hold*.
proc is_hold_buffer {inst} {
    expr {[string match hold* [$inst getName]] &&
          [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}] in
          [lmap cell $::hold_cells {regsub {_ASAP7_75t_[A-Z]+$} $cell {}}]}
}

set handle [open $report w]
puts $handle [format "%-44s %-18s %6s %6s %6s" macro master inputs held chain]
set total_pins 0
set total_held 0
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set inputs 0
    set held 0
    set longest 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr inputs
        set depth 0
        while {1} {
            set driver NULL
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "NULL" || ![is_hold_buffer $driver]} break
            incr depth
            set net [[$driver findITerm A] getNet]
        }
        if {$depth} {
            incr held
            set longest [expr {max($longest, $depth)}]
        }
    }
    puts $handle [format "%-44s %-18s %6d %6d %6d" [$inst getName] [[$inst getMaster] getName] $inputs $held $longest]
    incr total_pins $inputs
    incr total_held $held
}
if {!$macros} {
    error "macro_hold: no macro in $database"
}
puts $handle [format "total: %d of %d macro input pins behind hold buffers, in %d macros" $total_held $total_pins $macros]
close $handle
puts "wrote $report"
