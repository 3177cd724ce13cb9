###############################################################################
# route.tcl  Global and detailed routing, repair and fill
###############################################################################

source flow/common.tcl

# -----------------------------------------------------------------------------
# Libraries at both corners
# -----------------------------------------------------------------------------

define_corners slow fast
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
foreach macro $macro_cells { read_lef $platform_dir/lef/$macro.lef }
foreach {corner process} {slow SS fast FF} {
    foreach vt $vt_list {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macro_cells { read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib }
}

# The tree is built: the SDC sets the port budgets from its mean arrival.
set ::clock_tree_built 1
read_db $build_dir/cts.odb
read_constraints
set_layers
set_propagated_clock [all_clocks]

set_thread_count 8

# The clock inverters stay on clocks: on a data net they also hide the scan
# chains from the chain check, which follows buffers and inverters only.
set repair_dont_use [concat $repair_dont_use CKINVDC*]
set_dont_use $repair_dont_use
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The macro columns shut M2 and M4 over their width, so the wires that cross
# a column all climb to M6, and a full reserve there leaves it over capacity
# beside the profile tables. The upper layers keep a smaller reserve.
set lower_adjustment 0.25
set upper_adjustment 0.10

set_global_routing_layer_adjustment M2-M4 $lower_adjustment
set_global_routing_layer_adjustment M5-M7 $upper_adjustment
global_route \
    -congestion_report_file $build_dir/reports/congestion.rpt \
    -verbose

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

set setup_margin 0
set hold_margin  5

estimate_parasitics -global_routing
global_route -start_incremental
hold_strip_inputs 1
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *scan_in_*_delay [$inst getName]]} { $inst setDoNotTouch 1 }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $repair_dont_use
hold_strip_inputs 0
# Releasing the strip's inputs also frees the scan nets that end in the
# strip, and the delay cells are let go before supplies are connected.
foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^scan_(en_|in_.*_delayed$)} [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *scan_in_*_delay [$inst getName]]} { $inst setDoNotTouch 0 }
}
update_strip_group
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
set report $build_dir/reports/global_route_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
puts [format "global route: setup %.1f ps (slow), hold %.1f ps (fast)" [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route \
    -output_drc           $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -verbose              1

# The kit's LEF has no antenna rules, so this finds nothing; it runs so that
# a kit with rules would fail here.
check_antennas -report_file $build_dir/reports/antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Plain fillers only: decaps placed after routing can break spacing to the
# wires already there. A gap takes the filler of its neighbours' implant, so
# every Vt's fillers are offered.
set fillers {}
foreach vt $vt_list { lappend fillers FILLER_ASAP7_75t_[dict get $vt_suffix $vt] FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt] }
filler_placement $fillers
connect_supplies
check_placement -verbose

# -----------------------------------------------------------------------------
# Checkpoint
# -----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
save_stage route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $build_dir/route.spef

set report $build_dir/reports/route_timing.txt
report_checks -path_delay max -corner slow -group_path_count 8 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 8 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 > $build_dir/reports/route_skew.txt

set summary $build_dir/reports/route_summary.txt
set out [open $summary w]
puts $out [format "setup WNS (slow)   %8.1f ps" [worst_slack -max -corner slow]]
puts $out [format "setup TNS (slow)   %8.1f ps" [total_negative_slack -max -corner slow]]
puts $out [format "hold WNS (fast)    %8.1f ps" [worst_slack -min -corner fast]]
puts $out [format "hold TNS (fast)    %8.1f ps" [total_negative_slack -min -corner fast]]
close $out
puts [exec cat $summary]
