###############################################################################
# detail_place.tcl  Port buffers, repair, legal placement and reports
###############################################################################

source flow/common.tcl
open_stage stitch

set_thread_count 8
set_dont_use $repair_dont_use
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Every switching port gets a buffer; those and the scan enable's tree stand
# on always-on nets and join the strip before legalization.
buffer_ports -buffer_cell $port_buffer

# buffer_ports leaves out the scan outputs, which case analysis holds at 0
# in this mode. They switch in shift, so they get their buffers here.
foreach port [get_ports scan_out*] {
    set index [regsub -all {[^0-9]} [get_full_name $port] ""]
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    if {[llength [$net getITerms]] == 1 && [[[[lindex [$net getITerms] 0] getInst] getMaster] getName] eq $port_buffer} continue
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name scan_out${index}_buffer -net_name scan_out${index}_net
}
hold_strip_inputs 1
repair_design
hold_strip_inputs 0
update_strip_group
connect_supplies

# -----------------------------------------------------------------------------
# Legal placement
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
connect_supplies

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

set report $build_dir/reports/placed_timing.txt
report_checks -path_delay max -group_path_count 12 -fields {slew cap fanout} -digits 1 > $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts "placed: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

save_stage detail_place
write_verilog $build_dir/detail_place.v
