###############################################################################
# global_place.tcl  Timing-driven global placement
###############################################################################

source flow/common.tcl
open_stage scan_swap

set_thread_count 8
set_dont_use $repair_dont_use

hold_strip_inputs 1
global_placement -timing_driven -density $place_density
hold_strip_inputs 0

# Placement repair adds buffers; those on always-on nets join the strip.
update_strip_group
connect_supplies
save_stage global_place
