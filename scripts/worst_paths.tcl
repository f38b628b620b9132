foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)

# CONSTRAINTS
# The SDC names its files from the checkout that sign-off read, so it is sourced from there.
set here [pwd]
cd $::env(TIMING_ROOT)
foreach sdc $::env(TIMING_SDC) {
    source $sdc
}
cd $here
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance fF
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
set spef $::env(TIMING_SPEF)
read_spef $spef

# GROUPS
set adc_inputs [get_ports {adc_data[*] adc_chan[*] adc_valid adc_ovr}]
set adc_outputs [get_ports {adc_gain_stb adc_gain_ch[*] adc_gain[*]}]
set ring_inputs [get_ports {ring_sdi ring_sfr}]
set ring_outputs [get_ports {ring_sdo ring_sfo ring_irq}]
set clocks {clk_core clk_adc clk_ring}
set gate_enables {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gate_enables [get_pins [get_full_name $cell]/GATE]
    }
}

set groups [list \
    adc_in [list -from $adc_inputs] \
    adc_out [list -to $adc_outputs] \
    ring_in [list -from $ring_inputs] \
    ring_out [list -to $ring_outputs] \
    gate_enable [list -to $gate_enables]]
foreach launch $clocks {
    foreach capture $clocks {
        set name [expr {$launch eq $capture ? "clock:$launch" : "crossing:$launch:$capture"}]
        lappend groups $name [list -from [get_clocks $launch] -to [get_clocks $capture]]
    }
}

# Each report goes to the file after its section line.
set report $::env(TIMING_REPORT)
close [open $report w]
foreach {name selection} $groups {
    foreach side {max min} {
        set file [open $report a]
        puts $file "SECTION $name $side"
        close $file
        # A clock's own group also holds its ports, which have groups of their own, so it lists more paths.
        set count [expr {[string match clock:* $name] ? 60 : 3}]
        report_checks -path_delay $side {*}$selection -group_path_count $count -endpoint_path_count 1 \
            -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
    }
}
set file [open $report a]
puts $file "END"
close $file
