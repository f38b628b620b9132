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
set dbu [$block getDefUnits]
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

# Slow drivers on near-critical paths lose more still: on one crossing into an SRAM's A_MEN, sign-off
# and the fill took 0.93 ns from the flow's slack. A driver of a wire over fill_wire um whose output
# slews more than fill_slew at the slow corner, on a path with less setup slack than fill_reserve,
# is given its function's drive-4 cell, or else a drive-4 buffer beside it.
set slow_drivers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"
            || [$wire getLength] < [expr {round($fill_wire * [$block getDefUnits])}]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} {
        continue
    }
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $fill_slew || $inst in $weak} {
        continue
    }
    set path [lindex [find_timing_paths -path_delay max -through $pin -corner func_slow] 0]
    if {$path eq "" || [get_property $path slack] >= $fill_reserve} {
        continue
    }
    if {[regexp {^(sg13g2_[a-z0-9]+)_[12]$} [[$inst getMaster] getName] -> function]
            && [[ord::get_db] findMaster ${function}_4] ne "NULL"} {
        lappend weak $inst ${function}_4
    } else {
        lappend slow_drivers [list $inst $net]
    }
}
puts "ECO [llength $slow_drivers] slow drivers on near-critical paths to be buffered"

# The ECO runs only where the routed design misses a limit or one of the margins, of which routing
# takes a little, or has weak drivers on long wires. Sign-off extracts at its maximum RC, which costs
# long wires a few percent more than here. Otherwise the routed database passes on unchanged.
set needed [expr {[dict get $found setup] < $setup_margin || [dict get $found hold] < $hold_margin
    || [dict get $found limits] > 0 || [llength $weak] > 0 || [llength $slow_drivers] > 0}]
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

# HOLD CELLS ON SETUP PATHS
# Hold repair puts its delay cells where a net still feeds both a short and a long path, and on a
# crossing into clk_core that cost the long path the cell's whole delay. A delay cell whose setup
# paths miss the setup margin goes again when every hold path through it keeps the hold margin
# without it, in every scene. Cells are taken one at a time, because a chain of them shares its paths.
proc point_arrival {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    error "no arrival at $pin"
}

proc hold_spare {name} {
    set spare inf
    foreach scene $::scenes {
        set path [lindex [find_timing_paths -path_delay min -through [get_pins $name/X] -corner $scene] 0]
        if {$path ne ""} {
            set delay [expr {[point_arrival $path $name/X] - [point_arrival $path $name/A]}]
            set spare [expr {min($spare, [get_property $path slack] - $delay)}]
        }
    }
    return $spare
}

proc removable_delay_cell {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set path [lindex [find_timing_paths -path_delay max -through [get_pins $name/X] -corner func_slow] 0]
        if {$path ne "" && [get_property $path slack] < $::setup_margin && [hold_spare $name] >= $::hold_margin} {
            return [list $name [get_property $path slack]]
        }
    }
    return {}
}

global_route -start_incremental
set removed 0
while {[set found_cell [removable_delay_cell]] ne ""} {
    lassign $found_cell name slack
    puts [format "ECO delay cell %s removed, setup %.3f ns through it" $name $slack]
    remove_buffers $name
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "delay cell $name was not removed"
    }
    incr removed
}
puts "ECO $removed delay cells removed from setup paths"

# REPAIR
foreach {inst master} $weak {
    replace_cell [$inst getName] $master
}
foreach entry $slow_drivers {
    lassign $entry inst net
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name fill_buffer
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
