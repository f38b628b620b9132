source flow/settings.tcl
load_stage 6_detail_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set flop_masters [dict values $scan_twins]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc area_of {master} {
    set master [[ord::get_db] findMaster $master]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# CELL AREA AND FLOPS
set cell_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set cell_area [expr {$cell_area + [area_of [$master getName]]}]
    if {[$master getName] in $flop_masters} {
        lappend flops $inst
    }
}

# BLOCKED AREAS
# Macros with their halos, where no group can stand.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

proc nearest_group {x y} {
    set best ""
    set best_distance inf
    foreach group $::groups {
        lassign $group gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $group
        }
    }
    list $best $best_distance
}

# GROUP SITES
set pitch [expr {round($spare_pitch * $dbu)}]
set groups {}

# Every SRAM pin channel gets groups along the pin edge, one per pitch of its width.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[$inst getOrient] eq "MX"} {
        set y [expr {[$box yMax] + [$halo yMax] + round(10.0 * $dbu)}]
    } else {
        set y [expr {[$box yMin] - [$halo yMin] - round(10.0 * $dbu)}]
    }
    set width [expr {[$box xMax] - [$box xMin]}]
    set count [expr {max(1, round(double($width) / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend groups [list [expr {[$box xMin] + ($index + 0.5) * $width / $count}] $y]
    }
}

# The channel above the north ring row, where the north ADC pad registers sit.
set north_y [expr {[$core yMax] - round($north_channel * $dbu / 2.0)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set count [expr {int(ceil(double($core_width) / $pitch))}]
for {set index 0} {$index < $count} {incr index} {
    lappend groups [list [expr {[$core xMin] + ($index + 0.5) * $core_width / $count}] $north_y]
}

# The grid over the rest of the core, leaving out points on macros and points that a group already covers.
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {[is_blocked $x $y] || [lindex [nearest_group $x $y] 1] < $pitch / 2} {
            continue
        }
        lappend groups [list $x $y]
    }
}

# A flop that is still beyond the reach, less what legalization may take, gets a group of its own.
set reach [expr {round(($spare_reach - 20.0) * $dbu)}]
foreach flop $flops {
    lassign [centre $flop] x y
    if {[lindex [nearest_group $x $y] 1] > $reach} {
        lappend groups [list $x $y]
    }
}

# GROUP SIZE
# Each group holds one flop and as many copies of the logic cells as the area share needs on the
# routed design, with a tie cell for every max_fanout inputs.
set logic_area [tcl::mathop::+ {*}[lmap master $spare_logic { area_of $master }]]
set logic_inputs 0
foreach master $spare_logic {
    foreach term [[$db findMaster $master] getMTerms] {
        if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
            incr logic_inputs
        }
    }
}
set group_count [llength $groups]
set wanted [expr {$spare_share * (1.0 + $spare_growth) * $cell_area / $group_count}]
set fixed_area [expr {[area_of $spare_flop] + [area_of $tie_high_master] + [area_of $tie_low_master]}]
set copies [expr {max(1, int(ceil(($wanted - $fixed_area) / ($logic_area + $logic_inputs * [area_of $tie_low_master] / $max_fanout))))}]

# GROUPS
proc tie_net {group kind master} {
    set block [ord::get_db_block]
    set index [llength [dict get $::tie_nets $kind]]
    set name spare_${group}_${kind}_$index
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $net
        }
    }
    dict lappend ::tie_nets $kind $net
    lappend ::group_cells $tie
    lappend ::fixed_cells $tie
    return $net
}

# Ties each open input of a cell to a tie net of the group with room left, making one when all are full.
proc tie_inputs {group inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] ne "NULL"} {
            continue
        }
        set kind [expr {[[$term getMTerm] getName] eq "RESET_B" ? "high" : "low"}]
        set net [lindex [dict get $::tie_nets $kind] end]
        if {$net eq "" || [llength [$net getITerms]] > $::max_fanout} {
            set net [tie_net $group $kind [expr {$kind eq "high" ? $::tie_high_master : $::tie_low_master}]]
        }
        $term connect $net
    }
}

set spare_area 0.0
set spare_flops {}
set fixed_cells {}
set index 0
foreach group $groups {
    lassign $group x y
    set group_cells {}
    set tie_nets [dict create low {} high {}]

    # The flop takes the clock net of the nearest functional flop, so an ECO there finds its domain.
    set nearest ""
    set nearest_distance inf
    foreach flop $flops {
        lassign [centre $flop] fx fy
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $flop
        }
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${index}_flop]
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    tie_inputs $index $flop
    lappend group_cells $flop
    lappend spare_flops $flop

    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach master $spare_logic {
            set name spare_${index}_[regsub {^sg13g2_} $master {}]_$copy
            set cell [odb::dbInst_create $block [$db findMaster $master] $name]
            tie_inputs $index $cell
            lappend group_cells $cell
            lappend fixed_cells $cell
        }
    }

    # The cells stand in one line centred on the site, and legalization spreads them into free rows.
    set width 0
    foreach cell $group_cells {
        incr width [[$cell getMaster] getWidth]
    }
    set left [expr {round($x - $width / 2.0)}]
    foreach cell $group_cells {
        $cell setLocation $left [expr {round($y)}]
        $cell setPlacementStatus PLACED
        incr left [[$cell getMaster] getWidth]
        set spare_area [expr {$spare_area + [area_of [[$cell getMaster] getName]]}]
    }
    incr index
}

detailed_placement
check_placement

# The logic and tie cells are kept from every later repair. The flops are left free, because the
# clock tree builder must be able to rewire their clock pins.
set_dont_touch [get_cells [lmap cell $fixed_cells { $cell getName }]]

# REACH
# Every functional flop is measured against the legalized spare flops.
set groups [lmap flop $spare_flops { centre $flop }]
set farthest 0
set farthest_flop ""
foreach flop $flops {
    lassign [centre $flop] x y
    set distance [lindex [nearest_group $x $y] 1]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_flop [$flop getName]
    }
}
set farthest [expr {double($farthest) / $dbu}]
puts [format "SPARES %d groups of %d logic copies, %.0f um2 (%.2f%% of %.0f um2 standard cells)" \
    $group_count $copies $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts [format "SPARES farthest flop %.1f um from a group: %s" $farthest $farthest_flop]
if {$farthest > $spare_reach} {
    error [format "%s is %.1f um from the nearest spare group, over %.0f um" $farthest_flop $farthest $spare_reach]
}
if {$spare_area < $spare_share * $cell_area} {
    error [format "spare cells cover %.0f um2, under %.1f%% of the standard-cell area" $spare_area [expr {100.0 * $spare_share}]]
}

save_stage 7_spares
