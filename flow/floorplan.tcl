source flow/settings.tcl

# DESIGN
read_views slow
read_verilog $build_dir/synth/$design_top.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREAS
# A flop is counted at the area of its scan twin, which replaces it before placement.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# CORE AND DIE
# Each side of the die holds the core-to-pad margin, the pad, the bond pad and the seal-ring offset.
# The core origin sits on a point where the site and row grids and the Metal1 and Metal2 tracks meet.
set ring_depth [expr {$pad_margin + $pad_height + $bond_pad + $seal_offset}]
set core_offset [expr {ceil($ring_depth / $origin_grid) * $origin_grid}]

# The core is square at the planned utilization of macros and standard cells on the routed design,
# so it leaves room for the cells that placement, spares, clock trees and repair add. Its height is a
# whole number of rows, and its width the same less what is short of a whole site.
set needed [expr {($macro_area + (1.0 + $placement_growth) * $cell_area) / $core_utilization}]
set core_side [expr {ceil(sqrt($needed) / $row_height) * $row_height}]

# A core that would take the die past its limit is cut to the largest that fits. That is allowed only
# while the expected routed utilization stays within the utilization check's upper bound.
set largest_core [expr {floor(($die_limit - 2.0 * $core_offset) / $row_height) * $row_height}]
if {$core_side > $largest_core} {
    set core_side $largest_core
}
set expected [expr {($macro_area + (1.0 + $placement_growth) * $cell_area) / ($core_side * $core_side)}]
puts [format "FLOORPLAN expected routed utilization %.2f%%, planned %.0f%%" [expr {100.0 * $expected}] \
    [expr {100.0 * $core_utilization}]]
if {$expected > $core_utilization_most} {
    error [format "the die area limit caps the core at %.2f um, where the utilization would reach %.2f%%" \
        $core_side [expr {100.0 * $expected}]]
}
set core_height [format %.2f $core_side]
set core_width [format %.2f [expr {floor($core_side / $site_width + 1e-6) * $site_width}]]

# The die is rounded up to whole microns, which keeps the pad rows on their 1 um sites. The pad rows
# between the corner cells must also hold the longest side's pads with a filler between neighbours,
# and the north row's west half its eleven ADC pads.
set die_side [expr {ceil($core_height + 2.0 * $core_offset)}]
set pad_row_offset [expr {$bond_pad + $seal_offset}]
set longest_side [tcl::mathfunc::max [llength $pads(west)] [llength $pads(east)] [llength $pads(south)] \
    [expr {[llength $pads(north_west)] + [llength $pads(north_east)]}]]
set row_needed [tcl::mathfunc::max [expr {$longest_side * ($pad_width + 1.0)}] \
    [expr {2.0 * [llength $pads(north_west)] * ($pad_width + 1.0)}]]
set die_side [tcl::mathfunc::max $die_side [expr {ceil($row_needed + 2.0 * ($pad_row_offset + $pad_height))}]]
if {$die_side > $die_limit} {
    error [format "a die of %.0f um is over the %.0f um that the die area limit allows" $die_side $die_limit]
}

puts [format "FLOORPLAN macros %.0f um2, cells with scan %.0f um2, growth %.3f, core %.2f x %.2f um, die %.0f um" \
    $macro_area $cell_area $placement_growth $core_width $core_height $die_side]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] -site $site \
    -core_area [list $core_offset $core_offset [expr {$core_offset + $core_width}] [expr {$core_offset + $core_height}]]

# TRACKS
# Signal tracks follow the cell grid, 0.48 um across and 0.42 um along the rows, and not the
# pitches of the technology LEF, which miss the pins of the cells.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_fake_io_site -name pad_site -width 1 -height $pad_height
make_fake_io_site -name pad_corner_site -width $pad_height -height $pad_height
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
    -offset $pad_row_offset

# Pads are spread evenly over their stretch of the row, so clk_adc, in the middle of the west side,
# and clk_core, in the middle of the south side, sit on the centre lines of the die.
set row_start [expr {$pad_row_offset + $pad_height}]
set row_length [expr {$die_side - 2.0 * $row_start}]
set half_row [expr {$row_length / 2.0}]
foreach {row names start length} [list \
    IO_WEST $pads(west) $row_start $row_length \
    IO_NORTH $pads(north_west) $row_start $half_row \
    IO_NORTH $pads(north_east) [expr {$row_start + $half_row}] $half_row \
    IO_EAST $pads(east) $row_start $row_length \
    IO_SOUTH $pads(south) $row_start $row_length] {
    set pitch [expr {$length / [llength $names]}]
    if {$pitch < $pad_width + 1.0} {
        error [format "%d pads on %.0f um of %s leave a pitch of %.1f um" [llength $names] $length $row $pitch]
    }
    set index 0
    foreach name $names {
        set location [expr {round($start + ($index + 0.5) * $pitch - $pad_width / 2.0)}]
        place_pad -row $row -location $location $name
        incr index
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}

# The supply rails that run through the pad cells join by abutment under the names of the supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

set pad_names [lmap inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
    $inst getName
}]
place_bondpad -bond bondpad_70x70 -offset [list [expr {($pad_width - $bond_pad) / 2.0}] -$bond_pad] $pad_names
remove_io_rows

# Each signal port is drawn on its bond pad in Metal5 rather than TopMetal2, since no signal may lie
# above Metal5 and the port counts as a signal shape. Supply ports stay on TopMetal2.
set port_layer [[ord::get_db_tech] findLayer $top_signal_layer]
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$port getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $port_layer {*}$corners
        $pin setPlacementStatus FIRM
    }
}

# MACROS
# The SRAMs are found by master and by the name of their wrapper.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Places a macro with its lower-left corner at x, y of the core, on the site and row grid, and
# keeps its halo clear of cells. The halo is given in the macro's frame with the pins at the bottom.
proc put_macro {inst x y orient halo} {
    set x [expr {$::core_offset + [snap $x $::site_width]}]
    set y [expr {$::core_offset + [snap $y $::row_height]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM

    lassign $halo left bottom right top
    if {$orient eq "MX"} {
        lassign [list $top $bottom] bottom top
    }
    set dbu $::dbu
    odb::dbBox_create $inst [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - round($left * $dbu)}] [expr {[$box yMin] - round($bottom * $dbu)}] \
        [expr {[$box xMax] + round($right * $dbu)}] [expr {[$box yMax] + round($top * $dbu)}]
}

set ring_master RM_IHPSG13_1P_512x32_c2_bm_bist
set ring_width [expr {[[[ord::get_db] findMaster $ring_master] getWidth] / double($dbu)}]
set sram_height [expr {[[[ord::get_db] findMaster $ring_master] getHeight] / double($dbu)}]
set ring_row [expr {4 * $ring_width + 3 * $sram_gap}]

# The north row lies against the east end, so that the west end channel, which carries the north ADC
# nets down to the front end, is as wide as the core allows. The south row is centred, which puts the
# gap between rings 5 and 6 on the clk_core pad.
set east_end 20.0
set north_x [expr {$core_width - $east_end - $ring_row}]
set south_x [expr {($core_width - $ring_row) / 2.0}]
if {$north_x < 20.0} {
    error [format "a core of %.2f um leaves %.1f um at the west end of the ring rows, below 20 um" $core_width $north_x]
}
set north_y [expr {$core_height - $north_channel - $sram_height}]
puts [format "FLOORPLAN ring rows leave %.1f um at the west end of the north row and %.1f um at each end of the south row" \
    $north_x $south_x]

for {set ring 0} {$ring < 8} {incr ring} {
    set inst [find_macro $ring_master "u_ring_$ring\[./\]u_sram\[./\]u_macro\$"]
    set column [expr {$ring % 4}]
    if {$ring < 4} {
        put_macro $inst [expr {$north_x + $column * ($ring_width + $sram_gap)}] $north_y R0 $ring_halo
    } else {
        put_macro $inst [expr {$south_x + $column * ($ring_width + $sram_gap)}] 0.0 MX $ring_halo
    }
}

# The replica sits at the centre line, below the north ring channel, with its pins down to the lanes.
set replica [find_macro RM_IHPSG13_1P_512x16_c2_bm_bist "u_replica\[./\]u_sram\[./\]u_macro\$"]
set replica_width [expr {[[$replica getMaster] getWidth] / double($dbu)}]
set replica_y [expr {$north_y - $ring_channel - $sram_height}]
put_macro $replica [expr {($core_width - $replica_width) / 2.0}] $replica_y R0 $block_halo

# The result SRAMs fill the east half, pins facing the shared channel that holds the peak and phase
# units, and the pair is centred between the south ring channel and the replica.
set result_up [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_result_up\[./\]u_sram\[./\]u_macro\$"]
set result_dn [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_result_dn\[./\]u_sram\[./\]u_macro\$"]
set result_width [expr {[[$result_up getMaster] getWidth] / double($dbu)}]
set result_x [expr {$core_width - $result_east_space - $result_width}]
set pair_height [expr {2 * $sram_height + $result_channel}]
set pair_floor [expr {$sram_height + $ring_channel}]
set pair_y [expr {$pair_floor + ($replica_y - $pair_floor - $pair_height) / 2.0}]
if {$pair_y < $pair_floor} {
    error [format "the result SRAMs need %.1f um more height between the south ring channel and the replica" \
        [expr {$pair_floor - $pair_y}]]
}
put_macro $result_dn $result_x $pair_y MX $block_halo
put_macro $result_up $result_x [expr {$pair_y + $sram_height + $result_channel}] R0 $block_halo

cut_rows

save_stage 1_floorplan
