# ==============================================================
# picture.tcl
# Layout picture of a stage DEF
# ==============================================================

# openroad flow/picture.tcl, with PICTURE_DEF and PICTURE_PNG set
source flow/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/$bank_master.lef
read_lef $lef_dir/$hold_master.lef
read_def $::env(PICTURE_DEF)

set grid   [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)}]
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set shown [expr {($grid && $layer in {M5 M6 M8 M9}) || ($routes && $layer in {M2 M3 M4 M5 M6 M7})}]
    lappend options -display_option [list Layers/$layer $shown]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

# Optional highlight of instances by name, and a window in um
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach name $::env(PICTURE_HIGHLIGHT) {
        select -type Inst -name $name -highlight 0
    }
}
if {[info exists ::env(PICTURE_NETS)]} {
    foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]]] {
        select -type Net -name $name -highlight 1
    }
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $resolution {*}$options [file normalize $::env(PICTURE_PNG)]
