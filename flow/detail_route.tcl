source flow/settings.tcl
load_stage_scenes 9_global_route
source $rc_rules
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/10_route_drc.rpt -verbose 1
require_clean_route $build_dir/reports/10_route_drc.rpt
check_antennas -report_file $build_dir/reports/10_antennas.rpt

# The extraction below drops the router's patches, so the database is written first.
save_stage 10_detail_route

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
set ::clock_tree_built 1
read_modes
report_stage 10_detail_route $scenes
