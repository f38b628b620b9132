source flow/settings.tcl

# One corner a session, since with several corners loaded every arc takes the slow corner's delays.
set corner $::env(SDF_CORNER)
set netlist $::env(SDF_NETLIST)
set spef $::env(SDF_SPEF)
set output $::env(SDF_OUTPUT)

read_views $corner
read_verilog $netlist
link_design $design_top

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's extraction of the routed database, which holds no density fill.
read_spef $spef

# SDF
# The arcs that the func constraints hold constant (scan inputs, test enables) are written too, since
# the shift runs need them.
file mkdir [file dirname $output]
write_sdf -divider . -digits 4 -compute_unused_arcs $output.full

# Each value keeps the corner's own side, the maximum at the slow corner and the minimum at the fast one.
set side [dict get {slow 2 fast 1} $corner]

# The wires from the output pads to the chip's ports are the bond pads' metal, which the extraction leaves
# without parasitics. Their entries are zero, and a simulator has no pin at a port of its scope to put them on,
# so they are left out to keep every written entry applicable.
# The SRAM wrappers drive A_CLK and A_BIST_CLK from one clock net, but the macros' Liberty times A_DOUT from
# A_CLK alone, so each A_CLK arc is written for A_BIST_CLK too. The simulation model would otherwise give
# BIST reads its own fixed delay.
set ports [lmap port [get_ports *] { get_name $port }]
set source [open $output.full]
set sdf [open $output w]
set dropped 0
set copied 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*\(INTERCONNECT \S+ (\S+) (.*)\)$} $line -> load values] && $load in $ports} {
        if {![regexp {^(\(0\.0+::0\.0+\)\s*)+$} $values]} {
            error "port wire with a delay: $line"
        }
        incr dropped
        continue
    }
    regsub -all {\((-?[0-9.]+)::(-?[0-9.]+)\)} $line "(\\${side}::\\${side})" line
    puts $sdf $line
    if {[regexp {^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\] .*)$} $line -> indent arc]} {
        puts $sdf "${indent}(IOPATH A_BIST_CLK $arc"
        incr copied
    }
}
close $source
close $sdf
file delete $output.full
puts "SDF $corner $output, $dropped zero port wires left out, $copied SRAM output arcs copied to A_BIST_CLK"
