source flow/settings.tcl
load_stage 3_pdn
read_func_sdc
source $rc_rules
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement is timing driven on the functional constraints, with ideal clocks. The pads and SRAMs are
# fixed, and their halos are placement blockages.
global_placement -timing_driven -density $place_density -random_seed $place_seed

# PAD REGISTERS
# A register that takes an input pad or drives an output pad without logic between is moved to the
# core edge in front of its pad, so that the ADC window is not spent on wire. For the north ADC pads
# that is the channel above the north ring row. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set inset [expr {round(3.0 * $dbu)}]
set flop_masters [dict values $scan_twins]
set moved 0
foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if {![regexp {^sg13g2_IOPad(In|Out)} $master]} {
        continue
    }
    set side_pin [expr {[string match *In $master] ? "p2c" : "c2p"}]
    set net [[$pad findITerm $side_pin] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$pad getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {[[$inst getMaster] getName] ni $flop_masters || !($name eq "D" || $name eq "Q")} {
            continue
        }
        set cell [$inst getMaster]
        $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
        incr moved
    }
}
puts "PAD REGISTERS $moved moved to their pads"

save_stage 4_global_place
