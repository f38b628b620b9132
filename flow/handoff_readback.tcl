source flow/settings.tcl

set corner $::env(READBACK_CORNER)
set side $::env(READBACK_SIDE)
set views $::env(READBACK_VIEWS)
set out $::env(READBACK_DIR)
file mkdir $out
set_thread_count 2

# HAND-OFF VIEWS
# Every view must be there, whichever of them this session reads.
set required [list $design_top.gds $design_top.def $design_top.lef $design_top.v $design_top.pg.v func.sdc shift.sdc]
foreach name {slow typ fast} {
    lappend required ${design_top}_$name.lib ${design_top}_$name.spef
}
foreach name $required {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
        puts "READBACK MISSING $corner $views/$name"
        exit 1
    }
}

# Ports of a netlist's top module, one name a bit, with their directions.
proc netlist_ports {netlist} {
    set ports [dict create]
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_|bondpad_)} $line]} {
            break
        }
    }
    close $file
    return $ports
}

# Names that only one of two lists holds, as text for a report line.
proc difference {names expected} {
    set extra [lmap name $names { if {$name in $expected} continue; set name }]
    set missing [lmap name $expected { if {$name in $names} continue; set name }]
    return [string trim "[expr {[llength $extra] ? "extra: [lsort $extra]" : ""}] [expr {[llength $missing] ? "missing: [lsort $missing]" : ""}]"]
}

proc finite {figure} {
    expr {[string is double -strict $figure] && abs($figure) < 1e6}
}

set failures 0
proc fail {text} {
    puts "READBACK FAIL $::corner $text"
    incr ::failures
}

set ports [netlist_ports $views/$design_top.v]
set power_ports [dict keys [dict filter [netlist_ports $views/$design_top.pg.v] script {name direction} {
    expr {![dict exists $::ports $name]}
}]]

# DESIGN
# The flat side times the final netlist on the cell views with the corner's SPEF. At the typical corner it
# reads the netlist with supply pins instead, so that both netlists are read back.
if {$side eq "flat"} {
    read_views $corner
    set netlist [expr {$corner eq "typ" ? "$views/$design_top.pg.v" : "$views/$design_top.v"}]
    read_verilog $netlist
    link_design $design_top
    read_spef $views/${design_top}_$corner.spef
    puts "READBACK $corner flat: [file tail $netlist], [file tail [lindex $libs($corner) 0]] and the kit's pad and SRAM views"
} else {
    read_lef $tech_lef
    read_lef $views/$design_top.lef
    read_liberty [lindex $libs($corner) 0]
    read_liberty $views/${design_top}_$corner.lib

    # LEF abstract against the die and the netlists
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL"} {
        fail "$design_top.lef holds no macro $design_top"
        exit 1
    }
    set def [open $views/$design_top.def]
    set die {}
    while {[gets $def line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
            break
        }
    }
    close $def
    set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
    if {[llength $die] != 2} {
        fail "no DIEAREA in $design_top.def"
        set die {0.0 0.0}
    } elseif {abs([lindex $size 0] - [lindex $die 0]) > 0.001 || abs([lindex $size 1] - [lindex $die 1]) > 0.001} {
        fail [format "LEF size %.3f x %.3f um differs from the die %.3f x %.3f um" {*}$size {*}$die]
    }
    set signal_pins {}
    set supply_pins {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supply_pins [$term getName]
        } else {
            lappend signal_pins [$term getName]
        }
    }
    set mismatch [difference $signal_pins [dict keys $ports]]
    if {$mismatch ne ""} {
        fail "LEF signal pins against the netlist's ports, $mismatch"
    }
    set mismatch [difference $supply_pins $power_ports]
    if {$mismatch ne ""} {
        fail "LEF supply pins against the supply ports of $design_top.pg.v, $mismatch"
    }
    set lib_pins [lmap pin [get_lib_pins ${design_top}_$corner/$design_top/*] { get_name $pin }]
    set mismatch [difference $lib_pins [dict keys $ports]]
    if {$mismatch ne ""} {
        fail "Liberty pins against the netlist's ports, $mismatch"
    }
    puts [format "READBACK %s lef: %s %.3f x %.3f um, die %.3f x %.3f um, %d signal and %d supply pins, Liberty %d pins" \
        $corner $design_top {*}$size {*}$die [llength $signal_pins] [llength $supply_pins] [llength $lib_pins]]

    # The block stands as one instance in a board that has its ports.
    set board $out/board_$corner.v
    set file [open $board w]
    set names [lsort -unique [lmap port [dict keys $ports] { regsub {\[\d+\]$} $port {} }]]
    puts $file "module ${design_top}_board ([join $names {, }]);"
    set netlist [open $views/$design_top.v]
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s} $line]} {
            puts $file $line
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_|bondpad_)} $line]} {
            break
        }
    }
    close $netlist
    puts $file "  $design_top u_chip ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $board
    link_design ${design_top}_board
    puts "READBACK $corner view: $design_top.lef, ${design_top}_$corner.lib as u_chip in [file tail $board]"
}

read_sdc $views/func.sdc
set_propagated_clock [all_clocks]

# SLACK BY PORT
# Only the interfaces that the mode times against a clock are compared. The resets and scan ports carry
# a set_max_delay -ignore_clock_latency in function, which a Liberty cell cannot hold, so the view's
# figure differs from the flat one by the clock latency inside the die; they are listed, not judged.
set groups {
    adc_in   from {adc_data[*] adc_chan[*] adc_valid adc_ovr} 1
    adc_out  to   {adc_gain_stb adc_gain_ch[*] adc_gain[*]}   1
    ring_in  from {ring_sdi ring_sfr}                         1
    ring_out to   {ring_sdo ring_sfo ring_irq}                1
    reset    from {rst_core_n rst_adc_n rst_ring_n}           0
    scan_in  from {scan_in[*]}                                0
    scan_out to   {scan_out[*]}                               0
}

set figures [dict create]
foreach {group direction patterns judged} $groups {
    foreach port [get_ports $patterns] {
        foreach check {max min} {
            set paths [find_timing_paths -$direction $port -path_delay $check -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                dict set figures $group [get_full_name $port] $check {}
                continue
            }
            set path [lindex $paths 0]
            set clock [get_property $path endpoint_clock]
            set period [expr {$clock eq "" ? 0.0 : [get_property $clock period]}]
            set slack [get_property $path slack]
            dict set figures $group [get_full_name $port] $check [list $slack $period]
        }
    }
}

if {$side eq "flat"} {
    set file [open $out/${corner}_flat.txt w]
    puts $file $figures
    close $file
    puts "READBACK $corner flat: [dict size [dict merge {*}[dict values $figures]]] ports timed, figures in $out/${corner}_flat.txt"
    exit 0
}

# COMPARISON
# A view agrees when each port's slack is within 1% of its clock's period of the flat slack, and on the
# same side of zero.
set file [open $out/${corner}_flat.txt]
set flat [read $file]
close $file
set table [open $out/${corner}_comparison.txt w]
set header [format "%-6s %-9s %-5s %10s %10s %10s %8s %-16s %s" corner group check view_ns flat_ns diff_ns limit_ns port verdict]
puts $table $header
puts "READBACK $header"
set compared 0
foreach {group direction patterns judged} $groups {
    if {![dict exists $flat $group] || ![dict exists $figures $group]} {
        fail "$group has no ports on one side"
        continue
    }
    foreach check {max min} {
        set worst_view {}
        set worst_flat {}
        set largest -1.0
        set largest_port {}
        set limit {}
        set verdict ok
        foreach port [lsort -unique [concat [dict keys [dict get $flat $group]] [dict keys [dict get $figures $group]]]] {
            if {![dict exists $flat $group $port $check] || ![dict exists $figures $group $port $check]} {
                fail "$group $port $check is on one side only"
                set verdict FAIL
                continue
            }
            set a [dict get $figures $group $port $check]
            set b [dict get $flat $group $port $check]
            if {$a eq {} && $b eq {}} {
                continue
            }
            if {$a eq {} || $b eq {} || ![finite [lindex $a 0]] || ![finite [lindex $b 0]]} {
                fail "$group $port $check has no figure on one side (view '$a', flat '$b')"
                set verdict FAIL
                continue
            }
            lassign $a view_slack view_period
            lassign $b flat_slack flat_period
            if {$worst_view eq {} || $view_slack < $worst_view} { set worst_view $view_slack }
            if {$worst_flat eq {} || $flat_slack < $worst_flat} { set worst_flat $flat_slack }
            set delta [expr {abs($view_slack - $flat_slack)}]
            if {$delta > $largest} {
                set largest $delta
                set largest_port $port
            }
            if {!$judged} {
                continue
            }
            if {$flat_period <= 0 || $view_period != $flat_period} {
                fail "$group $port $check is not timed against one clock on both sides"
                set verdict FAIL
                continue
            }
            set port_limit [expr {0.01 * $flat_period}]
            set limit $port_limit
            incr compared
            if {$delta > $port_limit || (($view_slack < 0) != ($flat_slack < 0))} {
                fail [format "%s %s %s: view %.3f ns, flat %.3f ns, limit %.3f ns" $group $port $check $view_slack $flat_slack $port_limit]
                set verdict FAIL
            }
        }
        if {$worst_view eq {}} {
            if {$judged} {
                fail "$group $check has no path"
                set verdict FAIL
            }
            set line [format "%-6s %-9s %-5s %10s %10s %10s %8s %-16s %s" $corner $group $check - - - - - \
                [expr {$judged ? $verdict : "no path"}]]
        } else {
            if {$limit ne {}} {
                set limit [format %.3f $limit]
            } else {
                set limit -
            }
            set line [format "%-6s %-9s %-5s %10.3f %10.3f %10.3f %8s %-16s %s" $corner $group $check \
                $worst_view $worst_flat $largest $limit $largest_port [expr {$judged ? $verdict : "not judged"}]]
        }
        puts $table $line
        puts "READBACK $line"
    }
}
close $table

if {$failures} {
    puts "READBACK FAIL $corner: $failures disagreements, table in $out/${corner}_comparison.txt"
    exit 1
}
puts "READBACK PASS $corner: $compared port slacks within 1% of their clock period, table in $out/${corner}_comparison.txt"
