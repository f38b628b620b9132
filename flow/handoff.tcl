source flow/settings.tcl

# One corner a session, since with several corners loaded a view takes the slow corner's delays.
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)
read_db $build_dir/13_final.odb
foreach lib $libs($corner) {
    read_liberty $lib
}

# The views are timed from constraints without the board's driving cell, which would otherwise be
# counted into every arc of the model.
set constraints [open $handoff/$design_top.views.sdc w]
foreach sdc $func_sdc {
    set source [open $sdc]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* $line]} {
            puts $constraints $line
        }
    }
    close $source
}
close $constraints

# PARASITICS
# Each corner's SPEF is sign-off's extraction of that corner (maximum RC at the slow corner, minimum at
# the fast one), so that the views are timed as sign-off times the layout. It leaves the nets between
# the pads and their bond pads without parasitics.
file copy -force $::env(HANDOFF_SPEF) $handoff/${design_top}_$corner.spef
read_spef $handoff/${design_top}_$corner.spef

# VIEWS
set ::clock_tree_built 1
read_sdc $handoff/$design_top.views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_$corner $handoff/${design_top}_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design_top.lef

    # The netlist with supply pins keeps the decap cells, which hold devices on the core supply; it
    # leaves out the bond pads, pad fillers, corners and fill.
    write_verilog -include_pwr_gnd -remove_cells [concat bondpad_70x70 sg13g2_Corner $pad_fillers $fill_cells] \
        $handoff/$design_top.pg.v
}
