source flow/settings.tcl

# START
# The change starts from release 1.0's final database, and only its metal may change.
read_db $::env(REV2_START)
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
set chip u_core.u_register_ring.u_chip_registers
set node u_core.u_register_ring.gen_node\[0\]

# CHANGED CONES
# Synthesis of the patched RTL changes the next state of three chip registers and adds two. This
# script builds exactly those, so any other difference stops it.
set expected [lsort [list \
    "changed $chip.irq_level/D" "changed $chip.reg_rdata\[0\]/D" "changed $chip.reg_rdata\[1\]/D" \
    "new $chip.bist_complete/CLK" "new $chip.bist_complete/D" "new $chip.bist_complete/RESET_B" \
    "new $chip.irq_enable_bist/CLK" "new $chip.irq_enable_bist/D" "new $chip.irq_enable_bist/RESET_B"]]
set file [open $::env(REV2_CONES)]
set found [lsort [split [string trim [read $file]] \n]]
close $file
if {$found ne $expected} {
    error "the patched RTL changes other cones than this script builds: $found"
}

# QUERIES
# Registers are found by their RTL name, since the database escapes brackets and adds the cell kind.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {}]
    dict set registers $name $inst
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name"
    }
    dict get $::registers $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

# The output of the delay cells that hold repair put behind a register output, where there are any.
# In scan shift clk_ring's tree reaches node 0 about 0.4 ns before clk_core's leaves reach the chip
# registers, so the address reaches the new logic through them.
proc behind_hold {net} {
    while {1} {
        set next ""
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match hold* [$inst getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        if {$next eq ""} {
            return $net
        }
        set net $next
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# The driver of a clock net, followed through buffers and inverters to the pad or to the first other cell.
proc clock_source {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven [$net getName]"
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [[[[$driver findITerm pad] getNet] getBTerms] getName]
        }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            return "$master [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
}

set touched {}
proc touch {net} {
    if {$net ni $::touched} {
        lappend ::touched $net
    }
}

# Moves a pin to another net, and marks both nets for routing.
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

proc new_net {name} {
    set net [odb::dbNet_create $::block rev2_$name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# LEAVES
# Every input of the new logic is a register output or the next-state net of a register. The read
# strobe comes from reg_ok, whose next state is reg_req and an accepted access: for a read that is a
# readable address, and for a write SCRATCH or IRQ_ENABLE, so a write with address bit 1 set is
# IRQ_ENABLE. It is taken behind the delay cells in front of reg_ok, which scan shift needs for hold.
set reg_req [pin_net [register $node.u_port.reg_req] Q]
set reg_write [pin_net [register $node.u_node.command\[9\]] Q]
set address_0 [behind_hold [pin_net [register $node.u_node.command\[0\]] Q]]
set address_1 [behind_hold [pin_net [register $node.u_node.command\[1\]] Q]]
set wdata_1 [pin_net [register $node.u_node.data\[1\]] Q]
set accepted [pin_net [register $chip.reg_ok] D]
set bist_busy [pin_net [register u_core.u_bist_control.bist_busy] Q]
set bist_clear [pin_net [register u_core.u_bist_control.bist_clear] Q]
set rdata_0_reg [register $chip.reg_rdata\[0\]]
set rdata_1_reg [register $chip.reg_rdata\[1\]]
set irq_level_reg [register $chip.irq_level]
set rdata_0_old [pin_net $rdata_0_reg D]
set rdata_1_old [pin_net $rdata_1_reg D]
set irq_level_old [pin_net $irq_level_reg D]
set core_clock_source [clock_source [pin_net $rdata_0_reg CLK]]
if {$core_clock_source ne $core_clock} {
    error "the chip registers are clocked from $core_clock_source"
}

# SPARE CELLS
# The spares are the cells named spare_GROUP_*. A spare is free while its output drives nothing.
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_} [$inst getName]] || [string match *_low_* [$inst getName]]
            || [string match *_high_* [$inst getName]]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && ([$term getNet] eq "NULL" || [llength [[$term getNet] getITerms]] < 2)} {
            lappend spares $inst
        }
    }
}
set chip_flops [lmap name [dict keys $registers] {
    if {![string match $chip.* $name]} continue
    dict get $registers $name
}]
set chip_centre [list [expr {[tcl::mathop::+ {*}[lmap inst $chip_flops { lindex [centre $inst] 0 }]] / [llength $chip_flops]}] \
    [expr {[tcl::mathop::+ {*}[lmap inst $chip_flops { lindex [centre $inst] 1 }]] / [llength $chip_flops]}]]

set used {}
# Takes the free spare of a master nearest to the centre of the cells that it joins.
proc take_spare {master role insts} {
    set points [lmap inst $insts { centre $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set best ""
    set best_distance inf
    foreach inst $::spares {
        if {[[$inst getMaster] getName] ne $master || $inst in $::used} {
            continue
        }
        if {$master eq $::spare_flop && [clock_source [pin_net $inst CLK]] ne $::core_clock} {
            continue
        }
        set gap [distance [centre $inst] [list $x $y]]
        if {$gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no free $master for $role"
    }
    lappend ::used $best
    $best setDoNotTouch 0
    puts [format "REV2 %-14s %-22s %s, %.0f um from the cells it joins" $role [[$best getMaster] getName] \
        [$best getName] [expr {$best_distance / double($::dbu)}]]
    return $best
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    error "[$net getName] has no driver"
}

proc insts_of {nets} {
    lmap net $nets { driver_of $net }
}

# A gate of two inputs. A mux2 serves as an AND gate: select on S, data on A1, and A0 stays tied low.
proc gate {master role inputs {near {}}} {
    set cell [take_spare $master $role [concat [insts_of $inputs] $near]]
    set pins [dict get {sg13g2_nand2_1 {A B} sg13g2_nor2_1 {A B} sg13g2_inv_1 {A} sg13g2_mux2_1 {S A1}} $master]
    foreach pin $pins net $inputs {
        move_pin $cell $pin $net
    }
    set output [expr {$master eq "sg13g2_mux2_1" ? "X" : "Y"}]
    set net [new_net $role]
    move_pin $cell $output $net
    return $net
}

# The global router follows every change of a net from here on.
global_route -start_incremental

# NEW REGISTERS
# IRQ_ENABLE bit 1 and BIST complete take the spare flops nearest to the chip registers whose clock
# net comes from clk_core through buffers alone, so the clock tree keeps its cells and sinks.
set enable_flop [take_spare $spare_flop irq_enable_bist $chip_flops]
set complete_flop [take_spare $spare_flop bist_complete $chip_flops]
set irq_enable_bist [new_net irq_enable_bist]
set bist_complete [new_net bist_complete]
move_pin $enable_flop Q $irq_enable_bist
move_pin $complete_flop Q $bist_complete

# Both take the reset net of the nearest chip register, as the RTL resets them with rst_core_n.
foreach flop [list $enable_flop $complete_flop] {
    set nearest ""
    foreach inst $chip_flops {
        if {$nearest eq "" || [distance [centre $inst] [centre $flop]] < [distance [centre $nearest] [centre $flop]]} {
            set nearest $inst
        }
    }
    move_pin $flop RESET_B [pin_net $nearest RESET_B]
}

# IRQ ENABLE BIT 1
# Written with bit 0: a write taken with address bit 1 set.
set write_taken [gate sg13g2_mux2_1 write_taken [list $accepted $reg_write]]
set enable_write_n [gate sg13g2_nand2_1 enable_write_n [list $write_taken $address_1]]
# In scan shift the ring's clock tree arrives about 0.4 ns ahead of the core's, and this write data
# had two delay cells in front of bit 0. Four spare mux2, whose select stays tied low, delay bit 1.
set wdata_1_delayed $wdata_1
foreach stage {1 2 3 4} {
    set cell [take_spare sg13g2_mux2_1 wdata_1_delay_$stage [list $enable_flop [driver_of $wdata_1_delayed]]]
    move_pin $cell A0 $wdata_1_delayed
    set wdata_1_delayed [new_net wdata_1_delay_$stage]
    move_pin $cell X $wdata_1_delayed
}
set enable_cell [take_spare sg13g2_mux2_1 enable_next [list $enable_flop [driver_of $wdata_1_delayed]]]
move_pin $enable_cell S $enable_write_n
move_pin $enable_cell A0 $wdata_1_delayed
move_pin $enable_cell A1 $irq_enable_bist
set enable_next [new_net enable_next]
move_pin $enable_cell X $enable_next
move_pin $enable_flop D $enable_next

# BIST COMPLETE
# Set by the clear pulse and held until busy rises again. The mux2 passes BIST complete while busy is
# low, since its A1 stays tied low.
set complete_cell [take_spare sg13g2_mux2_1 complete_hold [list $complete_flop [driver_of $bist_busy]]]
move_pin $complete_cell S $bist_busy
move_pin $complete_cell A0 $bist_complete
set complete_hold [new_net complete_hold]
move_pin $complete_cell X $complete_hold
set complete_next_n [gate sg13g2_nor2_1 complete_next_n [list $bist_clear $complete_hold] [list $complete_flop]]
set complete_next [gate sg13g2_inv_1 complete_next [list $complete_next_n] [list $complete_flop]]
move_pin $complete_flop D $complete_next

# INTERRUPT LEVEL
# The old next state, or bit 1 with BIST complete.
set bist_irq_n [gate sg13g2_nand2_1 bist_irq_n [list $irq_enable_bist $bist_complete] [list $irq_level_reg]]
set irq_old_n [gate sg13g2_inv_1 irq_old_n [list $irq_level_old] [list $irq_level_reg]]
set irq_next [gate sg13g2_nand2_1 irq_next [list $irq_old_n $bist_irq_n] [list $irq_level_reg]]
move_pin $irq_level_reg D $irq_next

# READ DATA
# Synthesis folded the ID constants into node 0's read multiplexer, so the new ID is made after it:
# bit 0 is forced low and bit 1 high whenever address 0 is read. IRQ_ENABLE bit 1 joins bit 1 for
# address 3. The strobe of reg_ok comes last, through the decode of the whole address, so bit 1
# takes it only two gates ahead of its register and selects the address before it. A strobe at
# address 0 is always a read, since ID cannot be written, and at address 3 the write bit clears the
# select. In scan shift the write bit's register runs on clk_ring's early tree, so it enters five
# gates ahead of the register.
set address_zero [gate sg13g2_nor2_1 address_zero [list $address_1 $address_0]]
set address_three [gate sg13g2_mux2_1 address_three [list $address_1 $address_0]]
set enable_select [gate sg13g2_mux2_1 enable_select [list $irq_enable_bist $address_three]]
set read_cell [take_spare sg13g2_mux2_1 enable_read [list [driver_of $enable_select] [driver_of $reg_write]]]
move_pin $read_cell S $reg_write
move_pin $read_cell A0 $enable_select
set enable_read [new_net enable_read]
move_pin $read_cell X $enable_read
set read_select_n [gate sg13g2_nor2_1 read_select_n [list $address_zero $enable_read] [list $rdata_1_reg]]
set read_select [gate sg13g2_inv_1 read_select [list $read_select_n] [list $rdata_1_reg]]
set strobe_n [gate sg13g2_nand2_1 strobe_n [list $accepted $read_select] [list $rdata_1_reg]]
set rdata_1_old_n [gate sg13g2_inv_1 rdata_1_old_n [list $rdata_1_old] [list $rdata_1_reg]]
set rdata_1_next [gate sg13g2_nand2_1 rdata_1_next [list $rdata_1_old_n $strobe_n] [list $rdata_1_reg]]
move_pin $rdata_1_reg D $rdata_1_next
set rdata_0_old_n [gate sg13g2_inv_1 rdata_0_old_n [list $rdata_0_old] [list $rdata_0_reg]]
set rdata_0_next [gate sg13g2_nor2_1 rdata_0_next [list $rdata_0_old_n $address_zero] [list $rdata_0_reg]]
move_pin $rdata_0_reg D $rdata_0_next

# SCAN
# Each new flop joins the nearest link of a chain between two clk_core flops on its own clock net,
# so the chain grows by one flop and the shift path keeps the skew of one leaf.
set chains {}
set file [open $::env(REV2_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
    lappend chains [split $line]
}
close $file

proc chain_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "chain member $name is not in the database"
    }
    return $inst
}

foreach flop [list $enable_flop $complete_flop] {
    set clock_net [pin_net $flop CLK]
    set best ""
    set best_cost inf
    for {set index 1} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains [expr {$index - 1}]] - chain_a place_a name_a domain_a
        lassign [lindex $chains $index] - chain_b place_b name_b domain_b
        if {$chain_a ne $chain_b || $place_a eq "lockup" || $place_b eq "lockup" || $domain_a ne $core_clock
                || $domain_b ne $core_clock} {
            continue
        }
        set inst_a [chain_inst $name_a]
        set inst_b [chain_inst $name_b]
        if {[pin_net $inst_b CLK] ne $clock_net} {
            continue
        }
        set cost [expr {[distance [centre $inst_a] [centre $flop]] + [distance [centre $flop] [centre $inst_b]]
            - [distance [centre $inst_a] [centre $inst_b]]}]
        if {$cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        error "no chain link on the clock net of [$flop getName]"
    }
    lassign [lindex $chains [expr {$best - 1}]] - chain place_a name_a
    lassign [lindex $chains $best] - - place_b name_b
    set next [chain_inst $name_b]
    move_pin $flop SCD [pin_net $next SCD]
    move_pin $flop SCE [pin_net $next SCE]
    move_pin $next SCD [pin_net $flop Q]
    set chains [linsert $chains $best [list chain $chain new [$flop getName] $core_clock]]
    puts [format "REV2 SCAN chain %s grows by %s between %s and %s (%.0f um of extra wire)" $chain [$flop getName] \
        $name_a $name_b [expr {$best_cost / double($dbu)}]]
}

# The record is numbered again along each chain.
set record [open $build_dir/scan_chains.txt w]
set count [dict create]
foreach entry $chains {
    lassign $entry - chain place name domain
    if {$place eq "lockup"} {
        puts $record [join $entry]
        continue
    }
    dict incr count $chain
    puts $record "chain $chain [dict get $count $chain] $name $domain"
}
close $record
dict for {chain length} $count {
    puts "REV2 SCAN chain $chain: $length flops"
}

# REGISTER NAMES
# The new registers keep the names of their spare flops. The map gives their RTL names.
set map [open $build_dir/register_map.txt w]
puts $map "[$enable_flop getName] $chip.irq_enable_bist"
puts $map "[$complete_flop getName] $chip.bist_complete"
close $map

# The spares that now carry function stay out of reach of any later repair, as before.
foreach inst $used {
    $inst setDoNotTouch 1
}

# ROUTE
# Only the touched nets lose their wires. The router may still move the wires of neighbours to make room.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "REV2 [llength $touched] nets routed again: [lsort [lmap net $touched { $net getName }]]"
puts "REV2 [llength $used] spare cells used"

detailed_route -output_drc $build_dir/reports/14_rev2_drc.rpt -verbose 1
require_clean_route $build_dir/reports/14_rev2_drc.rpt
# No diode may be added, so a rerouted net that breaks an antenna rule stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/reports/14_rev2_antennas.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the ECO, see $build_dir/reports/14_rev2_antennas.rpt"
}
save_stage 14_rev2_eco

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_modes
report_stage 14_rev2_eco $scenes
