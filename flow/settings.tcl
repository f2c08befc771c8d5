# ==============================================================
# settings.tcl
# Flow settings of anchovy_wlb by stage
# ==============================================================

# --------------------------------------------------------------
# Common
# --------------------------------------------------------------

set design                 anchovy_wlb
set build_dir              build/flow
set vts                    {R L SL}
set signal_layers          {M2 M7}
set supply_layers          {M8 M9}

# Timing corners with the process of their cell Liberty, and the date
# that ends the file name of each cell group
set corners                {slow SS fast FF}
set lib_groups             {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# Cells that no repair may choose: flops without a scan twin, latches,
# clock gates outside the wrappers, and delay cells until hold repair.
set dont_use               {DFFHQx4_* DFFLQ* DHL* DLL* ICG* HB*}

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# Each design's outline is fixed at its RTL freeze, by the number of log
# banks in its netlist (implementation plan, sections 9 and 15.1). The
# utilization and aspect ratio that derived them are kept for the check.
set utilization            0.52
set utilization_tolerance  0.02
set aspect_ratio           1.6
set core_sizes             {8 {301.806 188.730} 6 {271.080 169.290}}
set core_margin            2.16

set bank_master            fakeram7_256x256
set hold_master            fakeram7_64x256
set capture_width          45.0
set pin_channel            24.0
set min_pin_channel        20.0
set min_row_channel        12.0
set link_width             67.0
set pair_gap               3.0
set macro_keepout          2.16
set hold_east_gap          10.0
set hold_north_gap         12.0

# Registers held in the capture, link and register regions
set unit_registers         {u_capture.* u_link_tx.* u_apb_regs.*}

# Pins by interface, each edge listed in order of placement.
set west_pins              {s_axi_*}
set west_clock             {clk_core rst_core_n}
set east_pins              {phy_rx_* phy_tx_* m_axi_*}
set east_clock             {clk_lrx rst_lrx_n}
set north_pins             {apb_* fault}
set north_clock            {pclk rst_apb_n}
set north_span             75.0
set south_pins             {scan_* test_mode}
set south_span             {2.0 43.0}
set pin_layer_ew           M4
set pin_layer_ns           M5
set pin_depth              0.3
set pin_corner_gap         2.0

# --------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------

# Groups of spare cells for a metal-only change, by clock region, and the
# cells of one group (implementation plan, section 12.6). Inputs are tied
# low by the group's own tie cells, and the resettable flop's reset and
# set high.
set spare_vt     L
set spare_group  {TIELOx1 3 TIEHIx1 1 NAND2xp5 3 NOR2xp33 3 NAND3xp33 1 AOI22xp5 2 OAI22xp5 2 AO22x1 1 INVx2 2
                  BUFx2 2 XOR2xp5 1 XNOR2xp5 1 AND2x2 1 OR2x2 1 DFFHQNx1 1 DFFASRHQNx1 1}
set spare_groups {capture 2 link 3 retire 4 bank_pair_* 1 ungated 1 lrx 1 apb 1}

# --------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_L
set tap_distance           20.0

# Straps by layer: width, spacing between VDD and VSS, pitch and offset, um.
# M5 straps stand every 5.4 um, half a pitch in from the core edge. The
# grid leaves out straps within the macro halos, and at a pitch of 10.8 um
# the strips beside the bank columns and the east core edge were up to
# 9 um from the nearest strap, where clock buffers dropped the supply by
# up to 2.8% against the 2.5% of the specification.
set straps {
    M5  0.120  0.072   5.40   2.70
    M6  0.288  0.096  10.80   2.00
    M7  0.544  0.128  21.60   4.00
    M8  1.600  1.000  21.60   6.00
    M9  1.600  1.000  21.60   8.00
}
set rail_width             0.018
set m6_free_tracks         600
set cut_pitch_m6_m7        0.078
set cut_pitch_m8_m9        0.114

# M8 and M9 get the resistance of the extraction rules, as the platform
# leaves them at zero.
set m8_resistance          8.4e-3
set m9_resistance          8.9e-3

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

set place_density          0.45
set port_buffer            BUFx2_ASAP7_75t_L
set setup_margin           0
set scan_chains            16
set scan_strip             10.8
set scan_gate_cell         AND2x2_ASAP7_75t_L

# --------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------

# CLK_CORE runs from its clock mux along the central channel to the
# regional gates. Gates closer than trunk_merge share one trunk buffer,
# trunk buffers stand at most trunk_step apart, and each gate stands
# gate_offset north or south of the trunk, on the side of its registers. The gates take the strongest ICG, which drives
# the first tree level nearly as fast as a BUFx16f.
set trunk_buffer           BUFx12f_ASAP7_75t_SL
set gate_cell              ICGx8DC_ASAP7_75t_SL
set clock_cell_vt          SL
set trunk_layers           {M6 M7}
set trunk_merge            50.0
set trunk_step             100.0
set gate_offset            3.0
set mux_inset              1.0

# Every gate lies within trunk_aim of the latest gate, and the regions
# are padded in front of and below their gates until their latest leaves
# lie within region_aim below a line route_margin under the deepest
# region. Times are in ps at the slow corner.
set trunk_window           30.0
set trunk_aim              10.0
set region_aim             10.0
set route_margin           5.0
set pad_limit              6
set trunk_pad_cells        {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set region_pad_cells       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Subtrees below the gates and the CLK_LRX and PCLK trees. BUFx4 and
# BUFx8 are left out, as their two stages cost about 8 ps more than the
# f cells at every load. Leaves of 64 sinks at a slew of 70 ps took 45 to
# 60 ps, so they aim at 40 ps in clusters of at most 40 um.
set tree_buffers           {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set tree_root_buffer       BUFx16f_ASAP7_75t_SL
set tree_max_skew          30
set tree_max_slew          40
set tree_cluster_span      40.0

# Local gates below a regional gate or on CLK_LRX hook their clock pin
# into their branch where their leaves meet the aim: a macro's clock
# sram_clock_lead (at SS) ahead of the earliest register of its region,
# which with the registers' clock-to-output covers the view's 50 ps hold
# at the macro inputs, and a slot's registers at the median of CLK_LRX. A local gate that drives more than
# one pin gets a subtree of its own.
set sram_clock_lead        25.0

# A macro's clock leads the latest register of its region by at most
# this much, so that the region's skew, macros counted, stays under the
# limit of 80 ps with room for the routed tree.
set macro_lead_limit       55.0

# Clock buffers stay between the outermost straps of this layer.
set strap_edge_layer       M5

# SCAN_CLK branches from a buffer at its port to each clock mux
set scan_clock_buffer      BUFx6f_ASAP7_75t_SL
set scan_clock_step        60.0

# Limits checked on every tree. CLK_CORE is held to 330 ps, 20 ps inside
# the specification's 350 ps, as margin for the typical-only SRAM views
# and the top's clock budget. CLK_LRX keeps the specification's limit.
set insertion_limit        330.0
set lrx_insertion_limit    350.0
set skew_limit             80.0
set gating_share           90.0

# Hold margins by stage (implementation plan, section 16.3). The
# placement view reads scan and macro inputs up to 15 and 11 ps better
# than the sign-off, so the clock stage repairs only what fails there.
# Near the margin the global route and extracted views read every class
# within 3 ps of the sign-off (run 39), so the route stage repairs to
# 8 ps and the ECO stage lifts ends under 6 ps to 7 ps on extracted
# wires, for the 4 ps hold goal. The west data inputs read worse on
# global routes than at the sign-off and need no margin of their own.
# The nets of the static test ports are repaired on estimates, which
# came out 2% short of the routed slew, so they aim 10% below the limit.
set clock_hold_margin      0
set hold_margin            8
set eco_hold_floor         6
set eco_hold_margin        7
set static_slew_margin     10
# Hold cells in RVT give about a fifth more delay per cell than in LVT
# (HB4xp67 36.4 against 30.6 ps at FF), so fewer of them are needed,
# and they leak less.
set hold_cells             {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                            HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# The ECO stage times on the layout tool's extraction and takes one
# reference register for the port budgets over both corners, while the
# sign-off extracts the final layout itself and times each corner alone.
# On run 33's final layout the stage's view read endpoints up to 4.98 ps
# higher in hold than the sign-off (shift, FF, ends under 20 ps) and up
# to 5.49 ps higher in setup (func, SS, ends within 20 ps of the worst).
# The leakage recovery keeps its own worst slacks at or above these
# margins, so that the sign-off's stay at or above zero.
set eco_view_hold_margin   5.0
set eco_view_setup_margin  5.5

# Area recovery in the ECO keeps the worst slacks at these goals of the
# sign-off plus the view margins above.
set area_setup_goal        10.0
set area_hold_goal         4.0

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

set route_adjustment       0.25
set route_setup_limit      20
set route_repair_rounds    3
set extraction_rules       rcx_patterns.rules

# Fill of every threshold voltage, since the rows take the implant of
# the cells beside them
set fill_cells             {}
foreach vt $vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
