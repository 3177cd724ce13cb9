###############################################################################
# synth.tcl  Synthesis of yaqui_bpe at the slow corner
###############################################################################

# gatesyn synth.tcl TOP FILE_LIST OUT_DIR

lassign $argv top file_list out_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT comes first: it sets the time unit, and flops are held to it below.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x21} {
    read_liberty $lib_dir/$macro.lib
}

# Tiny drive strengths crowd the pins, DFFHQx4 has no scan twin, and the
# asynchronous flop has none either. Flops and latches come from LVT only,
# so that the scan swap keeps one Vt.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_* DFFASRHQNx1_*
    SDF* ICG*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

set_thread_count 8

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list

# The strip and the engine stay modules so that every cell keeps its
# domain's prefix. -in_place keeps their ports as written: a plain keep let an
# inverter inside the engine serve logic of the strip, which the switched
# supply would leave unknown.
set_flatten_separator /
set_keep_hierarchy -in_place yaqui_aon yaqui_engine

read_rtl -top $top {*}$sources

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir constraints constraints/func.sdc

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

write_netlist -flat -paths $out_dir/synth.v
report_results                  > $out_dir/synth_results.txt
report_cell_usage -flat         > $out_dir/synth_cells.txt
report_estimate -path_count 20  > $out_dir/synth_estimate.txt
