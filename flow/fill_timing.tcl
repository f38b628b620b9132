source flow/settings.tcl
set_thread_count 3

# VIEWS AND LAYOUT
# The libraries are those that sign-off reads, which take the pads' Liberty from the PDK.
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
set role [lindex [split $corner _] 0]
set signoff_dir $::env(FILL_SIGNOFF)
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib $libs($role) {
    read_liberty [string map [list $platform_dir/lib/sg13g2_io_ $kit_dir/libs.ref/sg13g2_io/lib/sg13g2_io_] $lib]
}
read_liberty views/bondpad_70x70.lib
read_def $signoff_dir/layout/final.def

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc [dict get $modes $mode] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack of each path group, and of the design under the name "all".
# The worst slack of all ends, and of the ends that each clock captures.
proc slacks {side} {
    set worst [dict create all [sta::worst_slack_cmd $side]]
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set slack [$end slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
            dict set worst $group $slack
        }
    }
    return $worst
}

proc ns {seconds} {
    format %+.3f [expr {$seconds * 1e9}]
}

# The total capacitance of a net in fF and the latest arrival at one of its loads in ns.
proc net_load {net load} {
    sta::redirect_string_begin
    report_net -digits 5 $net
    regexp {Total capacitance: ([0-9.]+)} [sta::redirect_string_end] -> total
    set pin [get_pins $load]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    format "%.2f fF, arrival %.4f ns" [expr {$total * 1000}] $arrival
}

# WITHOUT FILL
read_spef $signoff_dir/parasitics/$corner.spef
set setup_before [slacks max]
set hold_before [slacks min]
# The session must reproduce sign-off's own worst slacks within 2 ps, or it has not timed what
# sign-off timed (another layout, constraints or libraries). The layout tool's timer picks some
# cells' conditional arcs differently and may read up to 15 ps below sign-off, which only makes the
# bound more pessimistic, so a lower slack within that is noted and accepted.
set facts [open $signoff_dir/timing/$mode/$corner/sta.tsv]
set signoff_worst {}
foreach line [split [read $facts] \n] {
    lassign [split $line \t] kind side slack
    if {$kind eq "worst"} {
        dict set signoff_worst $side $slack
    }
}
close $facts
puts "FILL CHECKED $mode $role [format "%+.4f %+.4f" [expr {[dict get $setup_before all] * 1e9}] [expr {[dict get $hold_before all] * 1e9}]],\
    sign-off $signoff_worst"
foreach {side slacks} [list max $setup_before min $hold_before] {
    set own [expr {[dict get $slacks all] * 1e9}]
    if {![dict exists $signoff_worst $side]} {
        puts "FILL ERROR $mode $role: sign-off's report has no worst $side slack"
        exit 1
    }
    set below [expr {[dict get $signoff_worst $side] - $own}]
    if {$below > 0.002 && $below <= 0.015} {
        puts "FILL NOTE $mode $role $side slack [format %+.4f $own] is [format %.1f [expr {$below * 1000}]] ps below sign-off's"
    } elseif {abs($below) > 0.002} {
        puts "FILL ERROR $mode $role $side slack [format %+.4f $own] is not sign-off's [dict get $signoff_worst $side]"
        exit 1
    }
}

set worst [lindex [sta::find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
set endpoint [get_full_name [$worst pin]]
set data_net [get_full_name [get_nets -of_objects [get_pins $endpoint]]]
set data_before [net_load $data_net $endpoint]
set clock_pin [get_full_name [lindex [all_registers -clock_pins] 0]]
set clock_net [get_full_name [get_nets -of_objects [get_pins $clock_pin]]]
set clock_before [net_load $clock_net $clock_pin]

# WITH FILL
# The copy of the SPEF holds the fill's capacitance on every net. Reading it replaces the first
# annotation net by net.
read_spef $::env(FILL_SPEF)
set setup_after [slacks max]
set hold_after [slacks min]
puts "FILL NET $data_net at $endpoint: $data_before -> [net_load $data_net $endpoint]"
puts "FILL NET $clock_net at $clock_pin: $clock_before -> [net_load $clock_net $clock_pin]"
report_parasitic_annotation

# REPORT
foreach {check before after} [list setup $setup_before $setup_after hold $hold_before $hold_after] {
    dict for {group slack} $before {
        if {$group ne "all" && [dict exists $after $group]} {
            puts "FILL GROUP $mode $role $check $group [ns $slack] -> [ns [dict get $after $group]]"
        }
    }
}
report_checks -path_delay max -group_path_count 1 -digits 4 -fields {cap slew}
report_checks -path_delay min -group_path_count 1 -digits 4 -fields {cap slew}

set setup_fill [dict get $setup_after all]
set hold_fill [dict get $hold_after all]
puts "FILL $mode $role setup [ns [dict get $setup_before all]] -> [ns $setup_fill]\
    hold [ns [dict get $hold_before all]] -> [ns $hold_fill]"
set missed 0
foreach {check slack} [list setup $setup_fill hold $hold_fill] {
    if {$slack < 0} {
        puts "FILL MISS $mode $role $check [ns $slack] with fill"
        set missed 1
    }
}
exit $missed
