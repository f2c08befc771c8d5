# ==============================================================
# model_timing.tcl
# Port timing of the routed block or its model
# ==============================================================

source flow/setup.tcl

set side   $::env(MODEL_SIDE)
set sdc    $::env(MODEL_SDC)
set output $::env(MODEL_OUT)
set corner [dict keys $lib_corners]
if {[llength $corner] != 1} {
    error "model timing: load one corner with FLOW_CORNER, not $corner"
}

proc readable {args} {
    foreach file $args {
        if {![file readable $file]} {
            error "model timing: $file is missing"
        }
    }
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

if {$side eq "block"} {
    readable $build_dir/final/$design.odb $::env(MODEL_SPEF) $sdc
    read_db $build_dir/final/$design.odb
    source $platform/setRC.tcl
    read_spef $::env(MODEL_SPEF)
} elseif {$side eq "model"} {
    readable $::env(MODEL_LEF) $::env(MODEL_LIB) $::env(MODEL_WRAPPER) $::env(MODEL_PORTS) $sdc
    read_lef $::env(MODEL_LEF)
    read_liberty -corner $corner $::env(MODEL_LIB)
    read_verilog $::env(MODEL_WRAPPER)
    link_design ${design}_wrapper
} else {
    error "model timing: MODEL_SIDE is '$side', not block or model"
}
set ::clock_tree_built 1
read_constraints $sdc -mode func

# --------------------------------------------------------------
# Ports
# --------------------------------------------------------------

# The clock of each interface, as the constraints give it
set interfaces {
    s_axi_   CLK_CORE
    m_axi_   CLK_CORE
    phy_tx_  CLK_CORE
    phy_rx_  CLK_LRX
    apb_     PCLK
    fault    PCLK
}

# Handshakes, end bits of the buses and the ports that the budgets leave
# least slack on each interface and side
set probes {
    s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_wdata[127] s_axi_awready s_axi_wready s_axi_bvalid
    m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp[1] m_axi_awvalid m_axi_wvalid m_axi_wdata[127]
    phy_tx_valid phy_tx_sof phy_tx_data[143]
    phy_rx_valid phy_rx_sof phy_rx_data[143]
    apb_psel apb_penable apb_paddr[11] apb_prdata[31] apb_pready apb_pslverr
    fault
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

if {$side eq "block"} {
    foreach {prefix clock} $interfaces {
        foreach direction {input output} {
            set worst ""
            foreach port [get_ports -quiet $prefix* -filter "direction == $direction"] {
                set slack [get_property $port slack_max]
                if {[finite $slack] && ($worst eq "" || $slack < [lindex $worst 1])} {
                    set worst [list [get_full_name $port] $slack]
                }
            }
            if {$worst ne "" && [lindex $worst 0] ni $probes} {
                lappend probes [lindex $worst 0]
            }
        }
    }
} else {
    set handle [open $::env(MODEL_PORTS) r]
    set probes [lsort -unique [lmap line [split [read $handle] \n] {
        if {[llength $line] == 4} { lindex $line 0 } else continue
    }]]
    close $handle
}

# --------------------------------------------------------------
# Port timing
# --------------------------------------------------------------

# Each port is timed against the clock edge at its clock port, with no
# uncertainty. An input gets setup and hold, an output its latest and
# earliest clock-to-output delay. Both sides take the same steps, so
# their figures compare directly.
set_clock_uncertainty 0 [all_clocks]

set lines {}
foreach name $probes {
    set clock ""
    foreach {prefix domain} $interfaces {
        if {[string match $prefix* $name]} {
            set clock $domain
        }
    }
    set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
    if {$clock eq "" || [llength $port] != 1} {
        error "model timing: $name is no port of an interface"
    }
    set period [get_property [get_clocks $clock] period]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        set checks [list setup $period -1 max hold 0 -1 min]
    } else {
        set_output_delay 0 -clock $clock $port
        set checks [list out_max $period -1 max out_min 0 1 min]
    }
    foreach {check offset sign side} $checks {
        set slack [get_property $port slack_$side]
        set value none
        if {[finite $slack]} {
            set value [format %.2f [expr {$offset + $sign * $slack}]]
        }
        lappend lines [list $name $clock $check $value]
    }
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
