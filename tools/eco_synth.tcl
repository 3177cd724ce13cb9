###############################################################################
# eco_synth.tcl  Synthesis of an ECO's gate patch at the slow corner
###############################################################################

# gatesyn eco_synth.tcl TOP OUT_FILE SOURCE..

set top      [lindex $argv 0]
set out_file [lindex $argv 1]
set sources  [lrange $argv 2 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries, as for the block
# -----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# The patch's flops stay off the scan chains, so they are plain LVT flops
# with the block's own cell list.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_* DFFASRHQNx1_*
    SDF* ICG*
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

set_thread_count 4

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set_flatten_separator /
read_rtl -top $top {*}$sources

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every input is a register pin of the block, about 100 ps after the edge.
# The patch stands in free sites beside cells that stay where they are, so
# it is built for 850 ps to leave room for longer wires than the block's.
create_clock -name clk -period 850 [get_ports clk]
set_input_delay  100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]

synthesize -effort medium

write_netlist -flat -paths $out_file
report_cell_usage -flat
report_results
