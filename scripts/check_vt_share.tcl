# ==============================================================
# check_vt_share.tcl
# Share of SLVT cells among the standard cells
# ==============================================================

source flow/settings.tcl

set limit_pct 35.0

set def [expr {[info exists ::env(VT_DEF)] ? $::env(VT_DEF) : ""}]
if {$def eq "" || ![file isfile $def]} {
    puts "FAIL slvt_share: no layout at '$def'"
    exit 2
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef
read_def $def

# --------------------------------------------------------------
# Count by threshold voltage
# --------------------------------------------------------------

# Fill and decap cells (LEF class CORE SPACER), taps (CORE WELLTAP) and
# macros are left out. Tie cells count as standard cells.
set excluded {}
set count    {}
set unknown  {}
foreach vt $vts {
    dict set count $vt 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set class  [$master getType]
    if {[$master isBlock] || $class in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr excluded $class
        continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt] || ![dict exists $count $vt]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $vt
}

set total 0
dict for {vt cells} $count {
    incr total $cells
}
dict for {class cells} $excluded {
    puts [format "excluded %-14s %7d" $class $cells]
}
dict for {vt cells} $count {
    puts [format "%-23s %7d  %5.1f%%" ${vt}VT $cells [expr {$total ? 100.0 * $cells / $total : 0}]]
}

if {[llength $unknown]} {
    puts "FAIL slvt_share: [llength $unknown] cells of no known threshold voltage, such as [lindex $unknown 0]"
    exit 2
}
if {$total == 0} {
    puts "FAIL slvt_share: no standard cell in the layout"
    exit 1
}
set share   [expr {100.0 * [dict get $count SL] / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s slvt_share %.1f%% of %d standard cells are SLVT (at most %.0f%%)" $verdict $share $total $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
