###############################################################################
# picture.tcl  Layout picture of the placed block
###############################################################################

source flow/settings.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
foreach macro $macro_cells { read_lef $platform_dir/lef/$macro.lef }
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "detail_place"}]
read_def $build_dir/$stage.def

# Cells, macros and the strip, with the signal wires once routed; the power
# straps would hide them
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8}
if {$stage ne "final"} { lappend hidden Layers/M5 Layers/M6 Layers/M7 }
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }

save_image -width 640 {*}$options $build_dir/reports/$stage.png
