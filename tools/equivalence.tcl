source flow/settings.tcl

lassign $argv out_dir netlist
set sources [lrange $argv 2 end]

# eqcheck refuses a path through a link and inputs in its own folder, so it works in the real
# folder with every input one level below it.
file delete -force $out_dir
file mkdir $out_dir/ref $out_dir/net $out_dir/pads
set work [file normalize $out_dir]

# REFERENCE
# The scan outputs are taken off both sides: the RTL ties them low, and the layout drives them from
# the chains, which carry no function while scan_en is low. In the netlist the pads of the scan
# outputs get back the constant of the RTL, since their inputs count as outputs of the design.
set libraries $libs(slow)
set reference_args [list --top $design_top --remove-port scan_out -o $work/ref/$design_top.v]
foreach lib $libraries {
    lappend reference_args --lib $lib
}
exec gatesyn ref {*}$reference_args {*}$sources >@ stdout 2>@ stderr

# NETLIST
set file [open $netlist]
set text [read $file]
close $file
regsub {,\s*scan_out\s*\);} $text {);} text
regsub {\moutput (\[\d+:\d+\] )?scan_out;} $text {wire \1scan_out;} text
regsub -all {(u_pad_scan_out_\d+ \(\.c2p\()[^)]*\)} $text {\11'b0)} text
set file [open $work/net/$design_top.v w]
puts -nonewline $file $text
close $file

# PADS
# eqcheck takes the pads for boxes, so scan_en held at its port would not reach the core. Both
# sides get the pads as the plain wires that they are in function.
set models [open $work/pads/pads.v w]
puts $models "module sg13g2_IOPadIn (input pad, output p2c);\n    assign p2c = pad;\nendmodule"
puts $models "module sg13g2_IOPadOut16mA (input c2p, output pad);\n    assign pad = c2p;\nendmodule"
foreach supply {Vdd Vss IOVdd IOVss} {
    puts $models "module sg13g2_IOPad$supply ();\nendmodule"
}
close $models
set libraries [lsearch -all -inline -not $libraries *sg13g2_io_*]

# JOB
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['ref/$design_top.v', 'ref/$design_top.v.boxes', 'pads/pads.v'\]"
puts $job "  - \['net/$design_top.v', 'ref/$design_top.v.boxes', 'pads/pads.v'\]"
puts $job "verilog_design1_top: '$design_top'"
puts $job "verilog_design2_top: '$design_top'"
puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_adc', 'clk_ring'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# PROOF
# Only exit 0 is a proof; 1 is a difference, 2 no answer and higher codes a refused input.
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
    puts stderr "equivalence not proved: $message"
    exit 1
}
