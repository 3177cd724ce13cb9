###############################################################################
# placed_design.tcl  Read a placed DEF or database for a script
###############################################################################

source flow/settings.tcl

set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build_dir/detail_place.def"}]
if {![file exists $placed]} {
    puts "FAIL: no placed design at $placed"
    exit 1
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
foreach macro $macro_cells { read_lef $platform_dir/lef/$macro.lef }
if {[string match *.odb $placed]} {
    read_db $placed
} else {
    read_def $placed
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL: $placed holds no cells"
    exit 1
}
set dbu [$block getDefUnits]

proc is_fill {master} {
    expr {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]}
}
