source flow/settings.tcl
load_stage_scenes 8_cts
source $rc_rules
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes

# GLOBAL ROUTE
# The route fails on any overflow left at the end.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/reports/9_congestion.rpt

estimate_parasitics -global_routing
report_stage 9_global_route_before_repair $scenes

# REPAIR
# Routed wires read longer than the placement's estimates, so slew, setup and hold are repaired once
# more, with the changed nets routed again at the end.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

estimate_parasitics -global_routing
report_stage 9_global_route $scenes
save_stage 9_global_route
