# ==============================================================
# settings.tcl
# Flow settings of anchovy_wlb by stage
# ==============================================================

# --------------------------------------------------------------
# Common
# --------------------------------------------------------------

set design                 anchovy_wlb
set build_dir              build/flow
set threads                8
set vts                    {R L SL}
set signal_layers          {M2 M7}
set supply_layers          {M8 M9}

# Cells that no repair may choose: flops without a scan twin, latches,
# clock gates outside the wrappers, and delay cells until hold repair.
set dont_use               {DFFHQx4_* DFFLQ* DHL* DLL* ICG* HB*}

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# The outline follows the synthesized area until RTL freeze, when the
# derived width and height are written into core_size.
set utilization            0.52
set utilization_tolerance  0.02
set aspect_ratio           1.6
set core_size              {}
set core_margin            2.16

set bank_master            fakeram7_256x256
set hold_master            fakeram7_64x256
set capture_width          45.0
set pin_channel            24.0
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
# Taps and power grid
# --------------------------------------------------------------

set tap_master             TAPCELL_ASAP7_75t_L
set tap_distance           20.0

# Straps by layer: width, spacing between VDD and VSS, pitch and offset, um.
set straps {
    M5  0.120  0.072  10.80   1.00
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
