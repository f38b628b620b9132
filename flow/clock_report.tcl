source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set spef $::env(CLOCK_SPEF)
set report $::env(CLOCK_REPORT)

# DESIGN
if {[file exists $build_dir/13_final.odb]} {
    read_db $build_dir/13_final.odb
    foreach lib $libs($corner) {
        read_liberty $lib
    }
} else {
    read_views $corner
    read_def $build_dir/final/$design_top.def
}

# CONSTRAINTS AND PARASITICS
# The SDC's on-chip variation derates are taken off again, so that the arrivals are the corner's own.
read_func_sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $spef

# CLOCK SINKS
# The SRAM clock pins are added where the timer does not count the macros as registers.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        dict set sinks [$inst getName]/A_CLK [get_pins [$inst getName]/A_CLK]
    }
}
set sinks [dict values $sinks]

set arrivals [dict create]
set unclocked 0
foreach pin $sinks {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
        continue
    }
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $sram_masters ? "sram" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] [list $arrival [get_full_name $pin] $kind]
    }
}

# INSERTION DELAY AND SKEW
set file [open $report w]
puts $file "CLOCK corner $corner spef $spef"
puts $file [format "%-9s %-9s %6s %8s %8s %8s %8s  %s" clock sinks count min_ns mean_ns max_ns skew_ns "earliest / latest pin"]
foreach clock [lsort [dict keys $arrivals]] {
    foreach kind {all register sram} {
        set chosen [lmap entry [dict get $arrivals $clock] {
            if {$kind ne "all" && [lindex $entry 2] ne $kind} continue
            set entry
        }]
        if {![llength $chosen]} continue
        set chosen [lsort -real -index 0 $chosen]
        set times [lmap entry $chosen { lindex $entry 0 }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set first [lindex $chosen 0]
        set last [lindex $chosen end]
        puts $file [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s / %s" $clock $kind [llength $times] \
            [lindex $first 0] $mean [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] \
            [lindex $first 1] [lindex $last 1]]
    }
}
puts $file "unclocked sinks $unclocked of [llength $sinks]"
close $file
puts "CLOCK report for $corner written to $report"
