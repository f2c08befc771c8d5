# ==============================================================
# check_enable_depth.tcl
# Gates from the west valids to the capture gate's enable
# ==============================================================

source flow/settings.tcl

set limit  3
set gate   u_capture_gate.u_icg
set valids {s_axi_awvalid s_axi_wvalid}

set def [expr {[info exists ::env(DEPTH_DEF)] ? $::env(DEPTH_DEF) : ""}]
if {$def eq "" || ![file isfile $def]} {
    puts "FAIL enable_depth: no layout at '$def'"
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

set block [ord::get_db_block]

# Buffers and inverters that the layout adds keep the function, so they
# are counted apart from the logic gates that the limit is about.
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

# Longest chain of logic gates and of all cells from each valid port to
# a net, going back from the net through combinational cells. Registers
# and other ports end a branch.
proc depth_from_valids {net} {
    global memo valids
    if {[dict exists $memo [$net getName]]} {
        return [dict get $memo [$net getName]]
    }
    dict set memo [$net getName] {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getName] in $valids} {
            dict set found [$bterm getName] {0 0}
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} continue
        set step [expr {[is_buffer $inst] ? 0 : 1}]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            dict for {port levels} [depth_from_valids [$input getNet]] {
                lassign $levels logic cells
                set logic [expr {$logic + $step}]
                set cells [expr {$cells + 1}]
                if {[dict exists $found $port]} {
                    lassign [dict get $found $port] old_logic old_cells
                    set logic [expr {max($logic, $old_logic)}]
                    set cells [expr {max($cells, $old_cells)}]
                }
                dict set found $port [list $logic $cells]
            }
        }
    }
    dict set memo [$net getName] $found
    return $found
}

set inst [$block findInst $gate]
if {$inst eq "NULL"} {
    puts "FAIL enable_depth: no instance $gate in $def"
    exit 2
}
set enable [$inst findITerm ENA]
if {[$enable getNet] eq "NULL"} {
    puts "FAIL enable_depth: $gate/ENA is not connected"
    exit 2
}
set memo {}
set depths [depth_from_valids [$enable getNet]]

set failed 0
puts [format "%-16s %6s %6s" port gates cells]
foreach port $valids {
    if {![dict exists $depths $port]} {
        puts "FAIL enable_depth: $port does not reach $gate/ENA"
        exit 2
    }
    lassign [dict get $depths $port] logic cells
    puts [format "%-16s %6d %6d" $port $logic $cells]
    if {$logic > $limit} {
        incr failed
        puts "note: $port passes $logic logic gates to $gate/ENA"
    }
}
set worst [tcl::mathfunc::max {*}[lmap port $valids {lindex [dict get $depths $port] 0}]]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "$verdict enable_depth $worst logic gates at most from the valids to $gate/ENA (at most $limit)"
exit [expr {$failed ? 1 : 0}]
