###############################################################################
# macro_slack.tcl  Worst setup slack into and out of each macro
###############################################################################

source flow/common.tcl

open_stage final
read_spef build/views/yaqui_bpe.spef
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Read and input paths by macro
# -----------------------------------------------------------------------------

set report [open build/flow/reports/macro_slack.txt w]
puts $report [format "%-40s %-16s %10s %10s" macro cell "read (ps)" "input (ps)"]
foreach inst [lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {get_full_name $cell}]] {
    set cell [get_cells $inst]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set read_paths  [find_timing_paths -path_delay max -from $outputs]
    set input_paths [find_timing_paths -path_delay max -to $inputs]
    set read  [expr {[llength $read_paths]  ? [format %.1f [get_property [lindex $read_paths 0] slack]] : "--"}]
    set input [expr {[llength $input_paths] ? [format %.1f [get_property [lindex $input_paths 0] slack]] : "--"}]
    puts $report [format "%-40s %-16s %10s %10s" $inst [get_property $cell ref_name] $read $input]
}
close $report
