source flow/settings.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]

# TRACING
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs [lmap pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set pin
    }]
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# The clock port behind a clock net, through the pad, buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set net [[$inst findITerm pad] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set input [single_input $inst]] ne ""} {
            set net [$input getNet]
        } else {
            return ""
        }
    }
    return ""
}

# The cell behind a data net, through buffers, inverters and delay cells.
proc data_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[single_input $inst] getNet]
    }
    return ""
}

# FLOPS BY DOMAIN
set scan_masters [dict values $scan_twins]
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne $core_clock && ![dict exists $edge_clocks $domain]} {
        error "[$inst getName] has no clock from a clock pad"
    }
    lappend flops $inst
    dict set domain_of $inst $domain
}

# A flop that loads a flop of another domain, a constant or a pad is the first stage of a
# synchronizer, or may be, and must not end a chain, because its output may be metastable in capture.
set first_stages [dict create]
foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        continue
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $master] || [string match sg13g2_IOPad* $master]
        || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst])} {
        dict set first_stages $inst 1
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc west_to_east {insts} {
    set keyed [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]
    lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}

# KNOWN AFTER RESET
# With scan_en low, a chain's last flop drives scan_out in functional mode, so it must hold a known
# value once the resets have ended. A flop is taken as possibly unknown if it has no reset (its
# RESET_B is tied), or if anything in the fan-in of its data, clock or reset pin is: an SRAM output,
# a flop without reset, or a flop so reached. The search is conservative: a mux that blocks an
# unknown input still passes it on here.
set unknown [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        dict set unknown $inst 1
        lappend queue $inst
    } elseif {[$master getName] in $scan_masters} {
        set reset [$inst findITerm RESET_B]
        set source [data_source [$reset getNet]]
        if {$source eq "" || [string match sg13g2_tie* [[$source getMaster] getName]]} {
            dict set unknown $inst 1
            lappend queue $inst
        }
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [set net [$pin getNet]] eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set load [$sink getInst]
                if {[dict exists $unknown $load]} {
                    continue
                }
                set master [$load getMaster]
                if {[string match PAD* [$master getType]]} {
                    continue
                }
                # The scan input and enable of a flop are constant in functional mode.
                if {[$master getName] in $scan_masters && [[$sink getMTerm] getName] ni {D CLK RESET_B}} {
                    continue
                }
                dict set unknown $load 1
                lappend next $load
            }
        }
    }
    set queue $next
}
set known_flops [llength [lmap inst $flops { if {[dict exists $unknown $inst]} continue; set inst }]]
puts "SCAN KNOWN $known_flops of [llength $flops] flops hold a known value after reset"


# CHAIN SHARES
# Each chain takes an equal share of the flops. The ADC front end lies at the west edge and the ring
# nodes at the east edge, so their flops join the westmost and the eastmost chain, and any surplus
# goes on to the next chain inwards. The core flops then fill the chains in bands from west to east.
set total [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share($chain) [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
    set room($chain) $share($chain)
    set members($chain) {}
}

set by_domain [dict create]
foreach inst $flops {
    dict lappend by_domain [dict get $domain_of $inst] $inst
}
dict for {domain side} $edge_clocks {
    if {![dict exists $by_domain $domain]} {
        continue
    }
    set chains [lsort -integer [array names share]]
    set insts [west_to_east [dict get $by_domain $domain]]
    if {$side eq "east"} {
        set chains [lreverse $chains]
        set insts [lreverse $insts]
    }
    foreach chain $chains {
        set take [expr {min($room($chain), [llength $insts])}]
        lappend members($chain) [list $domain [lrange $insts 0 [expr {$take - 1}]]]
        set insts [lrange $insts $take end]
        incr room($chain) -$take
        if {![llength $insts]} {
            break
        }
    }
}

set core_flops [west_to_east [dict get $by_domain $core_clock]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core($chain) [lrange $core_flops 0 [expr {$room($chain) - 1}]]
    set core_flops [lrange $core_flops $room($chain) end]
}

# ORDER
# Within a segment the flops are visited in a serpentine over strips of the core, bottom to top.
proc serpentine {insts} {
    set strip [expr {round(30.0 * [[ord::get_db_block] getDefUnits])}]
    set rows [dict create]
    foreach inst $insts {
        lassign [centre $inst] x y
        dict lappend rows [expr {$y / $strip}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set line [lreverse $line]
        }
        foreach item $line {
            lappend order [lindex $item 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# CHAIN ENDS
# Each chain ends on the flop nearest its scan_out pad, of any domain and first taken from any chain,
# that holds a known value after reset and is no synchronizer's first stage.
proc distance {inst point} {
    lassign [centre $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad_point [centre [[lindex [pad_core_net scan_out\[$chain\]] 0] getInst]]
    set end ""
    foreach inst $flops {
        if {[dict exists $unknown $inst] || [dict exists $first_stages $inst] || $inst in $ends} {
            continue
        }
        if {$end eq "" || [distance $inst $pad_point] < [distance $end $pad_point]} {
            set end $inst
        }
    }
    if {$end eq ""} {
        error "no flop may end chain $chain"
    }
    lappend ends $end
    puts [format "SCAN END %d: %s (%s), %.1f um from the scan_out pad" $chain [$end getName] \
        [dict get $domain_of $end] [expr {[distance $end $pad_point] / double([$block getDefUnits])}]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core($chain) [lmap inst $core($chain) { if {$inst in $ends} continue; set inst }]
    set members($chain) [lmap segment $members($chain) {
        lassign $segment domain insts
        list $domain [lmap inst $insts { if {$inst in $ends} continue; set inst }]
    }]
}

# ORDER
# A chain runs through half of its core flops, then the flops of the other domains, then the other
# half, and last its end.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core_order [serpentine $core($chain)]
    set half [expr {[llength $core_order] / 2}]
    set order($chain) [lrange $core_order 0 [expr {$half - 1}]]
    foreach segment $members($chain) {
        set order($chain) [concat $order($chain) [serpentine [lindex $segment 1]]]
    }
    set order($chain) [concat $order($chain) [lrange $core_order $half end] [list [lindex $ends $chain]]]
}

# STITCHING
proc output_net {inst name} {
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].$name.scan]
        $pin connect $net
    }
    return $net
}

set lockup [$db findMaster $lockup_master]
set tie_high [$db findMaster $tie_high_master]
set scan_out_and [$db findMaster $scan_out_master]
set test_mode_net [lindex [pad_core_net test_mode] 1]
set report [open $build_dir/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [pad_core_net scan_in\[$chain\]] in_pin net
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain.scan]
        $in_pin connect $net
    }
    set previous ""
    set count 0
    foreach inst $order($chain) {
        set domain [dict get $domain_of $inst]

        # A lockup latch, open while the clock of the flop before it is low, holds that flop's
        # value for half a cycle where the chain passes into another domain.
        if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
            set latch [odb::dbInst_create $block $lockup scan_lockup_${chain}_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set tie [odb::dbInst_create $block $tie_high scan_lockup_${chain}_${lockups}_tie]
            set tie_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_high]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            set x [[$previous getBBox] xMin]
            set y [[$previous getBBox] yMin]
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set net [output_net $latch Q]
            puts $report "chain $chain lockup [$latch getName] $domain"
            incr lockups
        }

        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        puts $report "chain $chain [incr count] [$inst getName] $domain"
        set previous $inst
    }

    # The chain end replaces the constant that the RTL ties to the scan output.
    lassign [pad_core_net scan_out\[$chain\]] out_pin old_net
    if {$old_net ne "NULL"} {
        $out_pin disconnect
        set source [driver_of $old_net]
        if {$source ne "" && [llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$source getInst]
            odb::dbNet_destroy $old_net
        }
    }

    # The scan output is held low while test_mode is low, so the pads stay quiet in function.
    set gate [odb::dbInst_create $block $scan_out_and scan_out_gate_$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    set out_net [odb::dbNet_create $block scan_out_$chain.scan]
    [$gate findITerm X] connect $out_net
    $out_pin connect $out_net
    set end [lindex $order($chain) end]
    $gate setLocation [[$end getBBox] xMin] [[$end getBBox] yMin]
    $gate setPlacementStatus PLACED
    puts [format "SCAN CHAIN %d: %d flops, from %s to %s" $chain $count \
        [[lindex $order($chain) 0] getName] [[lindex $order($chain) end] getName]]
}
close $report
puts "SCAN LOCKUPS $lockups"

global_connect
save_stage 5_scan_stitch
