set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
source flow/settings.tcl
file mkdir $out_dir

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $synthesis_dont_use {*}$libs(slow)
read_lef $tech_lef $cell_lef {*}$pad_lefs {*}$sram_lefs

# SETTINGS
set_thread_count 8
set_flatten_separator .

# Cells are grouped by their module after an optimization across the borders, which keeps the unit
# in every instance name of the flat netlist.
set_keep_hierarchy -all -across
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_layout_estimate -no_port_buffers

# Every register of the RTL keeps its own flop and polarity, so that scan, sign-off and the
# equivalence check see the registers as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
read_rtl -top $design_top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

# SYNTHESIS
synthesize -effort high -content_names
write_netlist -flat $out_dir/$design_top.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# CELLS BY UNIT
# Names carry the path of their module, so each instance of the flat netlist is counted under
# the top-level unit of abaya_core that holds it.
set unit_area [dict create]
set usage [open $out_dir/cells.txt]
foreach line [split [read $usage] \n] {
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count total master]} {
        dict set unit_area $master [expr {$total / $count}]
    }
}
close $usage

set counts [dict create]
set areas [dict create]
set netlist [open $out_dir/$design_top.v]
foreach line [split [read $netlist] \n] {
    if {![regexp {^  (\S+) \\?(\S+) +\($} $line -> master name] || ![dict exists $unit_area $master]} {
        continue
    }
    if {[string match RM_IHPSG13_* $master]} {
        set unit "(SRAM macros)"
    } elseif {[string match sg13g2_IOPad* $master]} {
        set unit "(pads)"
    } elseif {![regexp {^u_core\.(u_[a-z_0-9]+)\.} $name -> unit]} {
        set unit u_core
    }
    dict incr counts $unit
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [dict get $unit_area $master]}]
}
close $netlist

set table [open $out_dir/units.txt w]
puts $table [format "%-20s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
    puts $table [format "%-20s %8d %12.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    if {![string match (* $unit]} {
        incr total_cells [dict get $counts $unit]
        set total_area [expr {$total_area + [dict get $areas $unit]}]
    }
}
puts $table [format "%-20s %8d %12.0f" "standard cells" $total_cells $total_area]
close $table
