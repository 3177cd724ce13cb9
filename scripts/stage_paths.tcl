###############################################################################
# stage_paths.tcl  Worst routed path of each pipeline stage
###############################################################################

# Run by the layout tool from the project root on the routed database, at
# the slow corner with its extracted parasitics.

source flow/common.tcl
open_stage final
read_spef $build_dir/route.spef

set report $build_dir/reports/stage_paths.txt
set out [open $report w]

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# name, start points, end points
set stages {
    P  {u_engine/u_seq/u_fw*/u_macro/rd_out*}   {u_engine/u_seq/u_fw*/u_macro/addr_in* u_engine/u_seq/u_fw*/u_macro/ce_in u_engine/u_prof/*/u_macro/addr_in*}
    X  {u_engine/u_prof/*/u_macro/rd_out*}      {u_engine/bank*/u_ram*/u_macro/addr_in* u_engine/bank*/u_ram*/u_macro/ce_in}
    R  {u_engine/bank*/u_ram*/u_macro/rd_out*}  {}
    W  {}                                       {u_engine/bank*/u_ram*/u_macro/wd_in* u_engine/bank*/u_ram*/u_macro/we_in}
}

foreach {stage from to} $stages {
    set arguments {}
    if {$from ne ""} { lappend arguments -from [get_pins $from] }
    if {$to ne ""} { lappend arguments -to [get_pins $to] }
    set path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
    if {[llength $path] == 0} { error "stage_paths: no path for stage $stage" }
    set slack [get_property [lindex $path 0] slack]
    set start [get_full_name [get_property [lindex $path 0] startpoint]]
    set end   [get_full_name [get_property [lindex $path 0] endpoint]]
    puts $out [format "%-3s %8.1f ps  %s -> %s" $stage $slack $start $end]
}

# Accumulator loop of every lane
set path [find_timing_paths -to [get_pins -hierarchical */acc_*/D] -path_delay max -group_path_count 1]
if {[llength $path] == 0} { error "stage_paths: no accumulator path" }
puts $out [format "%-3s %8.1f ps  %s -> %s" M2 [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] startpoint]] [get_full_name [get_property [lindex $path 0] endpoint]]]

# The loop alone: accumulator register, 40-bit add, feedback select, back
set path [find_timing_paths -from [get_pins -hierarchical */acc_*/CLK] -to [get_pins -hierarchical */acc_*/D] -path_delay max -group_path_count 1]
if {[llength $path] == 0} { error "stage_paths: no accumulator loop path" }
puts $out [format "%-3s %8.1f ps  %s -> %s (loop)" M2 [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] startpoint]] [get_full_name [get_property [lindex $path 0] endpoint]]]

close $out
puts [exec cat $report]
