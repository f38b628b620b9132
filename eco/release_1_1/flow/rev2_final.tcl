source flow/settings.tcl
load_stage_scenes 14_rev2_eco
source $rc_rules
set_thread_count $route_threads
set_extraction_rules_file $rcx_rules

set final $build_dir/final
file mkdir $final
write_def $final/$design_top.def

# The netlist leaves out the cells without function, as release 1.0's does.
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $pad_fillers $decap_cells $fill_cells] \
    $final/$design_top.v

# CHECKS
check_placement
# No diode may be added, so a rerouted net that breaks an antenna rule stops the stage.
set antenna_violations [check_antennas -report_file $build_dir/reports/15_antennas.rpt]
if {$antenna_violations > 0} {
    error "$antenna_violations antenna violations after the ECO, see $build_dir/reports/15_antennas.rpt"
}
drt::check_drc -output_file $build_dir/reports/15_route_drc.rpt
require_clean_route $build_dir/reports/15_route_drc.rpt

# TIMING
extract_parasitics -for_timing
set ::clock_tree_built 1
read_modes
report_stage 15_rev2_final $scenes
