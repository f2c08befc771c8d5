# ==============================================================
# clock.tcl
# Clock trunk, regional subtrees, balancing and repair
# ==============================================================

source flow/setup.tcl
source flow/scan.tcl
source scripts/balance_clock.tcl

load_stage place
read_timing

# The router puts the trunk and the upper tree levels on the trunk layers,
# and the estimates of the layout tool price them by those layers once
# they are named. Without them every clock wire was priced as an average
# signal wire, and the branches came out 20 to 38 ps earlier when routed.
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

set dir   [stage_dir clock]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc median {values} {
    lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

proc location_of {inst} {
    lmap value [$inst getLocation] {microns $value}
}

proc center_of {box} {
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name x y input} {
    set buffer [odb::dbInst_create $::block $master $name]
    place_at $buffer $x $y
    [$buffer findITerm A] connect $input
    set net [new_clock_net ${name}_net]
    [$buffer findITerm Y] connect $net
    return $buffer
}

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# The central channel lies between the south and the north bank row.
set core_mid     [expr {($core_y0 + $core_y1) / 2}]
set south_top    $core_y0
set north_bottom $core_y1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] > $core_mid} {
        set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
    } else {
        set south_top [expr {max($south_top, [microns [$box yMax]])}]
    }
}
set channel_y [expr {($south_top + $north_bottom) / 2}]
puts [format "central channel %.2f to %.2f um, trunk at y %.2f" $south_top $north_bottom $channel_y]

# --------------------------------------------------------------
# Clock muxes at their ports
# --------------------------------------------------------------

# Each clock port feeds exactly one clock mux, whose select inverter
# drives its other input.
set muxes {}
foreach {clock port} {CLK_CORE clk_core CLK_LRX clk_lrx PCLK pclk} {
    set loads [loads_of [[$block findBTerm $port] getNet]]
    if {[llength $loads] != 1} {
        error "clock port $port feeds [llength $loads] cells"
    }
    set mux [[lindex $loads 0] getInst]
    set inverter [[net_driver [[$mux findITerm A2] getNet]] getInst]

    lassign [center_of [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] px py
    set width [microns [[$mux getMaster] getWidth]]
    set x [expr {min(max($px, $core_x0 + $mux_inset), $core_x1 - $mux_inset - 2 * $width)}]
    set y [expr {min(max($py, $core_y0 + $mux_inset), $core_y1 - $mux_inset)}]
    place_at $mux $x $y
    place_at $inverter [expr {$x + $width}] $y
    dict set muxes $clock $mux
}
set core_root [output_net [dict get $muxes CLK_CORE]]

# The clock muxes and, below, the regional gates take the threshold
# voltage of the clock cells, as their wrappers leave it to the layout.
proc clock_vt {inst} {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] "_ASAP7_75t_$::clock_cell_vt"]
    $inst swapMaster [[ord::get_db] findMaster $name]
}

dict for {clock mux} $muxes {
    clock_vt $mux
}

# --------------------------------------------------------------
# Regional gates
# --------------------------------------------------------------

proc region_name {gate} {
    set name [$gate getName]
    if {[regexp {bank_gate\\?\[([0-9]+)\\?\]} $name -> pair]} {
        return bank_pair_$pair
    }
    regsub {^u_(\w+)_gate\..*$} $name {\1} name
    return $name
}

set gates   {}
set ungated {}
foreach iterm [loads_of $core_root] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gates [region_name $inst] $inst
    } else {
        lappend ungated $iterm
    }
}
puts "CLK_CORE: [dict size $gates] regional gates, [llength $ungated] ungated registers"
set gate_master [[ord::get_db] findMaster $gate_cell]
dict for {region gate} $gates {
    $gate swapMaster $gate_master
}

# The tree builder balances every sink of a gate to its farthest one, so
# each gate stands beside the trunk at the middle of the x extent of its
# sinks, on the side of the channel where most of them lie. At the median
# x the link gate stood 43 um east of that point, and the clock ran along
# the trunk and back again to the hold buffer registers at x = 90 um. The
# ungated registers (gate enables, the framer's flit registers and the
# synchronizers that must see work while a gate is closed) get a tap of
# their own, placed the same way, and their subtree is balanced with the
# regions.
set trunk_x0 [expr {$core_x0 + $mux_inset + 5.0}]
set trunk_x1 [expr {$core_x1 - 5.0}]

proc tap_place {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [center_of [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set x [expr {min(max($middle, $::trunk_x0), $::trunk_x1)}]
    set side [expr {[median $ys] > $::channel_y ? 1 : -1}]
    list $x [expr {$::channel_y + $side * $::gate_offset}]
}

set taps {}
dict for {region gate} $gates {
    set place [tap_place [loads_of [output_net $gate]]]
    place_at $gate {*}$place
    dict set taps $region $place
}
dict set taps ungated [tap_place $ungated]

# --------------------------------------------------------------
# Trunk
# --------------------------------------------------------------

# Taps are grouped from west to east, and each group gets one trunk
# buffer at its mean x. The clock mux, an AO22, drives only a trunk buffer
# beside it, and repeaters keep the trunk buffers at most trunk_step
# apart.
set groups {}
set group  {}
foreach {region place} [lsort -real -stride 2 -index {1 0} $taps] {
    set x [lindex $place 0]
    if {[llength $group] && $x - [lindex $group 1 0] > $trunk_merge} {
        lappend groups $group
        set group {}
    }
    lappend group $region $place
}
lappend groups $group

foreach iterm [loads_of $core_root] {
    $iterm disconnect
}

set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells  [list [new_buffer $trunk_master clock_trunk_0 $trunk_x0 $channel_y $core_root]]
set previous     [output_net [lindex $trunk_cells 0]]
set last_x       $trunk_x0
set tap_net      {}
foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap place [dict values $group] {lindex $place 0}]] / [dict size $group]}]
    set steps [expr {int(ceil(($x - $last_x) / $trunk_step))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set at [expr {$last_x + $step * ($x - $last_x) / $steps}]
        set buffer [new_buffer $trunk_master clock_trunk_[llength $trunk_cells] $at $channel_y $previous]
        set previous [output_net $buffer]
        lappend trunk_cells $buffer
    }
    set last_x $x
    foreach region [dict keys $group] {
        dict set tap_net $region $previous
    }
}
puts "trunk of [llength $trunk_cells] buffers at x [join [lmap cell $trunk_cells {format %.1f [lindex [location_of $cell] 0]}] {, }]"

dict for {region gate} $gates {
    [$gate findITerm CLK] connect [dict get $tap_net $region]
}

set ungated_tap [new_buffer $trunk_master clock_ungated_tap {*}[dict get $taps ungated] [dict get $tap_net ungated]]
foreach iterm $ungated {
    $iterm connect [output_net $ungated_tap]
}

global_connect
join_regions
detailed_placement

set gated [dict keys $gates]
dict set gates ungated $ungated_tap
estimate_parasitics -placement

# --------------------------------------------------------------
# Subtrees
# --------------------------------------------------------------

set tree_nets {}
dict for {region gate} $gates {
    lappend tree_nets [[output_net $gate] getName]
}
foreach clock {CLK_LRX PCLK} {
    lappend tree_nets [[output_net [dict get $muxes $clock]] getName]
}

# Local gates take the regional gates' cell, since the wrapper's ICGx2
# took 90 ps to drive a macro's clock pin and 40 to 90 ps to reach the
# root buffer of a slot. A gate with a subtree stands at the centre of
# its registers, where the tree builder puts its root.
set regional [dict values $gates]
set local_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || $inst in $regional} continue
    lappend local_gates $inst
    $inst swapMaster $gate_master
    set loads [loads_of [output_net $inst]]
    if {[llength $loads] > 1} {
        lappend tree_nets [[output_net $inst] getName]
        set xs 0.0
        set ys 0.0
        foreach iterm $loads {
            lassign [center_of [$iterm getBBox]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        place_at $inst [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]
    }
}
puts "[llength $local_gates] local gates"

# The slot gates sit together at the centre of the receive FIFO, far from
# the CLK_LRX mux, whose AO22 slowed the whole CLK_LRX tree by 100 ps
# when it drove their clock pins itself. One trunk buffer beside them
# takes their clock from the mux.
set lrx_root [output_net [dict get $muxes CLK_LRX]]
set slot_gates {}
foreach gate $local_gates {
    if {[[$gate findITerm CLK] getNet] eq $lrx_root} {
        lappend slot_gates $gate
    }
}
if {[llength $slot_gates]} {
    set places [lmap gate $slot_gates {location_of $gate}]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    set slot_tap [new_buffer [[ord::get_db] findMaster $trunk_buffer] clock_lrx_gate_tap $x $y $lrx_root]
    foreach gate $slot_gates {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect [output_net $slot_tap]
    }
}
detailed_placement

# The SRAM clock pins stay on their gate nets. The tree builder clocks
# them with the registers of their region, within its skew limit.
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] 1
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_max_diameter $tree_cluster_span {*}[hook_options clock_tree]
report_cts -out_file $dir/reports/cts.txt

# The tree builder drives each gated net from a root buffer beside the
# gate. At the load of a first level ICGx8DC is only about 7 ps slower
# than that BUFx16f, so the root buffer, a stage of about 19 ps, is taken
# out and the gate drives the first level itself.
set roots 0
foreach region $gated {
    set loads [loads_of [output_net [dict get $gates $region]]]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    drop_buffer $root
    incr roots
}
puts "took out $roots root buffers behind the gates"

# The tree builder keeps its buffers out of the unit fences, so the leaf
# buffers of fenced registers stood outside, up to 70 um from their loads,
# and the capture registers saw slews of 157 ps. A tree buffer whose loads
# lie in a fence on the whole moves to their centre and joins that fence's
# group at the next legalization. Its driver is looked at again in the
# next round, since its loads have moved.
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
        lappend fences [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc in_fence {x y} {
    foreach fence $::fences {
        lassign $fence x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

set tree_cells [lmap inst [$block getInsts] {
    if {[dict exists $placed_before [$inst getName]]} continue
    set inst
}]
set fenced 0
for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach inst $tree_cells {
        set loads [loads_of [output_net $inst]]
        if {[llength $loads] == 0} continue
        set xs 0.0
        set ys 0.0
        foreach iterm $loads {
            lassign [center_of [$iterm getBBox]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set x [expr {$xs / [llength $loads]}]
        set y [expr {$ys / [llength $loads]}]
        lassign [center_of [$inst getBBox]] bx by
        if {![in_fence $x $y] || [in_fence $bx $by]} continue
        place_at $inst $x $y
        incr moved
    }
    incr fenced $moved
    if {$moved == 0} break
}
puts "moved $fenced tree buffers into the fences of their loads"
join_regions
detailed_placement

# Beyond the outermost M5 straps of the core grid the rails alone feed
# the cells, and the busiest clock buffers of CLK_LRX there dropped the
# supply by more than the limit. Clock buffers are moved in between the
# outermost straps that both supplies reach.
set strap_x0 -1e9
set strap_x1 1e9
foreach name {VDD VSS} {
    set low  1e9
    set high -1e9
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_edge_layer} continue
            if {[microns [$box getDY]] < 0.9 * ($core_y1 - $core_y0)} continue
            set low  [expr {min($low, [microns [$box xMin]])}]
            set high [expr {max($high, [microns [$box xMax]])}]
        }
    }
    set strap_x0 [expr {max($strap_x0, $low)}]
    set strap_x1 [expr {min($strap_x1, $high)}]
}
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    lassign [location_of $inst] x y
    if {[microns [$box xMax]] > $strap_x1} {
        place_at $inst [expr {$strap_x1 - [microns [[$inst getMaster] getWidth]]}] $y
        incr moved
    } elseif {[microns [$box xMin]] < $strap_x0} {
        place_at $inst $strap_x0 $y
        incr moved
    }
}
puts [format "moved %d clock buffers inside the %s straps, %.2f to %.2f um" $moved $strap_edge_layer $strap_x0 $strap_x1]

join_regions
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------
# Trunk and region balancing
# --------------------------------------------------------------

# The tree builder balances each gated net alone, so the regions are lined
# up here, with pads in front of the gates and below them. A region's depth
# is its latest leaf less the arrival at its gate (or at the ungated tap).
# The deepest region is left as it stands and sets the insertion delay.
# The trunk window only asks that every gate lies within trunk_aim of the
# latest gate, so a deep region keeps its gate early and a shallow one is
# padded in front of its gate first and below it for the rest.
set region_pins {}
dict for {region gate} $gates {
    dict set region_pins $region [leaf_pins [output_net $gate]]
}

proc entry_pin {region} {
    set gate [dict get $::gates $region]
    expr {$region eq "ungated" ? [$gate findITerm A] : [$gate findITerm CLK]}
}

proc region_entry {region} {
    arrival [entry_pin $region]
}

proc region_latest {region} {
    lindex [latency_range [dict get $::region_pins $region]] 1
}

proc pad_gate_input {region cell} {
    set gate [dict get $::gates $region]
    pad_before [entry_pin $region] $cell [location_of $gate]
}

proc pad_gate_output {region cell} {
    set gate [dict get $::gates $region]
    pad_after [output_net $gate] $cell [location_of $gate]
}

set depth {}
dict for {region gate} $gates {
    dict set depth $region [expr {[region_latest $region] - [region_entry $region]}]
}

# Pads in front of the gates take load off the trunk, since their input is
# smaller than a gate's clock pin, so the latest gate moves and the targets
# are worked out again after every round.
proc trunk_targets {} {
    set entry {}
    foreach region $::gated {
        dict set entry $region [region_entry $region]
    }
    set latest [tcl::mathfunc::max {*}[dict values $entry]]
    set floor  [expr {$latest - $::trunk_aim}]
    set goal   [tcl::mathfunc::max {*}[lmap region $::gated {
        expr {max([dict get $entry $region], $floor) + [dict get $::depth $region]}
    }]]
    set targets {}
    foreach region $::gated {
        set want [expr {$goal - [dict get $::depth $region]}]
        dict set targets $region [expr {min($latest, max($floor, $want))}]
    }
    return $targets
}

set trunk_pads {}
for {set round 0} {$round < $pad_limit} {incr round} {
    set added [pad_to_targets [trunk_targets] region_entry pad_gate_input $trunk_pad_cells 0.0 1]
    if {[dict size $added] == 0} break
    dict for {region entries} $added {
        dict lappend trunk_pads $region {*}$entries
    }
}
join_regions
detailed_placement
estimate_parasitics -placement

# Routing has put padded branches up to 5 ps later than estimated, and a
# pad that drives the first tree level is too coarse for the ECO stage to
# take out again, so padded regions aim route_margin below the deepest
# region, which stands unpadded.
set goal [tcl::mathfunc::max {*}[lmap region [dict keys $gates] {region_latest $region}]]
set region_targets {}
foreach region [dict keys $gates] {
    dict set region_targets $region [expr {$goal - $route_margin}]
}
set region_pads [pad_to_targets $region_targets region_latest pad_gate_output $region_pad_cells \
    $region_aim $pad_limit]
join_regions
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------
# Local gates
# --------------------------------------------------------------

# The tree builder clocks a local gate as a leaf of its branch, so its
# own leaves come a gate delay (and a subtree) late. Each gate's clock
# pin is tried on every net up the same branch, through the tree and pad
# buffers, and stays on the one that puts its latest leaf nearest the
# aim. The logic is unchanged, as every net of the branch carries the
# same clock.
proc branch_nets {net} {
    set nets {}
    while 1 {
        set driver [net_driver $net]
        lappend nets $net
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $nets
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc register_pins {net} {
    lmap iterm [leaf_pins $net] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }
}

set local_report {}

# The tree builder clocks the slot tap as a leaf of CLK_LRX, 94 ps below
# the mux, so the tap goes back onto the mux output.
# A gate's clock pin with its long wire also slows the other loads of a
# net that it joins, so a trial that makes the branch's latest register
# later pays twice that in its score.
proc try_branch {pin leaves aim guard} {
    set base [lindex [latency_range $guard] 1]
    set trials {}
    foreach net [branch_nets [$pin getNet]] {
        if {$net ne [$pin getNet]} {
            $pin disconnect
            $pin connect $net
            estimate_parasitics -placement
        }
        set late [lindex [latency_range $leaves] 1]
        set loss [expr {max(0.0, [lindex [latency_range $guard] 1] - $base)}]
        lappend trials [list $net $late [expr {abs($late - $aim) + 2.0 * $loss}]]
    }
    set best [lindex $trials 0]
    foreach trial $trials {
        if {[lindex $trial 2] < [lindex $best 2]} {
            set best $trial
        }
    }
    if {[lindex $best 0] ne [$pin getNet]} {
        $pin disconnect
        $pin connect [lindex $best 0]
        estimate_parasitics -placement
    }
    list [lindex $trials 0 1] [lindex $best 1] [lsearch -exact -index 0 $trials [lindex $best 0]]
}

if {[llength $slot_gates]} {
    set slot_leaves {}
    foreach gate $slot_gates {
        lappend slot_leaves {*}[leaf_pins [output_net $gate]]
    }
    set tap_pin [$slot_tap findITerm A]
    set before [lindex [latency_range $slot_leaves] 1]
    if {[$tap_pin getNet] ne $lrx_root} {
        $tap_pin disconnect
        $tap_pin connect $lrx_root
        estimate_parasitics -placement
    }
    lappend local_report [format "%-48s on the CLK_LRX mux, latest slot register %6.1f before, %6.1f after" \
        clock_lrx_gate_tap $before [lindex [latency_range $slot_leaves] 1]]
}

# The slot registers spread along the east edge like the PHY pins, so a
# slot's gate and subtree stand about 80 ps deeper than the rest of
# CLK_LRX even from the top of the branch. The rest of CLK_LRX is padded
# at the mux until its median register lines up with the slot registers,
# as the regions of CLK_CORE are, which keeps hold at the slot inputs.
proc lrx_rest_median {name} {
    median [lmap iterm $::lrx_registers {arrival $iterm}]
}

proc pad_lrx_rest {name cell} {
    set pins [lmap iterm [loads_of $::lrx_root] {
        if {[$iterm getInst] eq $::slot_tap} continue
        sta::db_to_sta_pin $iterm
    }]
    incr ::pad_count
    set pad clock_pad_$::pad_count
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [location_of [dict get $::muxes CLK_LRX]] \
        -buffer_name $pad -net_name ${pad}_net]
    estimate_parasitics -placement
    return [sta::sta_to_db_inst $inst]
}

set lrx_pads {}
if {[llength $slot_gates]} {
    set lrx_registers [register_pins $lrx_root]
    set slot_median [median [lmap iterm $slot_leaves {arrival $iterm}]]
    set lrx_pads [pad_to_targets [dict create lrx $slot_median] lrx_rest_median pad_lrx_rest \
        $region_pad_cells $region_aim $pad_limit]
    lappend local_report [format "%-48s slot median %6.1f  rest of CLK_LRX %6.1f" \
        "CLK_LRX pads" $slot_median [lrx_rest_median lrx]]
}

# Every aim is taken before any pin moves, since a moved pin loads the
# branch above it. Each macro gate hangs on its regional gate's output,
# above the pads and the subtree of the region's registers, since the
# best level of its branch left the macros 20 to 40 ps behind their aim
# (derivative, run 36).
set aims {}
foreach gate $local_gates {
    if {$gate in $slot_gates} continue
    set branch [branch_nets [[$gate findITerm CLK] getNet]]
    set references [register_pins [lindex $branch end]]
    dict set aims $gate [expr {[lindex [latency_range $references] 0] - $sram_clock_lead}]
}

foreach gate $local_gates {
    if {$gate in $slot_gates} continue
    set clock_pin [$gate findITerm CLK]
    set leaves [leaf_pins [output_net $gate]]
    set branch [branch_nets [$clock_pin getNet]]
    set top [[net_driver [lindex $branch end]] getInst]
    if {![string match ICG* [[$top getMaster] getName]] && ![string match *_clock_mux.* [$top getName]]} {
        error "local gate [$gate getName]: its branch starts at [$top getName], not at a gate or a clock mux"
    }
    set aim [dict get $aims $gate]
    set before [lindex [latency_range $leaves] 1]
    if {[lindex $branch end] ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect [lindex $branch end]
        estimate_parasitics -placement
    }
    set after  [lindex [latency_range $leaves] 1]
    set levels [expr {[llength $branch] - 1}]
    set driver [[net_driver [$clock_pin getNet]] getInst]
    lassign [location_of $driver] tap_x tap_y
    lassign [location_of $gate] gate_x gate_y
    lappend local_report [format "%-48s aim %6.1f  before %6.1f  after %6.1f  levels up %d  tap %5.1f um away" \
        [string map {\\ {}} [$gate getName]] $aim $before $after $levels [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]]
}

# At the top of its branch a macro gate brought the eight-bank block's
# macros up to 104 ps ahead of the latest register of their pair, over
# the skew limit, which counts the macros (run 44). Pads after the gate
# hold each macro to at most macro_lead_limit ahead of that register,
# and leave the lead as large as the skew allows.
proc macro_clock_arrival {name} {
    lindex [latency_range [leaf_pins [output_net [$::block findInst $name]]]] 1
}

proc pad_macro_gate {name cell} {
    set gate [$::block findInst $name]
    set pin  [lindex [leaf_pins [output_net $gate]] 0]
    pad_before $pin $cell [location_of $gate]
}

set lead_targets {}
foreach gate $local_gates {
    if {$gate in $slot_gates} continue
    set latest [lindex [latency_range [register_pins [[$gate findITerm CLK] getNet]]] 1]
    dict set lead_targets [$gate getName] [expr {$latest - $macro_lead_limit}]
}
set lead_pads [pad_to_targets $lead_targets macro_clock_arrival pad_macro_gate \
    $region_pad_cells $region_aim $pad_limit]
dict for {name entries} $lead_pads {
    lappend local_report [format "%-48s pads %s" [string map {\\ {}} $name] [join $entries {, }]]
}

# A macro without a gate of its own (the hold buffer) gets a clock
# buffer of its own beside its clock pin, fed from the level of its
# branch that brings it nearest the aim. On a tree level itself the
# macro's clock pin loaded the level and made the region's registers
# later, so it stayed on its leaf 40 ps behind the aim (run 41).
set macro_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set branch [branch_nets [$clock_pin getNet]]
    set driver [[net_driver [lindex $branch 0]] getInst]
    set top [[net_driver [lindex $branch end]] getInst]
    if {[string match ICG* [[$driver getMaster] getName]] ||
        ([string match ICG* [[$top getMaster] getName]] && [llength [leaf_pins [lindex $branch end]]] == 1)} continue
    set guard [lsearch -all -inline -not -exact [register_pins [lindex $branch end]] $clock_pin]
    set aim [expr {[lindex [latency_range $guard] 0] - $sram_clock_lead}]
    set before [lindex [latency_range [list $clock_pin]] 1]
    lassign [center_of [$clock_pin getBBox]] px py
    lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] {microns $value}] left right
    set bx [expr {$px - $left < $right - $px ? $left - $macro_keepout - 1.0 : $right + $macro_keepout + 1.0}]
    set buffer [new_buffer [[ord::get_db] findMaster $trunk_buffer] clock_macro_[llength $macro_buffers] \
        $bx $py [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect [output_net $buffer]
    estimate_parasitics -placement
    lappend macro_buffers $buffer
    lassign [try_branch [$buffer findITerm A] [list $clock_pin] $aim $guard] - after levels
    lappend local_report [format "%-48s aim %6.1f  before %6.1f  after %6.1f  levels up %d  own buffer" \
        [string map {\\ {}} [$inst getName]] $aim $before $after $levels]
}
estimate_parasitics -placement

set handle [open $dir/reports/clock_tree.txt w]
puts $handle [format "%-12s %9s %9s %6s %9s %9s %7s" region trunk_ps depth_ps sinks leaf_min leaf_max skew]
set lows   {}
set highs  {}
set trunks {}
dict for {region pins} $region_pins {
    set trunk [region_entry $region]
    lassign [latency_range $pins] low high
    puts $handle [format "%-12s %9.1f %9.1f %6d %9.1f %9.1f %7.1f" $region $trunk [dict get $depth $region] \
        [llength $pins] $low $high [expr {$high - $low}]]
    lappend lows $low
    lappend highs $high
    if {$region ne "ungated"} {
        lappend trunks $trunk
    }
}
puts $handle [format "trunk_window_ps  %.1f" [expr {[tcl::mathfunc::max {*}$trunks] - [tcl::mathfunc::min {*}$trunks]}]]
puts $handle [format "insertion_ps     %.1f" [tcl::mathfunc::max {*}$highs]]
puts $handle [format "skew_ps          %.1f" [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
dict for {region entries} $trunk_pads {
    puts $handle "trunk pads $region: [join $entries {, }]"
}
dict for {region entries} [dict merge $region_pads $lrx_pads] {
    puts $handle "region pads $region: [join $entries {, }]"
}
foreach line $local_report {
    puts $handle "local gate $line"
}
foreach gate $local_gates {
    set leaves [leaf_pins [output_net $gate]]
    lassign [latency_range $leaves] low high
    puts $handle [format "local gate %-48s leaves %4d  %6.1f to %6.1f ps" \
        [string map {\\ {}} [$gate getName]] [llength $leaves] $low $high]
}
close $handle

# --------------------------------------------------------------
# Scan clock
# --------------------------------------------------------------

# Tree latency of each domain behind its clock mux, as the mean arrival
# at its registers less the arrival at the mux input
set tree_delay {}
dict for {clock mux} $muxes {
    set values [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        get_property $pin arrival_max_rise
    }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set tree_delay $clock [expr {$mean - [arrival [$mux findITerm A1]]}]
}

# Placement repair buffered scan_clk as a data net, with slow cells and
# no regard to the three muxes. That network is replaced by one branch
# of clock buffers to each mux along the central channel.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set old_cells {}
set front [list $scan_port_net]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend old_cells $inst
                lappend next [output_net $inst]
            } elseif {[[$iterm getMTerm] getName] ne "B1"} {
                error "scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set front $next
}
foreach cell $old_cells {
    set net [output_net $cell]
    odb::dbInst_destroy $cell
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "scan clock: removed [llength $old_cells] repair cells"

set scan_master [[ord::get_db] findMaster $scan_clock_buffer]
lassign [center_of [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]] sx sy
set sx [expr {max($sx, $core_x0 + $mux_inset)}]
set sy [expr {max($sy, $core_y0 + $mux_inset)}]
set scan_port_buffer [new_buffer $scan_master scan_clock_port $sx $sy $scan_port_net]
set scan_cells [list $scan_port_buffer]

# Each branch runs from the port up to the channel, along it, and to its
# mux, with a buffer every scan_clock_step or less.
dict for {clock mux} $muxes {
    set pin [$mux findITerm B1]
    $pin disconnect
    lassign [location_of $mux] mx my
    set rise   [expr {abs($channel_y - $sy)}]
    set along  [expr {abs($mx - $sx)}]
    set length [expr {$rise + $along + abs($my - $channel_y)}]
    set count  [expr {int(ceil($length / $scan_clock_step)) - 1}]
    set previous [output_net $scan_port_buffer]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$index * $length / ($count + 1)}]
        if {$distance <= $rise} {
            set x $sx
            set y [expr {$sy + ($channel_y > $sy ? 1 : -1) * $distance}]
        } elseif {$distance <= $rise + $along} {
            set x [expr {$sx + ($mx > $sx ? 1 : -1) * ($distance - $rise)}]
            set y $channel_y
        } else {
            set x $mx
            set y [expr {$channel_y + ($my > $channel_y ? 1 : -1) * ($distance - $rise - $along)}]
        }
        set buffer [new_buffer $scan_master scan_clock_[string tolower $clock]_$index $x $y $previous]
        set previous [output_net $buffer]
        lappend scan_cells $buffer
    }
    $pin connect $previous
}
global_connect
join_regions
detailed_placement

set ::clock_tree_built 1
read_timing
read_shift_mode
estimate_parasitics -placement

# SCAN_CLK reaches every domain through its mux, so each branch is
# padded at the mux until the mean shift latency of its domain lies
# within region_aim of the latest domain.
proc shift_latency {clock} {
    expr {[arrival [[dict get $::muxes $clock] findITerm B1]] + [dict get $::tree_delay $clock]}
}

proc pad_mux_input {clock cell} {
    set mux [dict get $::muxes $clock]
    pad_before [$mux findITerm B1] $cell [location_of $mux]
}

set scan_pads [balance_branches [dict keys $muxes] shift_latency pad_mux_input \
    $region_pad_cells $region_aim $pad_limit]
join_regions
detailed_placement

# Port delays count from the mean clock arrival, which the padding has
# moved, so both modes are read again.
read_timing
read_constraints constraints/shift.sdc -mode shift
estimate_parasitics -placement

set handle [open $dir/reports/scan_clock.txt w]
dict for {clock mux} $muxes {
    puts $handle [format "%-9s mux_input_ps %7.1f  tree_ps %7.1f  shift_mean_ps %7.1f" $clock \
        [arrival [$mux findITerm B1]] [dict get $tree_delay $clock] [shift_latency $clock]]
}
dict for {clock entries} $scan_pads {
    puts $handle "pads $clock: [join $entries {, }]"
}
close $handle

# --------------------------------------------------------------
# Scan chains by leaf
# --------------------------------------------------------------

lassign [stitch_by_leaves $build_dir/place/reports/scan_chains.txt $dir/reports/scan_chains.txt] chains leaves removed
puts "stitched $chains scan chains again over $leaves leaves, $removed repeaters removed"
estimate_parasitics -placement

# --------------------------------------------------------------
# Repair
# --------------------------------------------------------------

# The clock structure stays where it stands through later repairs.
set structure [concat [dict values $muxes] $trunk_cells [dict values $gates] $scan_cells $macro_buffers]
foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]] || [$inst getName] eq "clock_lrx_gate_tap"} {
        lappend structure $inst
    }
}
foreach inst $structure {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
}
foreach inst [concat $trunk_cells [dict values $gates]] {
    set_dont_touch [[output_net $inst] getName]
}

report_checks -path_delay max -group_path_count 5 -digits 1 -format end > $dir/reports/setup_before_repair.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -format end > $dir/reports/hold_before_repair.txt

puts "buffered [buffer_open_ports] ports"
repair_static_nets
read_constraints constraints/shift.sdc -mode shift
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $clock_hold_margin
set_dont_use $hold_cells
join_regions
detailed_placement
global_connect

# --------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------

check_placement -verbose
check_supply_pins

estimate_parasitics -placement
report_stage_timing clock
report_worst_slack -min -digits 1 > $dir/reports/hold.txt
report_tns -min -digits 1 >> $dir/reports/hold.txt
report_checks -path_delay min -group_path_count 10 -digits 1 -format end > $dir/reports/hold_ends.txt

save_stage clock
