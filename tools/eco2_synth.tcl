###############################################################################
# eco2_synth.tcl  Synthesis of ECO 2's gate patch onto spare masters
###############################################################################

# gatesyn eco2_synth.tcl TOP OUT_FILE SOURCE..

set top      [lindex $argv 0]
set out_file [lindex $argv 1]
set sources  [lrange $argv 2 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Spare masters only
# -----------------------------------------------------------------------------

# A metal-only change can use only the gates that release 1.4 carries as
# spares (plan section 14.1), so every other cell is barred.
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
set_dont_use *
unset_dont_use {
    INVx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
    XOR2x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
}

set_thread_count 4

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set_flatten_separator /
read_rtl -top $top {*}$sources
set_design_rules -same_polarity

# The patch has no register. Its inputs are register pins of the block,
# which arrive early, and the old next-state nets of the three D pins, which
# arrive late, some 850 ps after the edge at SS. Those get one gate to the
# D pin, and the rest of the period is left to the wires between spares.
create_clock -name clk -period 1000
set_input_delay  100 -clock clk [all_inputs]
set_input_delay  750 -clock clk [get_ports {*_d *_dn}]
set_output_delay 150 -clock clk [all_outputs]

synthesize -effort high

write_netlist -flat -paths $out_file
report_cell_usage -flat
report_results
