source flow/settings.tcl
load_stage_scenes 10_detail_route
source $rc_rules
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rcx_rules
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]
set reports $build_dir/reports

# Extracts the routed wires and adds the density fill's capacitance to every net, for its routed length
# on each layer, as sign-off's fill timing check does. The fill is drawn into the GDS alone, so the
# database never sees it.
proc extract_with_fill {name} {
    set base $::build_dir/reports/$name
    extract_parasitics -for_timing
    write_def $base.def
    write_spef $base.spef
    exec python3 scripts/fill_parasitics.py --def $base.def --capacitance $::fill_capacitance \
        --spef $base.spef --output $base.fill.spef > $base.fill.log
    read_spef $base.fill.spef
    file delete $base.def $base.spef $base.fill.spef
}

proc cell_area {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    return $area
}

proc total_power {} {
    with_output_to_variable text {report_power -scene func_slow -digits 5}
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "no total in the power report"
    }
    list $internal $switching $leakage $total
}

# BEFORE
# The timing reports of this stage include the fill's load.
extract_with_fill 10_power_recovery_before
set found [report_stage 10_power_recovery_before $scenes]
set area_before [cell_area]
set power_before [total_power]

# Pin positions and masters before the recovery, so that only the changed nets are routed again.
proc pin_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [pin_signatures]
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# LONG WIRES
# The weak drivers of long wires get the drive-4 cells that the ECO gives them for the fill's load
# first, so that the cells ahead of them are judged with that input load. Every long-wire driver then
# keeps its size.
set raised [weak_long_drivers]
foreach {inst master} $raised {
    replace_cell [$inst getName] $master
}
set kept [lmap inst [long_wire_drivers] { $inst getName }]
set_dont_touch [get_cells $kept]
puts "POWER [expr {[llength $raised] / 2}] weak drivers raised, [llength $kept] drivers of wires over $long_wire um kept"

# RECOVERY
# The recovery gives nothing back while any end misses its margin, so the ends that miss the setup
# margin with the fill's load are mended first. Cells are then taken down where the slack with the
# fill's load keeps the setup margin, or the worst slack left where the repair fell short of it, in
# both modes at both corners. No path so ends worse than the worst that the fill's load already
# gives.
repair_timing -setup -setup_margin $setup_margin {*}$recovery_options
set recovery_margin [expr {max(0.0, min($setup_margin, [worst_slack -max]))}]
puts [format "POWER recovery margin %.3f ns" $recovery_margin]
repair_timing -recover_power 100 -setup_margin $recovery_margin {*}$recovery_options

set table [open $reports/power_recovery_cells.txt w]
puts $table [format "%-80s %-22s %-22s" instance before after]
set downsized 0
set other 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $masters $name]} {
        incr other
    } elseif {[dict get $masters $name] ne [$master getName]} {
        puts $table [format "%-80s %-22s %-22s" $name [dict get $masters $name] [$master getName]]
        if {[$master getWidth] < [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]} {
            incr downsized
        } else {
            incr other
        }
    }
}
close $table
puts "POWER $downsized cells downsized, $other cells added or upsized"

# Only resized cells may move in legalization, so their neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $status $name] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set rerouted 0
dict for {name pins} [pin_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "POWER $rerouted nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $reports/10_power_recovery_drc.rpt -verbose 1
require_clean_route $reports/10_power_recovery_drc.rpt
check_antennas -report_file $reports/10_power_recovery_antennas.rpt
unset_dont_touch [get_cells $kept]
save_stage 10_power_recovery

# AFTER
extract_with_fill 10_power_recovery
report_stage 10_power_recovery $scenes
set area_after [cell_area]
set power_after [total_power]

set summary [open $reports/power_recovery.txt w]
puts $summary [format "%-28s %14s %14s" figure before after]
puts $summary [format "%-28s %14.0f %14.0f" "standard-cell area (um2)" $area_before $area_after]
foreach label {internal switching leakage total} before $power_before after $power_after {
    puts $summary [format "%-28s %14.3f %14.3f" "$label power (mW)" [expr {$before * 1e3}] [expr {$after * 1e3}]]
}
puts $summary [format "%-28s %14d" "cells downsized" $downsized]
puts $summary [format "%-28s %14d" "cells added or upsized" $other]
close $summary
puts [format "POWER area %.0f -> %.0f um2, total %.3f -> %.3f mW (func, slow, default activity)" \
    $area_before $area_after [expr {[lindex $power_before 3] * 1e3}] [expr {[lindex $power_after 3] * 1e3}]]
