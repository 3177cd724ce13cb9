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
# of the off or shift mode) or sdc_MODE_CORNER.
if {![regexp {^sdc_(func|off|shift)_(ss|ff|tt)$} $view -> mode corner]
    && ![regexp {^(off|shift)_(ss|ff|tt)$} $view -> model_mode corner]} {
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

write_timing_model -library_name yaqui_bpe_$view -cell_name yaqui_bpe $views_dir/yaqui_bpe_$view.lib
