source flow/settings.tcl

set output $::env(IR_DIR)
file mkdir $output
set_thread_count 2
load_stage 13_final

# PARASITICS
# Only the unloaded outputs of the spare cells and the board side of the pads carry no wire, so a
# SPEF of another layout shows as any other driver without parasitics.
set spef $::env(IR_SPEF)
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unwired 0
foreach driver [split $annotation \n] {
    set driver [string trim $driver]
    if {$driver eq "" || [string match "Found *" $driver]} {
        continue
    }
    if {![string match spare_* $driver] && ![string match u_pad_*/pad $driver] && [get_ports -quiet $driver] eq ""} {
        if {[incr unwired] <= 10} {
            puts "IR ERROR $driver has no parasitics"
        }
    }
}
if {$unwired} {
    error "$unwired drivers have no parasitics in $spef"
}

# MODE
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The dump of the shift simulation holds the nets of the flat netlist, so each pin takes the activity
# of its net. A Tcl file sets the activity of each pin itself. Clock pins keep the SDC's clocks.
set activity $::env(IR_ACTIVITY)
if {[file extension $activity] eq ".vcd"} {
    read_vcd -scope scan_shift_tb/dut {*}$vcd_options $activity
} else {
    source $activity
}
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set pins 0
set unannotated 0
foreach {match name number} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $number
    if {$name eq "unannotated"} {
        set unannotated $number
    }
}
if {$pins == 0 || $unannotated > 0.01 * $pins} {
    error "$unannotated of $pins pins have no activity from $activity"
}

# POWER
report_power > $output/power.rpt
report_power -highest_power_instances 30 > $output/power_instances.rpt
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set pad_cells [get_cells -quiet {u_pad_* IO_*}]
set pad_watts 0.0
foreach pad $pad_cells {
    set pad_watts [expr {$pad_watts + [lindex [sta::instance_power $pad [sta::cmd_scene]] 3]}]
}
puts [format "POWER total %.3f mW, pads %.3f mW, core grid %.3f mW" [expr {$total * 1e3}] \
    [expr {$pad_watts * 1e3}] [expr {($total - $pad_watts) * 1e3}]]

# GRID
# The layer resistances in the database are those that set_layer_rc gave for timing, which put Metal1
# at ten times and the vias at a tenth of the kit's values. The grid takes the technology LEF's again.
set tech [ord::get_db_tech]
set lef [open $tech_lef]
set layer ""
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\s} $line]} {
        set layer ""
    } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.]+)\s*;} $line -> ohms]} {
        $layer setResistance $ohms
    }
}
close $lef
foreach name {Metal1 Via1 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    puts [format "GRID %s %.4g ohm" $name [[$tech findLayer $name] getResistance]]
}

# Each rail is fed at the bond pads of its six supply pads, where its ports lie on TopMetal2. The
# current of the pads themselves flows in the pad ring and is left out.
set supply_voltage 1.08
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach pad $pad_cells {
    set_pdnsim_inst_power -inst [get_full_name $pad] -power 0.0
}

set limit $::env(IR_LIMIT_PCT)
set label [expr {[info exists ::env(IR_LABEL)] ? " $::env(IR_LABEL)" : ""}]
set over 0
foreach net {VDD VSS} {
    with_output_to_variable report {
        analyze_power_grid -net $net -voltage_file $output/$net.voltage.csv -error_file $output/$net.errors.txt
    }
    puts $report
    if {![regexp {Total power\s*:\s*(\S+) W} $report -> rail_watts]
            || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]
            || ![regexp {Average IR drop\s*:\s*(\S+) V} $report -> average]} {
        error "no IR figures for $net"
    }

    # Worst pin, from the voltage file
    set file [open $output/$net.voltage.csv]
    gets $file
    set worst ""
    set worst_drop -1.0
    set nominal [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        if {abs($volts - $nominal) > $worst_drop} {
            set worst_drop [expr {abs($volts - $nominal)}]
            set worst "$instance at $x $y um"
        }
    }
    close $file

    set percent [expr {100.0 * $drop / $supply_voltage}]
    puts [format "IR%s %s %.2f mV (%.2f%%) at %.1f mW from %s, average %.2f mV, worst pin %s" $label $net \
        [expr {$drop * 1e3}] $percent [expr {$rail_watts * 1e3}] [file tail $activity] [expr {$average * 1e3}] $worst]
    if {$percent > $limit} {
        puts [format "IR ERROR %s drops %.2f%%, over %.2f%%" $net $percent $limit]
        incr over
    }
}
if {$over} {
    error "$over rails drop more than $limit%"
}
