# DESIGN
set design_top abaya_bf
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}

# VIEWS
# The layout reads the platform's views, as sign-off does. The SRAM views come from the PDK, since the
# platform's copy of the 512x64 Liberty states the A_DOUT load limit as 6.4e-14 pF.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set bond_pad_gds $platform_dir/gds/bondpad_70x70.gds

set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set sram_lefs [lmap name $sram_masters { file join $sram_dir lef $name.lef }]

foreach corner {slow typ fast} cell_corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} pad_corner {slow_1p08V_3p0V_125C typ_1p2V_3p3V_25C fast_1p32V_3p6V_m40C} sram_corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    set libs($corner) [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib $platform_dir/lib/sg13g2_io_$pad_corner.lib]
    foreach name $sram_masters {
        lappend libs($corner) [file join $sram_dir lib ${name}_$sram_corner.lib]
    }
}

set rc_rules $platform_dir/setRC.tcl

# The layouts that the GDS is built from are the kit's. The bond pad is drawn by the kit's own script.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set kit_scripts $kit_dir/libs.tech/klayout/tech/scripts
set cell_gds [list $kit_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit_dir/libs.ref/sg13g2_io/gds/sg13g2_io.gds]
set sram_gds [lmap name $sram_masters { file join $sram_dir gds $name.gds }]
set layer_map $platform_dir/sg13g2.map

# SYNTHESIS
# Pads come only from the top level, the scan flops only from the scan swap, and clock gates only from their wrapper.
set synthesis_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp
}

# FLOORPLAN
# The core is sized at the floorplan from the synthesized cell area with scan. The growth is that of the
# routed standard-cell area over it, measured on the last full pass, and is set again at RTL freeze.
set core_utilization 0.53
set core_utilization_most 0.54      ;# upper bound of the utilization check on the final layout
set placement_growth 0.12           ;# cells added by placement, spares, trees and repair, as a share of cell area
set die_limit 2620.0                ;# um, side of the largest die that the die area limit allows
set site_width 0.48
set row_height 3.78
set origin_grid 30.24               ;# where sites, rows and the 0.48 and 0.42 um tracks all meet
set pad_margin 40.0                 ;# least space between core and pads
set pad_height 180.0
set bond_pad 70.0
set seal_offset 70.0
set pad_width 80.0
set site CoreSite

set sram_gap 20.0                   ;# between neighbouring sample rings
set north_channel 30.24             ;# above the north ring row, for the north ADC pad registers
set ring_channel 100.0              ;# below each row for the ring's read register, write buffer and BIST engine
set result_channel 250.0            ;# between the result SRAMs, for the peak and phase units
set result_east_space 90.0          ;# east of the result SRAMs, for the ring nodes

# Halos are left, bottom, right and top in the macro's own frame, where the pins are on the bottom edge.
set ring_halo {10.0 4.0 10.0 4.0}
set block_halo {10.0 4.0 10.0 10.0}

# Pads per side, in the order of the row: west and east from south to north, north and south from west to east.
set pads(west) {
    u_pad_vss_w0 u_pad_adc_ovr u_pad_adc_valid u_pad_adc_chan_0 u_pad_adc_chan_1 u_pad_adc_chan_2 u_pad_iovss_w0
    u_pad_adc_gain_0 u_pad_adc_gain_1 u_pad_adc_gain_ch_0 u_pad_clk_adc u_pad_adc_gain_ch_1 u_pad_adc_gain_ch_2
    u_pad_adc_gain_stb u_pad_iovdd_w0 u_pad_adc_data_15 u_pad_adc_data_14 u_pad_adc_data_13 u_pad_adc_data_12
    u_pad_adc_data_11 u_pad_vdd_w0
}
set pads(north_west) {
    u_pad_adc_data_10 u_pad_adc_data_9 u_pad_adc_data_8 u_pad_adc_data_7 u_pad_adc_data_6 u_pad_adc_data_5
    u_pad_adc_data_4 u_pad_adc_data_3 u_pad_adc_data_2 u_pad_adc_data_1 u_pad_adc_data_0
}
set pads(north_east) {
    u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n0 u_pad_iovss_n0 u_pad_vdd_n1 u_pad_vss_n1
}
set pads(east) {
    u_pad_scan_in_0 u_pad_scan_in_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_scan_en u_pad_test_mode
    u_pad_scan_out_0 u_pad_scan_out_1 u_pad_scan_out_2 u_pad_scan_out_3 u_pad_iovss_e0 u_pad_rst_core_n
    u_pad_rst_adc_n u_pad_rst_ring_n u_pad_ring_sdi u_pad_ring_sfr u_pad_clk_ring u_pad_ring_sdo u_pad_ring_sfo
    u_pad_ring_irq u_pad_iovdd_e0
}
set pads(south) {
    u_pad_vdd_s0 u_pad_vss_s0 u_pad_iovdd_s0 u_pad_iovss_s0 u_pad_vdd_s1 u_pad_vss_s1 u_pad_clk_core
    u_pad_iovdd_s1 u_pad_iovss_s1 u_pad_vdd_s2 u_pad_vss_s2 u_pad_iovdd_s2 u_pad_iovss_s2
}
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# POWER GRID
set ring_width 10.0                 ;# TopMetal1 and TopMetal2 core ring
set ring_spacing 5.0                ;# TM2.bR: TopMetal2 wider than 5 um keeps 5 um to a long neighbour
set ring_offset 6.0
set top_strap_width 5.0             ;# TopMetal1 and TopMetal2; TopMetal2 at 5 um stays outside TM2.bR
set top_strap_spacing 5.0
set top_strap_pitch 100.8
set sram_strap_width 2.0            ;# Metal5 across the SRAM supply pins on Metal4
set sram_strap_pitch 15.12
set followpin_width 0.44

# ROUTING
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set clock_layers Metal3-Metal5
set route_threads 8

# Global routing keeps capacity back where the detailed router needs room for pin access, most of all
# on Metal2 over the cell pins.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10               ;# percent below the antenna ratio limits
set rcx_rules $platform_dir/rcx_patterns.rules

# PLACEMENT
set place_threads 8
set place_density 0.62
set place_seed 1

# CLOCK TREE
set sram_clock_late 0.15            ;# ns, latest an SRAM clock pin may be after the mean of its read registers
set sram_clock_early 0.5            ;# ns, earliest it may be before them, against about 5 ns spare on its inputs
set hold_margin 0.1                 ;# ns, which hold into the SRAMs needs at sign-off
set setup_margin 0.5                ;# ns, kept for the wires to come and for sign-off's maximum RC
set long_wire 500.0                 ;# um, routed length beyond which a drive-1 or -2 driver is upsized
set fill_wire 150.0                 ;# um, routed length from which a slow driver on a near-critical path is helped
set fill_slew 0.3                   ;# ns, output slew at the slow corner above which a driver counts as slow
set fill_reserve 1.0                ;# ns, setup slack below which its path counts as near-critical
set clock_gate_master sg13g2_slgcp_1
set gate_clone_span 400.0           ;# um, widest spread of a clock gate's sinks before the gate is copied
set gate_copies_most 8
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_slew 0.18            ;# ns at the slow corner, about 115 ps at typical against sign-off's 150 ps

# DECAP AND FILL
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_share 0.04                ;# least decap area over core row area
set metal1_spacing 0.18             ;# M1.b
set fill_capacitance flow/fill_capacitance.txt

# SCAN
set scan_chains 4
set scan_balance 0.10               ;# largest share by which a chain may differ from the mean
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_out_master sg13g2_and2_1
set core_clock clk_core
set edge_clocks {clk_adc west clk_ring east}   ;# domains whose flops sit at one edge of the core

# SPARE CELLS
# A flop anywhere in a square of the grid is at most one pitch (Manhattan) from the group at its
# centre, so the pitch leaves room below the reach for legalization and for squares lost to macros.
set spare_pitch 220.0
set spare_reach 250.0
set spare_share 0.015               ;# least spare area over standard-cell area
set spare_growth 0.10               ;# cell area added after the spares, which the share must cover too
set spare_logic {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_inv_1}
set spare_flop sg13g2_sdfrbpq_1
set tie_low_master sg13g2_tielo
set max_fanout 8                    ;# the library's limit, on clocks and tie nets too

# TOOL OPTIONS
# Options that only the layout tool knows come from the tool layer, which names the file.
set hold_repair_options {}
set recovery_options {}
set vcd_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

# STAGES
proc read_views {corner} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef [concat $::pad_lefs $::sram_lefs] {
        read_lef $lef
    }
    foreach lib $::libs($corner) {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    foreach lib $::libs(slow) {
        read_liberty $lib
    }
}

# CONSTRAINTS
if {[info exists ::env(FUNC_SDC)]} {
    set func_sdc $::env(FUNC_SDC)
} else {
    set func_sdc {constraints/func.sdc}
}

proc read_func_sdc {} {
    foreach sdc $::func_sdc {
        read_sdc $sdc
    }
}

# The same with both modes at the slow and the fast corner, for stages that repair setup and hold in
# every mode at once. The scenes are named MODE_CORNER.
set modes [list func $func_sdc shift constraints/shift.sdc]
set scenes {func_slow func_fast shift_slow shift_fast}

proc load_stage_scenes {name} {
    file mkdir $::build_dir/reports
    read_db $::build_dir/$name.odb
    foreach corner {slow fast} {
        foreach lib $::libs($corner) {
            read_liberty $lib
        }
    }
    read_modes
    foreach {mode sdc} $::modes {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $::libs($corner)
        }
    }
    set_mode func
}

# Behind a clock tree the SDC is read again with ::clock_tree_built set, so that the port budgets
# count from the mean clock arrival at the registers.
proc read_modes {} {
    foreach {mode files} $::modes {
        foreach sdc $files {
            read_sdc -mode $mode $sdc
        }
        if {[info exists ::clock_tree_built]} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# The net on the core side of the pad of a port.
proc pad_core_net {port} {
    set block [ord::get_db_block]
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        set pad [$pin getInst]
        if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
            foreach side {p2c c2p} {
                set core_pin [$pad findITerm $side]
                if {$core_pin ne "NULL"} {
                    return [list $core_pin [$core_pin getNet]]
                }
            }
        }
    }
    error "no pad on port $port"
}

# Worst and total slack by clock, check and corner, and the limit violations, into the stage's reports.
# A summary line of each corner goes to the log as well. Returns the worst setup and hold slack and the
# count of limit violations.
proc report_stage {name corners} {
    set result [dict create setup inf hold inf limits 0]
    set reports $::build_dir/reports
    file mkdir $reports
    set summary [open $reports/${name}_timing.txt w]
    puts $summary [format "%-10s %-6s %-6s %10s %12s %8s" clock check corner wns_ns tns_ns failing]
    foreach corner $corners {
        set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
        set label [expr {$corner eq "" ? "slow" : $corner}]
        set line "TIMING $name $label"
        foreach check {max min} {
            set worst [dict create]
            set total [dict create]
            set failing [dict create]
            foreach path [find_timing_paths -path_delay $check {*}$scene -sort_by_slack \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set clock [get_property $path endpoint_clock]
                set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
                set slack [get_property $path slack]
                if {![dict exists $worst $clock]} {
                    dict set worst $clock $slack
                    dict set total $clock 0.0
                    dict set failing $clock 0
                }
                if {$slack < 0} {
                    dict set total $clock [expr {[dict get $total $clock] + $slack}]
                    dict incr failing $clock
                }
            }
            set kind [dict get {max setup min hold} $check]
            foreach clock [lsort [dict keys $worst]] {
                puts $summary [format "%-10s %-6s %-6s %10.3f %12.3f %8d" $clock $kind $label \
                    [dict get $worst $clock] [dict get $total $clock] [dict get $failing $clock]]
            }
            set wns [tcl::mathfunc::min {*}[dict values $worst]]
            set tns [tcl::mathop::+ 0.0 {*}[dict values $total]]
            set count [tcl::mathop::+ 0 {*}[dict values $failing]]
            append line [format " %s %.3f %.3f %d" $kind $wns $tns $count]
            dict set result $kind [expr {min([dict get $result $kind], $wns)}]
        }
        puts $line
    }
    close $summary

    with_output_to_variable violations {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set file [open $reports/${name}_electrical.txt w]
    puts $file $violations
    close $file
    # The board side of the output pads carries the board load, which the pads' own limits do not cover.
    set count [regexp -all -line {^(?!u_pad_\S+/pad ).*VIOLATED} $violations]
    puts "LIMITS $name $count violations inside the pad ring"
    dict set result limits $count
    report_design_area
    return $result
}

# Core cells that drive signal nets routed longer than the long-wire length.
proc long_wire_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"
                || [$wire getLength] < [expr {round($::long_wire * [$block getDefUnits])}]} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] isCore]} {
                lappend drivers [$pin getInst]
            }
        }
    }
    return [lsort -unique $drivers]
}

# Each drive-1 or drive-2 driver of a long wire with the drive-4 cell of its function, where the
# library has one.
proc weak_long_drivers {} {
    set weak {}
    foreach inst [long_wire_drivers] {
        if {[regexp {^(sg13g2_[a-z0-9]+)_[12]$} [[$inst getMaster] getName] -> function]
                && [[ord::get_db] findMaster ${function}_4] ne "NULL"} {
            lappend weak $inst ${function}_4
        }
    }
    return $weak
}

# Fails the stage on any violation that the router's report names, so that a dirty route goes no further.
proc require_clean_route {report} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    puts "ROUTE $count violations in $report"
    if {$count} {
        error "$count routing violations left, see $report"
    }
}

