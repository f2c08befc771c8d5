# ==============================================================
# synth.tcl
# gatesyn script: RTL to ASAP7 netlist at SS
# ==============================================================

# gatesyn tools/synth.tcl FILE_LIST OUT_DIR LOG_BANKS
lassign $argv file_list out_dir log_banks

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set top      anchovy_wlb

# The make include passes its thread count, TOOL_THREADS.
set_thread_count [expr {[info exists ::env(TOOL_THREADS)] ? $::env(TOOL_THREADS) : 8}]

# --------------------------------------------------------------
# Libraries
# --------------------------------------------------------------

# Flops and logic take RVT and LVT, SLVT only where timing needs it. The
# SRAM views come last because the first library sets the units.
set vts {R L SL}
foreach vt $vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram7_256x256.lef
read_lef -library $platform/lef/fakeram7_64x256.lef

# DFFHQx4 and the falling-edge flops have no scan twin, scan flops come in
# only by the swap after the floorplan, and clock gates and latches only
# through the wrappers.
set_dont_use {DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------

set_port_buffer BUFx2_ASAP7_75t_R

# Registers keep their RTL names and polarity so that the sign-off RTL
# check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
        lappend includes $dir
    } else {
        lappend sources $line
    }
}
close $handle

set options [list -top $top -parameter LOG_BANKS=$log_banks]
foreach dir $includes {
    lappend options -include $dir
}
read_rtl {*}$options {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Every instantiated clock gate stays, also one whose enable is tied on,
# so that its region keeps its own branch of the tree.
set_dont_touch [get_cells -hierarchical *.u_icg]

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

file mkdir $out_dir/reports
synthesize -effort medium -stages $out_dir/stages

report_results                > $out_dir/reports/results.txt
report_cell_usage -flat       > $out_dir/reports/cells.txt
report_design_area            > $out_dir/reports/area.txt
report_checks -path_count 20  > $out_dir/reports/paths.txt
report_self_check             > $out_dir/reports/self_check.txt
report_memories               > $out_dir/reports/memories.txt

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/reports/registers.tsv
