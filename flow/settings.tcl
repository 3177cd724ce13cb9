###############################################################################
# settings.tcl  Layout settings of yaqui_bpe, by stage
###############################################################################

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT first: it gives the flops, taps, clock buffers and scan cells.
set vt_list     {LVT RVT SLVT}
set vt_suffix   {LVT L RVT R SLVT SL}
set macro_cells {fakeram_256x64 fakeram7_64x28 fakeram7_64x21}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set target_utilization        0.56      ;# standard cells over the core outside the macros
set utilization_margin        0.04      ;# placed design, before the clock tree
set routed_utilization_margin 0.01
set layout_growth             0.109     ;# taps, port buffers, clock tree and repair: run 004
set die_aspect                1.2       ;# width over height, long edge south
set core_margin               1.08      ;# die edge to core, four rows
set strip_rows                20        ;# always-on strip along the south edge
set sequencer_channel         20.0      ;# between the firmware macros; wider than a tapped row needs
set macro_halo_x              1.0
set macro_halo_y              1.08
set tap_distance              25.0
set pin_layer                 M5

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set bump_pitch      40.0
set bump_origin     20.0
set bump_size       16.0
set supply_volts    0.63        ;# slow corner
set peak_power_mw   37.0        ;# peak workload at the typical corner
set macro_power_mw  {fakeram_256x64 3.0 fakeram7_64x28 0.8 fakeram7_64x21 0.8}
set ir_limit_pct    2.4
set m8_width        1.8         ;# engine straps, VSS and VDD_SW alternating
set m8_pitch        8.0
set m8_offset       1.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_cell      SDFHx1_ASAP7_75t_L
set scan_excluded  {^u_aon/u_psc/}
set engine_chains  8

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density  0.62
set signal_layers  M2-M7
set clock_layers   M4-M7
set port_buffer    BUFx4_ASAP7_75t_L

set slvt_limit     0.28         ;# of all logic cells

# Repair keeps the synthesized Vt share and the flops' single Vt.
set repair_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL DFFHQx4_* SDF* ICG*
    DFF*_ASAP7_75t_R DFFHQNx2_* DFFHQNx3_*
}
