source flow/settings.tcl

# START
# The change starts from release 2.0's final database, and only its metal may change.
read_db $::env(ECO_START)
foreach corner {slow fast} {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
}
read_modes
foreach {mode sdc} $modes {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $libs($corner)
    }
}
set_mode func
source $rc_rules
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc um {length} {
    format %.0f [expr {$length / double($::dbu)}]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "[$net getName] has no driver"
}

proc loads_of {net} {
    llength [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
}

# PADS
# Each pad is found by the port on its pad pin.
set scan_out_pads [dict create]
set test_mode_pad ""
foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        continue
    }
    set term [$inst findITerm pad]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
    }
    foreach port [[$term getNet] getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> bit]} {
            dict set scan_out_pads $bit $inst
        } elseif {[$port getName] eq "test_mode"} {
            set test_mode_pad $inst
        }
    }
}
if {[lsort -integer [dict keys $scan_out_pads]] ne {0 1 2 3} || $test_mode_pad eq ""} {
    error "scan_out pads [dict keys $scan_out_pads] and test_mode pad '$test_mode_pad' found"
}
set test_mode [[$test_mode_pad findITerm p2c] getNet]
set tap [pin_centre [$test_mode_pad findITerm p2c]]

# TEST_MODE TAP
# The pad's own output net carries test_mode with two loads, so the four selects join it within the
# fanout limit and no spare inverter is needed.
set test_mode_loads [loads_of $test_mode]
if {$test_mode_loads + 4 > $max_fanout} {
    error "test_mode net [$test_mode getName] has $test_mode_loads loads, no room for four more under $max_fanout"
}
puts "SCAN_OUT test_mode tap [$test_mode getName] at the pad, $test_mode_loads loads before the change"

# SPARE MULTIPLEXERS
# A spare is free while its output drives nothing. Its inputs are tied low in its group.
set spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_mux2_1" || ![regexp {^spare_\d+_} [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] < 2} {
        lappend spares $inst
    }
}
puts "SCAN_OUT [llength $spares] free spare mux2 cells"

set touched {}
proc touch {net} {
    if {$net ni $::touched} {
        lappend ::touched $net
    }
}

proc move_pin {inst pin net} {
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        touch $old
        $term disconnect
    }
    $term connect $net
    touch $net
}

proc tie_low {net} {
    set driver [[driver_of $net] getInst]
    expr {[[$driver getMaster] getName] eq $::tie_low_master}
}

# The global router follows every change of a net from here on.
global_route -start_incremental

# HOLD LOW
# Each pad takes the free mux2 that adds the least wire between the chain end, the pad and the test_mode
# tap: chain end on A1, test_mode on S, and A0 stays on its tie-low net, so the pad sees 0 whenever
# test_mode is low.
set used {}
dict for {bit pad} [lsort -stride 2 -integer -index 0 $scan_out_pads] {
    set core_pin [$pad findITerm c2p]
    set chain_end [$core_pin getNet]
    set end [pin_centre [driver_of $chain_end]]
    set pad_pin [pin_centre $core_pin]
    set best ""
    set best_cost inf
    foreach inst $spares {
        if {$inst in $used} {
            continue
        }
        set point [centre $inst]
        set cost [expr {[distance $end $point] + [distance $point $pad_pin] - [distance $end $pad_pin]
            + [distance $tap $point]}]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no free spare mux2 for scan_out\[$bit\]"
    }
    if {![tie_low [[$best findITerm A0] getNet]]} {
        error "[$best getName]/A0 is not on a tie-low net"
    }
    lappend used $best
    $best setDoNotTouch 0
    regexp {^spare_(\d+)_} [$best getName] -> group
    puts [format "SCAN_OUT scan_out\[%d\] %s (group %s): %s um from the chain end %s, %s um from the pad, %s um from the tap" \
        $bit [$best getName] $group [um [distance $end [centre $best]]] [[[driver_of $chain_end] getInst] getName] \
        [um [distance [centre $best] $pad_pin]] [um [distance $tap [centre $best]]]]

    move_pin $best S $test_mode
    move_pin $best A1 $chain_end
    set held [odb::dbNet_create $block scan_out_held_$bit]
    $held setSigType SIGNAL
    move_pin $best X $held
    move_pin $pad c2p $held
    $best setDoNotTouch 1
}
puts "SCAN_OUT test_mode net [$test_mode getName]: [loads_of $test_mode] loads after the change"

# ROUTE
# Only the touched nets lose their wires. The router may still move the wires of neighbours to make room.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "SCAN_OUT [llength $touched] nets routed again: [lsort [lmap net $touched { $net getName }]]"

detailed_route -output_drc $build_dir/reports/14_scan_out_drc.rpt -verbose 1
require_clean_route $build_dir/reports/14_scan_out_drc.rpt

# No diode may be added, so a rerouted net that breaks an antenna rule stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/reports/14_scan_out_antennas.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the ECO, see $build_dir/reports/14_scan_out_antennas.rpt"
}
save_stage 14_scan_out_eco

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_modes
report_stage 14_scan_out_eco $scenes
