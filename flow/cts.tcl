source flow/settings.tcl
load_stage_scenes 7_spares
source $rc_rules
set_thread_count $place_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# Leaves drive at most the library's fanout limit. The SRAM clock pins stay on the register tree, so
# the builder balances them with the registers around them.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $max_fanout

# SRAM CLOCKS
# The read budget assumes that each SRAM is clocked with the register that takes its output.
proc clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene func_slow -digits 4 $pin}
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk_core arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set table [open $build_dir/reports/cts_sram_clocks.txt w]
puts $table [format "%-48s %10s %10s %8s" sram clock_ns reads_ns offset]
set worst 0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    set reads {}
    foreach pin [$inst getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend reads [clock_arrival [[$load getInst] getName]/CLK]
            }
        }
    }
    set clock [clock_arrival [$inst getName]/A_CLK]
    set mean [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
    set offset [expr {$clock - $mean}]
    set worst [expr {max($worst, abs($offset))}]
    puts $table [format "%-48s %10.3f %10.3f %8.3f" [$inst getName] $clock $mean $offset]
}
close $table
puts [format "SRAM CLOCKS largest offset from the read registers %.3f ns" $worst]
if {$worst > $sram_clock_skew} {
    error [format "an SRAM clock pin is %.3f ns off its read registers, over %.3f ns" $worst $sram_clock_skew]
}

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# REPAIR
# Setup and hold are repaired in both modes at the slow and fast corners together. The ADC inputs
# have a minimum input delay of 0, so their hold is met with delay cells taken from the setup slack
# of the window.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts $scenes
save_stage 8_cts
