source flow/settings.tcl
load_stage_scenes 10_power_recovery
source $rc_rules
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_modes

set block [ord::get_db_block]
set found [report_stage 11_eco_before $scenes]

# A net whose pins change or move loses its wires and is routed again. The rest keep theirs.
proc pin_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend pins [list [$inst getName] [[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# WEAK DRIVERS ON LONG WIRES
# The density fill is drawn into the GDS alone and adds up to 37 aF per um to every routed wire, which
# this database does not see. A drive-1 or drive-2 cell on a long wire loses most to it, so each such
# driver is given the drive-4 cell of its function, where the library has one.
set weak [weak_long_drivers]
puts "ECO [expr {[llength $weak] / 2}] weak drivers on wires over $long_wire um"

# The ECO runs only where the routed design misses a limit or one of the margins, of which routing
# takes a little, or has weak drivers on long wires. Sign-off extracts at its maximum RC, which costs
# long wires a few percent more than here. Otherwise the routed database passes on unchanged.
set needed [expr {[dict get $found setup] < $setup_margin || [dict get $found hold] < $hold_margin
    || [dict get $found limits] > 0 || [llength $weak] > 0}]
if {!$needed} {
    puts "ECO nothing to repair"
    save_stage 11_eco
    exit
}

set before [pin_signatures]
set masters [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    dict set status $inst [$inst getPlacementStatus]
}

# REPAIR
global_route -start_incremental
foreach {inst master} $weak {
    replace_cell [$inst getName] $master
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Only new and resized cells may move in legalization, so the routed neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters $inst] && [dict get $masters $inst] eq [[$inst getMaster] getName]
            && [dict get $status $inst] eq "PLACED"} {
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
puts "ECO $rerouted nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $build_dir/reports/11_eco_drc.rpt -verbose 1
require_clean_route $build_dir/reports/11_eco_drc.rpt
check_antennas -report_file $build_dir/reports/11_antennas.rpt
save_stage 11_eco

extract_parasitics -for_timing
report_stage 11_eco $scenes
