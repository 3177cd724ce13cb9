###############################################################################
# check_modes.tcl  Unconstrained endpoints of the placed design, one mode
###############################################################################

source flow/common.tcl

set mode $::env(SDC_MODE)
set checkpoint [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/detail_place.odb"}]
if {![file exists $checkpoint] || ![file exists constraints/$mode.sdc]} {
    puts "FAIL: no $checkpoint or no constraints/$mode.sdc"
    exit 1
}

read_libraries
read_db $checkpoint
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

# Outside shift the scan ports are false paths and scan_en = 0 closes every
# scan input, so those endpoints are cut on purpose. Shift times them all.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open {}
foreach line [split $text "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning* $pin] || [string match *endpoints* $pin]} continue
    if {$mode ne "shift" && ([string match scan_out* $pin] || [string match */SI $pin])} continue
    lappend open $pin
}
puts "$mode: [llength $open] unconstrained endpoints"
if {[llength $open]} {
    puts [join [lrange $open 0 19] "\n"]
    puts "FAIL: $mode has [llength $open] unconstrained endpoints"
    exit 1
}

report_wns -digits 1
report_tns -digits 1
puts "check_modes: $mode pass"
