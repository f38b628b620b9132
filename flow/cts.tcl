source flow/settings.tcl
load_stage_scenes 7_spares
source $rc_rules
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK GATES
# Each gate goes to the centre of its sinks, so that its branch of the tree starts there and stops
# with it. A gate whose sinks spread wider than the clone span is copied once for each group of sinks,
# every copy with the gate's own clock, enable and test enable.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc pin_location {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    list $x $y
}

proc span {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

proc centre_of {points} {
    set count [llength $points]
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count))}]
}

# Splits the points into count groups by k-means, seeded with points far apart. Returns the index of
# the group of each point.
proc split_points {points count} {
    set seeds [list [lindex $points 0]]
    while {[llength $seeds] < $count} {
        set far ""
        set far_distance -1
        foreach point $points {
            set nearest inf
            foreach seed $seeds {
                set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1]))}]
            }
            if {$nearest > $far_distance} {
                set far_distance $nearest
                set far $point
            }
        }
        lappend seeds $far
    }
    set groups {}
    for {set round 0} {$round < 20} {incr round} {
        set previous $groups
        set groups [lmap point $points {
            set best 0
            set best_distance inf
            set index 0
            foreach seed $seeds {
                set distance [expr {hypot([lindex $point 0] - [lindex $seed 0], [lindex $point 1] - [lindex $seed 1])}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $index
                }
                incr index
            }
            set best
        }]
        if {$groups eq $previous} {
            break
        }
        for {set index 0} {$index < $count} {incr index} {
            set members [lmap point $points group $groups { if {$group != $index} continue; set point }]
            if {[llength $members]} {
                lset seeds $index [centre_of $members]
            }
        }
    }
    return $groups
}

set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates [lmap inst [$block getInsts] { if {[$inst getMaster] ne $gate_master} continue; set inst }]
set gate_table [open $build_dir/reports/cts_gates.txt w]
puts $gate_table [format "%-64s %6s %8s %6s" gate sinks span_um copies]
set copies 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [lmap pin [$gated_net getITerms] { if {[$pin getInst] eq $gate} continue; set pin }]
    if {![llength $sinks]} {
        continue
    }
    set points [lmap pin $sinks { pin_location $pin }]
    set width [span $points]

    # The fewest groups whose every span is within the clone span, each with a leaf cluster of sinks at least.
    set groups [lrepeat [llength $sinks] 0]
    set count 1
    while {$width > $gate_clone_span && $count < $gate_copies_most + 1
            && $count * $max_fanout < [llength $sinks]} {
        incr count
        set groups [split_points $points $count]
        set widest 0.0
        for {set index 0} {$index < $count} {incr index} {
            set members [lmap point $points group $groups { if {$group != $index} continue; set point }]
            if {[llength $members]} {
                set widest [expr {max($widest, [span $members])}]
            }
        }
        if {$widest <= $gate_clone_span} {
            break
        }
    }

    for {set index 0} {$index < $count} {incr index} {
        set members [lmap pin $sinks group $groups { if {$group != $index} continue; set pin }]
        if {![llength $members]} {
            continue
        }
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
            set copy_net [odb::dbNet_create $block [$gated_net getName]_copy$index]
            $copy_net setSigType CLOCK
            foreach pin_name {CLK GATE SCE} {
                [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach pin $members {
                $pin disconnect
                $pin connect $copy_net
            }
            incr copies
        }
        lassign [centre_of [lmap pin $members { pin_location $pin }]] x y
        $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
        $copy setPlacementStatus PLACED
    }
    puts $gate_table [format "%-64s %6d %8.0f %6d" [$gate getName] [llength $sinks] $width [expr {$count - 1}]]
}
close $gate_table
global_connect
detailed_placement
check_placement
puts "GATES [llength $gates] clock gates placed at their sinks, $copies copies added"

# CLOCK TREES
# Leaves drive at most the library's fanout limit. The SRAM clock pins stay on the register tree, so
# the builder balances them with the registers around them.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $max_fanout

# CLOCK ARRIVALS
# The mean of the early and late arrival of a clock at a pin, in func at the slow corner.
proc clock_arrival {pin {clock clk_core}} {
    with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF BUFFERS
# The builder sizes leaf buffers with a wide margin on their load. Each leaf buffer is stepped down
# one size at a time while the slew at its sinks stays within the leaf slew and their arrival within
# the latest of their clock, so that the change costs no skew, and the paths that they launch keep
# the setup margin. Limiting the builder to small leaf buffers instead left the SRAMs and registers
# unbalanced.
proc leaf_sinks {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$pin getInst] getMaster] getName]]} {
            lappend sinks [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }
    }
    return $sinks
}

# The latest arrival and the worst slew at the sinks, and the worst setup slack of what they launch.
proc sink_timing {sinks} {
    set latest 0.0
    set slew 0.0
    set slack inf
    foreach sink $sinks {
        set pin [get_pins $sink]
        foreach clock [get_property $pin clocks] {
            set latest [expr {max($latest, [clock_arrival $sink [get_name $clock]])}]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        foreach output [[[$::block findInst [file dirname $sink]] getMaster] getMTerms] {
            if {[$output getIoType] eq "OUTPUT"} {
                set value [get_property [get_pins [file dirname $sink]/[$output getName]] slack_max]
                if {$value ne "" && $value ne "INF"} {
                    set slack [expr {min($slack, $value)}]
                }
            }
        }
    }
    list $latest $slew $slack
}

set leaves {}
set latest [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set sinks [leaf_sinks $net]] eq ""} {
        continue
    }
    foreach sink $sinks {
        set pin [get_pins $sink]
        foreach clock [get_property $pin clocks] {
            set clock [get_name $clock]
            set arrival [clock_arrival $sink $clock]
            if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
                dict set latest $clock $arrival
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_buffer_sizes} {
        lappend leaves [list [$driver getInst] $sinks]
    }
}

set stepped 0
foreach leaf $leaves {
    lassign $leaf inst sinks
    set name [$inst getName]
    set clocks [lsort -unique [lmap sink $sinks {
        set clock [lindex [get_property [get_pins $sink] clocks] 0]
        if {$clock eq ""} continue
        get_name $clock
    }]]
    if {![llength $clocks]} {
        continue
    }
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks { dict get $latest $clock }]]
    set slack_before [lindex [sink_timing $sinks] 2]
    while {[set size [lsearch $clock_buffer_sizes [[$inst getMaster] getName]]] > 0} {
        replace_cell $name [lindex $clock_buffer_sizes [expr {$size - 1}]]
        lassign [sink_timing $sinks] arrival slew slack
        if {$arrival > $limit || $slew > $clock_leaf_slew || $slack < min($slack_before, $setup_margin)} {
            replace_cell $name [lindex $clock_buffer_sizes $size]
            break
        }
        incr stepped
    }
}
detailed_placement
estimate_parasitics -placement
puts "LEAVES [llength $leaves] leaf buffers, $stepped steps down in size"

# SRAM CLOCKS
# The read budget assumes that each SRAM is clocked with the register that takes its output. That
# register is also found behind the buffers that repair may have put on a long output net.
proc read_registers {net} {
    set found {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[read_registers [$output getNet]]
                }
            }
        }
    }
    return $found
}

set table [open $build_dir/reports/cts_sram_clocks.txt w]
puts $table [format "%-48s %10s %10s %8s" sram clock_ns reads_ns offset]
set latest -inf
set earliest inf
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set reads {}
    foreach pin [$inst getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach register [read_registers [$pin getNet]] {
            lappend reads [clock_arrival $register/CLK]
        }
    }
    if {![llength $reads]} {
        error "no read register found behind [$inst getName]"
    }
    set clock [clock_arrival [$inst getName]/A_CLK]
    set mean [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
    set offset [expr {$clock - $mean}]
    set latest [expr {max($latest, $offset)}]
    set earliest [expr {min($earliest, $offset)}]
    puts $table [format "%-48s %10.3f %10.3f %8.3f" [$inst getName] $clock $mean $offset]
}
close $table
# An SRAM clocked early gives its read path that time and takes it from its input paths, which have
# several ns to spare; one clocked late takes it from the read path.
puts [format "SRAM CLOCKS offsets from the read registers %.3f to %.3f ns" $earliest $latest]
if {$latest > $sram_clock_late} {
    error [format "an SRAM clock pin is %.3f ns after its read registers, over %.3f ns" $latest $sram_clock_late]
}
if {$earliest < -$sram_clock_early} {
    error [format "an SRAM clock pin is %.3f ns before its read registers, over %.3f ns" [expr {-$earliest}] $sram_clock_early]
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# REPAIR
# Setup and hold are repaired in both modes at the slow and fast corners together. The ADC inputs
# have a minimum input delay of 0, so their hold is met with delay cells taken from the setup slack
# of the window.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts $scenes

# TREE REPORT
# Insertion delay and skew of each clock at its registers and SRAMs, the cells of the trees, and the
# enable slack of every clock gate, all in func at the slow corner.
set report [open $build_dir/reports/cts_clocks.txt w]
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend sinks [get_pins [$inst getName]/A_CLK]
    }
}
set arrivals [dict create]
foreach pin $sinks {
    foreach clock [get_property $pin clocks] {
        set clock [get_name $clock]
        if {![catch {clock_arrival [get_full_name $pin] $clock} arrival]} {
            dict lappend arrivals $clock $arrival
        }
    }
}
puts $report [format "%-9s %6s %8s %8s %8s %8s" clock sinks min_ns mean_ns max_ns skew_ns]
foreach clock [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $clock]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $times] $least $mean $most [expr {$most - $least}]]
    puts $report $line
    puts "CLOCK $line"
}

# A leaf is a tree cell that drives registers or SRAMs rather than other tree cells.
set tree_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set level upper
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isOutputSignal]} {
            set driver $master
        } elseif {![regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} {
            set level leaf
        }
    }
    if {$driver ne "" && [$driver getName] ne $clock_gate_master && [$driver isCore]} {
        dict incr tree_cells "$level [$driver getName]"
    }
}
puts $report "\n[format "%-6s %-20s %6s" level cell count]"
foreach key [lsort [dict keys $tree_cells]] {
    puts $report [format "%-6s %-20s %6d" {*}$key [dict get $tree_cells $key]]
}

puts $report "\n[format "%-70s %-8s %6s %8s %10s" gate clock loads clk_ns enable_ns]"
set worst_enable inf
foreach gate [lmap inst [$block getInsts] { if {[$inst getMaster] ne $gate_master} continue; set inst }] {
    set name [$gate getName]
    set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
    set slack inf
    foreach path [find_timing_paths -to [get_pins $name/GATE] -path_delay max -corner func_slow] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    set worst_enable [expr {min($worst_enable, $slack)}]
    puts $report [format "%-70s %-8s %6d %8.3f %10.3f" $name $clock \
        [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] [clock_arrival $name/CLK $clock] $slack]
}
close $report
puts [format "GATES worst enable slack %.3f ns, report in %s" $worst_enable $build_dir/reports/cts_clocks.txt]

save_stage 8_cts
