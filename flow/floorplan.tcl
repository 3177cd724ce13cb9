###############################################################################
# floorplan.tcl  Outline, macros, always-on strip, taps and pins
###############################################################################

source flow/common.tcl

read_libraries
read_verilog $build_dir/synth.v
link_design yaqui_bpe
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Size from the synthesized cells
# -----------------------------------------------------------------------------

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* [$master getName]] && ![regexp $scan_excluded [plain_name $inst]]} { incr flops }
}

# Scan flops are larger, and the swap comes after this floorplan.
set scan_growth [expr {$flops * ([master_area $scan_cell] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $layout_growth)}]
set core_needed   [expr {$planned_cells / $target_utilization + $macro_area}]

# Solve (aspect * h - 2m) * (h - 2m) = core for the die height h.
set a $die_aspect
set m $core_margin
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_needed}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set row_height  0.270
set site_width  0.054
# The core takes the nearest whole row: rounding up put the die over the
# specification's die-area limit.
set core_height [expr {round(($die_height - 2.0 * $m) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2.0 * $m}]
set die_width   [expr {$die_aspect * $die_height}]
set core_width  [expr {floor(($die_width - 2.0 * $m) / $site_width) * $site_width}]

puts [format "floorplan: %.1f um2 of cells, %d flops to swap (+%.1f um2), %.1f um2 of macros" $cell_area $flops $scan_growth $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_layers

set core_left   $m
set core_bottom $m
set core_right  [expr {$m + $core_width}]
set core_top    [expr {$m + $core_height}]
set center_x    [expr {($core_left + $core_right) / 2.0}]

# -----------------------------------------------------------------------------
# Always-on strip
# -----------------------------------------------------------------------------

set strip_top [expr {$core_bottom + $strip_rows * $row_height}]
set region [odb::dbRegion_create $block strip]
odb::dbBox_create $region \
    [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($strip_top * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region strip]
update_strip_group

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Find each macro by its place in the hierarchy, never by a fixed list.
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [plain_name $inst]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The kit's memories have every pin on their left edge. MY turns them east.
# A macro's pins land on the M4 tracks only from a corner on the 0.108 by
# 0.048 um grid; off it, the router finds no access point on its pins.
proc put_macro {inst x y facing} {
    set x [expr {floor($x / 0.108 + 1e-6) * 0.108}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    set orient [expr {$facing eq "east" ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# Data banks: a column flush with each side edge, pins toward the lanes.
set column_height 0.0
foreach ram {u_ram0 u_ram1} {
    lassign [macro_size [find_macro "bank\\\[?0\\\]?.*$ram/"]] width height
    set column_height [expr {$column_height + $height + 2.0 * $macro_halo_y}]
}
set bank_bottom [expr {($strip_top + $core_top - $column_height) / 2.0}]
set bank_bottom [expr {floor($bank_bottom / $row_height) * $row_height}]
foreach b {0 1} facing {east west} {
    set y $bank_bottom
    foreach ram {u_ram0 u_ram1} {
        set inst [find_macro "bank\\\[?$b\\\]?.*$ram/"]
        lassign [macro_size $inst] width height
        set x [expr {$facing eq "east" ? $core_left : $core_right - $width}]
        put_macro $inst $x $y $facing
        set y [expr {$y + $height + 2.0 * $macro_halo_y}]
    }
}

# Firmware: flush with the north edge, pins facing across the sequencer.
set firmware_bottom $core_top
foreach fw {u_fw0 u_fw1} facing {east west} {
    set inst [find_macro "u_seq/$fw/"]
    lassign [macro_size $inst] width height
    set x [expr {$facing eq "east" ? $center_x - $sequencer_channel / 2.0 - $width : $center_x + $sequencer_channel / 2.0}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_top - $height}]
    put_macro $inst $x $y $facing
    set firmware_bottom [expr {min($firmware_bottom, $y)}]
}

# Profile tables: two stacks under the firmware that continue its channel.
# The address generator and operand tables lead toward the banks, the MAC
# table ends nearest the lanes, and the stream table nearest the FIFOs.
set stacks {
    east {u_prof/u_agen/ u_prof/u_opnd/ u_prof/u_mac/}
    west {u_prof/u_spec/ u_prof/u_wback/ u_prof/u_strm/}
}
# A profile macro's grid climbs to the engine's M8 straps, which alternate
# VSS and VDD_SW every half pitch. A 6 um macro fits between two of them, so
# each macro moves down by rows until it is crossed by two.
proc m8_straps_across {bottom top} {
    global core_bottom m8_width m8_pitch m8_offset
    set overlap 0.6
    set count 0
    set step [expr {$m8_pitch / 2.0}]
    set first [expr {$core_bottom + $m8_offset - $m8_width / 2.0}]
    for {set k [expr {int(floor(($bottom - $first) / $step)) - 1}]} {$first + $k * $step < $top} {incr k} {
        set low  [expr {max($bottom, $first + $k * $step)}]
        set high [expr {min($top, $first + $k * $step + $m8_width)}]
        if {$high - $low >= $overlap} { incr count }
    }
    return $count
}
dict for {facing tables} $stacks {
    set y [expr {$firmware_bottom - 2.0 * $macro_halo_y}]
    foreach table $tables {
        set inst [find_macro $table]
        lassign [macro_size $inst] width height
        set x [expr {$facing eq "east" ? $center_x - $sequencer_channel / 2.0 - $width : $center_x + $sequencer_channel / 2.0}]
        set x [expr {round($x / $site_width) * $site_width}]
        set y [expr {floor(($y - $height) / $row_height) * $row_height}]
        while {[m8_straps_across [expr {floor($y / 0.048 + 1e-6) * 0.048}] [expr {floor($y / 0.048 + 1e-6) * 0.048 + $height}]] < 2} {
            set y [expr {$y - $row_height}]
        }
        put_macro $inst $x $y $facing
    }
}

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------

# Cutting the rows around each macro is the keep-out: no cell stands within
# the halo, and rows beside a flush macro stay long enough to hold taps.
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every port is on the south edge, grouped by interface from west to east.
proc edge_span {from to} {
    global die_width
    format "bottom:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}

set_io_pin_constraint -region [edge_span 0.03 0.33] -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region [edge_span 0.34 0.47] -pin_names [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_io_pin_constraint -region [edge_span 0.47 0.53] -pin_names [get_ports {clk rst_n hclk hresetn irq pwr_req pwr_ack}]
set_io_pin_constraint -region [edge_span 0.53 0.66] -pin_names [get_ports {hrdata[*] hreadyout hresp}]
set_io_pin_constraint -region [edge_span 0.67 0.97] -pin_names [get_ports {m_axis_*}]

# Scan ports are free along the edge, so they fall between the groups.
place_pins -hor_layers M4 -ver_layers $pin_layer -exclude left:* -exclude right:* -exclude top:*

save_stage floorplan
