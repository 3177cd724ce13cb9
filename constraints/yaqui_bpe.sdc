###############################################################################
# yaqui_bpe.sdc  Clocks, ports and crossings for every mode
###############################################################################

# The mode file sets sdc_mode (func, off, shift or capture) before it sources
# this one.
# Times are in ps and loads in fF, the units of the kit's Liberty.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

if {$sdc_mode in {shift capture}} {
    set core_period   10000.0
    set fabric_period 10000.0
} else {
    set core_period   1017.25
    set fabric_period 2500.0
}

create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory macros have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeram7_64x21}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28 */fakeram7_64x21}]

# -----------------------------------------------------------------------------
# Mode settings
# -----------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
    # Shift mode: every flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Capture and mission modes: the scan muxes and clock gate overrides are closed.
    set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "off"} {
    # Engine off: the power-state controller holds every clamp's pass input
    # low, so the strip's outputs from the engine are constant 0.
    set_case_analysis 0 [get_pins u_aon/u_iso/*/B]
} elseif {$sdc_mode in {shift capture}} {
    # Scan runs with the engine awake and pwr_req and hresetn held high, and
    # the controller is on no chain, so it holds every clamp open.
    set_case_analysis 1 [get_pins u_aon/u_iso/*/B]
}

# -----------------------------------------------------------------------------
# Port groups
# -----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set ahb_inputs     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn}]
set ahb_outputs    [get_ports {hrdata[*] hreadyout hresp irq}]

# The timing views are written with sdc_views set: a driving cell would be
# counted into every arc of the block's model.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# -----------------------------------------------------------------------------
# Core clock interfaces: stream in, stream out, core reset
# -----------------------------------------------------------------------------

if {$sdc_mode in {shift capture}} {
    set stream_budget 2500.0
} else {
    set stream_budget 410.0
}

set core_outside [at_mean_arrival clk]
set_input_delay  {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay  {*}$core_outside -min 0.0            $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0            $stream_outputs

# -----------------------------------------------------------------------------
# Fabric clock interfaces: AHB-Lite slave, fabric reset, interrupt
# -----------------------------------------------------------------------------

if {$sdc_mode in {shift capture}} {
    set ahb_budget 2500.0
} else {
    set ahb_budget 1250.0
}

set fabric_outside [at_mean_arrival hclk]
set_input_delay  {*}$fabric_outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0         $ahb_inputs
set_output_delay {*}$fabric_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0         $ahb_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 7 run on clk and chain 8 on hclk, at the tester's 25% of the
# 100 MHz shift clock in every mode.
set scan_budget 2500.0
set engine_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set engine_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside   -max $scan_budget $engine_scan_inputs
set_input_delay  {*}$core_outside   -min 0.0          $engine_scan_inputs
set_input_delay  {*}$fabric_outside -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$fabric_outside -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside   -max $scan_budget $engine_scan_outputs
set_output_delay {*}$core_outside   -min 0.0          $engine_scan_outputs
set_output_delay {*}$fabric_outside -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0.0          [get_ports {scan_out[8]}]

# Outside shift the chain inputs reach only scan inputs that scan_en = 0
# shuts: the tester drives these ports in shift mode alone. The equivalence
# check of the stitched netlist, with scan_en held at 0, proves that no
# function depends on scan_in. The chain outputs need no exception, since
# the scan gates hold them at 0 outside shift.
if {$sdc_mode ne "shift"} {
    set_false_path -from [get_ports {scan_in[*]}]
}

# -----------------------------------------------------------------------------
# Power handshake
# -----------------------------------------------------------------------------

# pwr_req comes from the power manager on no clock and enters a two-flop
# synchronizer. Bound the wire and cell delay only, and take hold off.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports pwr_req]
set_false_path -hold -from [get_ports pwr_req]   ;# no edge relation to any clock

# pwr_ack is a level that the power manager synchronizes on its own clock.
# Bound the path from its flop to the pin, and take hold off.
set_max_delay 1000.0 -ignore_clock_latency -to [get_ports pwr_ack]
set_false_path -hold -to [get_ports pwr_ack]     ;# no edge relation to any clock

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------

# Every signal between the clocks is a level or toggle caught by a yaqui_sync
# first stage, or held address, data and response words that the receiver
# samples only once a synchronized request or acknowledge says they are
# stable. Bound the path so that the held words settle within one fabric
# period, and take hold off since no edge relation exists.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]   ;# held words into the strip
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]   ;# held words into the engine
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]   ;# asynchronous clocks, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]   ;# asynchronous clocks, no hold relation
