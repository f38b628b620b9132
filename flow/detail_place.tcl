source flow/settings.tcl
load_stage 5_scan_stitch
read_func_sdc
source $rc_rules
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR
# Stitching added long scan nets and the lockup latches, and scan_en reaches every flop, so slew,
# load and fanout are repaired first, then the setup paths, each followed by legalization.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

check_placement
save_stage 6_detail_place

# The netlist for the equivalence check leaves out the cells without function: bond pads, pad
# fillers and corners.
write_verilog -remove_cells [concat bondpad_70x70 sg13g2_Corner $pad_fillers] $build_dir/6_detail_place.v
