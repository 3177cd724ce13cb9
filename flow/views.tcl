###############################################################################
# views.tcl  Abstract, netlist, parasitics, timing and mode views
###############################################################################

source flow/common.tcl

set views_dir build/views
set view      $::env(VIEW)

# -----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# -----------------------------------------------------------------------------

if {$view eq "abstract"} {
    open_stage final

    write_abstract_lef -bloat_occupied_layers $views_dir/yaqui_bpe.lef

    write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/yaqui_bpe.v

    # Nothing is saved after this extraction, so the router's patches stay.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    write_spef $views_dir/yaqui_bpe.spef
    exit
}

# -----------------------------------------------------------------------------
# Libraries of one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, the fast model took the slow
# clock-to-output. A view is a corner (functional model), MODE_CORNER (model
# of the off, shift or capture mode) or sdc_MODE_CORNER.
if {![regexp {^sdc_(func|off|shift|capture)_(ss|ff|tt)$} $view -> mode corner]
    && ![regexp {^(off|shift|capture)_(ss|ff|tt)$} $view -> model_mode corner]} {
    set corner $view
}
set process [string toupper $corner]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list { read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef }
foreach macro $macro_cells { read_lef $platform_dir/lef/$macro.lef }
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
}
foreach macro $macro_cells { read_liberty $platform_dir/lib/NLDM/$macro.lib }

read_db $build_dir/final.odb

# The port delays refer to the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the parasitics come first.
read_spef $views_dir/yaqui_bpe.spef

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

# write_sdc keeps each port delay's -reference_pin, a register clock pin of
# this netlist, so the written file sources nothing. The register nearest the
# mean arrival differs between corners, and with it the port slack, so each
# corner gets its own file. The driving cell stays in, because the file
# serves flat timing of the block alone, where the port's driver belongs to
# the environment.
if {[info exists mode]} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    set sdc_file $views_dir/yaqui_bpe_${mode}_$corner.sdc
    write_sdc -no_timestamp $sdc_file.body
    set body [open $sdc_file.body]
    set written [read $body]
    close $body
    set out [open $sdc_file w]
    puts $out "# yaqui_bpe mode $mode at $process, written by make views; times in ps, loads in fF"
    puts -nonewline $out $written
    close $out
    file delete $sdc_file.body
    exit
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Without the driving cell on the inputs: the model would carry it in every
# arc, and the top counts its own driver again.
set ::sdc_views        1
set ::clock_tree_built 1
if {[info exists model_mode]} {
    read_sdc constraints/$model_mode.sdc
    source $platform_dir/setRC.tcl
} else {
    read_constraints
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

set lib_file $views_dir/yaqui_bpe_$view.lib
write_timing_model -library_name yaqui_bpe_$view -cell_name yaqui_bpe $lib_file

# -----------------------------------------------------------------------------
# scan_en arcs of the test models
# -----------------------------------------------------------------------------

# The mode's case analysis holds scan_en, so the model above has no arc on it.
# A second model is written with scan_en free, and only its scan_en pin's
# setup and hold groups are moved into the first, with their templates
# renamed: every other pin keeps the arcs of the mode, whose scan muxes and
# clock gates the case analysis sets. The free model's arcs from scan_en
# through the scan gates to scan_out are left out, since the chain outputs are
# timed against their clocks alone. The capture model always takes the arcs,
# the shift model only with SCAN_EN_ARCS=1, because release 1.4.1's committed
# shift models have none.
set scan_en_arcs [expr {[info exists ::env(SCAN_EN_ARCS)] && $::env(SCAN_EN_ARCS) eq "1"}]
if {![info exists model_mode] || !($model_mode eq "capture" || $model_mode eq "shift" && $scan_en_arcs)} {
    exit
}

unset_case_analysis [get_ports scan_en]
set free_file $views_dir/yaqui_bpe_$view.scan_en.lib
write_timing_model -library_name yaqui_bpe_$view -cell_name yaqui_bpe $free_file

set file [open $free_file]
set free_lines [split [read $file] \n]
close $file
set file [open $lib_file]
set lines [split [read $file] \n]
close $file
file delete $free_file

# Lines of the group that opens at line START, braces counted
proc group_end {lines start} {
    set depth 0
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} { return $index }
    }
    error "views: group at line [expr {$start + 1}] is not closed"
}

# Timing groups of the free model's scan_en pin
set start [lsearch -regexp $free_lines {^\s*pin\("scan_en"\) \{$}]
if {$start < 0} { error "views: the model with scan_en free has no scan_en pin" }
set end [group_end $free_lines $start]
set arcs {}
for {set index [expr {$start + 1}]} {$index < $end} {incr index} {
    if {![regexp {^\s*timing\(\) \{$} [lindex $free_lines $index]]} continue
    set last [group_end $free_lines $index]
    lappend arcs {*}[lrange $free_lines $index $last]
    set index $last
}
if {![llength $arcs]} { error "views: scan_en has no arcs with its case analysis taken off" }

# Their templates, renamed
set templates {}
set rename {}
foreach name [lsort -unique [regexp -all -inline {template_[0-9]+} [join $arcs \n]]] {
    set first [lsearch -exact $free_lines "  lu_table_template($name) \{"]
    if {$first < 0} { error "views: template $name is not in the model with scan_en free" }
    lappend templates {*}[lrange $free_lines $first [group_end $free_lines $first]]
    lappend rename "($name)" "(scan_en_$name)"
}
set arcs [lmap line $arcs { string map $rename $line }]
set templates [lmap line $templates { string map $rename $line }]

# The templates go before the cell, the arcs at the end of scan_en's pin group.
set cell [lsearch -regexp $lines {^\s*cell \("yaqui_bpe"\) \{$}]
set start [lsearch -regexp $lines {^\s*pin\("scan_en"\) \{$}]
if {$cell < 0 || $start < $cell} { error "views: no cell or no scan_en pin in $lib_file" }
set end [group_end $lines $start]
set lines [concat [lrange $lines 0 [expr {$cell - 1}]] $templates [lrange $lines $cell [expr {$end - 1}]] $arcs [lrange $lines $end end]]
set file [open $lib_file w]
puts -nonewline $file [join $lines \n]
close $file
puts "views: [llength [lsearch -all -regexp $arcs {^\s*timing\(\) \{$}]] timing groups of scan_en moved into $lib_file"
