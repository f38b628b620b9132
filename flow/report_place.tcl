source flow/settings.tcl
load_stage 6_detail_place
read_func_sdc
source $rc_rules
set_thread_count $place_threads
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# The unit of a pin is the top-level instance of abaya_core that holds its cell.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^u_core\.(u_[a-z_0-9]+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_pad_[a-z_0-9]+)/} $name -> pad]} {
        return $pad
    }
    return [lindex [split $name /] 0]
}

# SLACK BY CLOCK
# Clocks are still ideal, so hold is shown only for reference.
set summary [open $reports/place_timing.txt w]
puts $summary [format "%-10s %-5s %10s %12s %10s" clock check wns_ns tns_ns failing]
foreach clock {clk_core clk_adc clk_ring} {
    foreach check {max min} {
        set worst ""
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_group $clock -path_delay $check -sort_by_slack \
                -group_path_count 100000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq ""} {
                set worst $slack
            }
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        puts $summary [format "%-10s %-5s %10.3f %12.3f %10d" $clock [dict get {max setup min hold} $check] \
            $worst $tns $failing]
    }
}
close $summary

# WORST CORE PATHS BY UNIT
set table [open $reports/place_paths.txt w]
puts $table [format "%8s  %-18s %-18s %s" slack_ns from_unit to_unit endpoint]
foreach path [find_timing_paths -path_group clk_core -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $table [format "%8.3f  %-18s %-18s %s" [get_property $path slack] [unit_of $start] [unit_of $end] \
        [get_full_name $end]]
}
close $table

report_checks -path_group clk_core -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/place_checks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
check_setup -verbose > $reports/place_check_setup.txt
