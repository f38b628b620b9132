source flow/settings.tcl
load_stage 11_eco

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set spacing [expr {round($metal1_spacing * $dbu)}]

# ROUTED METAL1
# The router reaches cell pins through Via1, whose lower plate lies on Metal1. Every such plate and
# any Metal1 wire is kept by row, grown by the Metal1 spacing.
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] [[$row getBBox] yMax] }]]
set row_pitch [expr {round($row_height * $dbu)}]
set row_origin [lindex $rows 0 0]

proc add_blocked {x0 y0 x1 y1} {
    set first [expr {($y0 - $::spacing - $::row_origin) / $::row_pitch}]
    set last [expr {($y1 + $::spacing - $::row_origin) / $::row_pitch}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend ::blocked $row [list [expr {$x0 - $::spacing}] [expr {$y0 - $::spacing}] \
            [expr {$x1 + $::spacing}] [expr {$y1 + $::spacing}]]
    }
}

set blocked [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getBottomLayer] ne $metal1} {
                continue
            }

            # The via's boxes are given about its own origin, which the shape's box places.
            set all [$via getBBox]
            set box [$shape getBox]
            set dx [expr {[$box xMin] - [$all xMin]}]
            set dy [expr {[$box yMin] - [$all yMin]}]
            foreach plate [$via getBoxes] {
                if {[$plate getTechLayer] eq $metal1} {
                    add_blocked [expr {[$plate xMin] + $dx}] [expr {[$plate yMin] + $dy}] \
                        [expr {[$plate xMax] + $dx}] [expr {[$plate yMax] + $dy}]
                }
            }
        } elseif {[$shape getTechLayer] eq $metal1} {
            add_blocked [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# DECAP
# Decap goes into every row gap that it fits, with the narrow fill cells beside it, and is taken out
# again wherever its Metal1 would come closer to a routed plate than the spacing rule allows, since
# its supply fingers cover most of the cell.
filler_placement -prefix FILL_ [concat $decap_cells [lrange $fill_cells end-1 end]]
set removed 0
set decap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $decap_cells} {
        continue
    }
    set box [$inst getBBox]
    set row [expr {([$box yMin] - $row_origin) / $row_pitch}]
    set clash 0
    if {[dict exists $blocked $row]} {
        foreach plate [dict get $blocked $row] {
            lassign $plate x0 y0 x1 y1
            if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
                set clash 1
                break
            }
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
        incr removed
    } else {
        set decap_area [expr {$decap_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
}

# FILL
filler_placement -prefix REFILL_ $fill_cells
global_connect
check_placement

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set share [expr {$decap_area / $row_area}]
puts [format "DECAP %.0f um2, %.1f%% of %.0f um2 core rows; %d cells left out beside routed Metal1" \
    $decap_area [expr {100.0 * $share}] $row_area $removed]
if {$share < $decap_share} {
    error [format "decap covers %.1f%% of the core rows, under %.1f%%" [expr {100.0 * $share}] [expr {100.0 * $decap_share}]]
}

save_stage 12_fill
