source flow/settings.tcl
package require json

lassign $argv out_dir golden_dir candidate_dir added_list removed_list changed_list
set cases [file normalize tests/cases/equivalence]
set models [list $cases/sram_models.v $cases/sram_arrays.v]
set wrappers {sram_512x16 sram_512x32 sram_512x64}

# eqcheck refuses a path through a link and inputs in its own folder, so every job works in a real
# folder with its inputs one level below it.
file delete -force $out_dir
file mkdir $out_dir
set work [file normalize $out_dir]
set cell_lib [lindex $libs(slow) 0]
set pad_lib [lindex $libs(slow) 1]

proc rtl_files {dir} {
    return [lsort [glob -directory $dir *.v]]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc write_text {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

# An unused scan_en input lets a wrapper that has none stand where the other side's wrapper has one.
proc with_scan_en {text} {
    if {[string match *scan_en* $text]} {
        return $text
    }
    regsub {(\n\s*input\s+wire\s+test_mode,)} $text "\\1\n    input  wire        scan_en," text
    return $text
}

# Both sides are lowered to generic gates by the same early stages of synthesis, so registers keep
# their source names and the arithmetic of both sides is built alike. Every register bit is kept as
# written, because the lowering otherwise joins a bit that equals another, and not always the same
# one on both sides (bit 16 of up_im went in two lanes of one side and one lane of the other).
proc lower {top sources gates} {
    global cell_lib pad_lib
    set boxes {-blackbox sram_array_512x16 -blackbox sram_array_512x32 -blackbox sram_array_512x64}
    exec gatesyn -e "read_liberty $cell_lib $pad_lib" "set_thread_count 4" \
        "set_register_policy keep" "set_keep_registers" \
        "read_rtl -top $top $boxes $sources" \
        "synthesize -provable -dump blast=$gates -stop_after blast" >@ stdout 2>@ stderr
}

proc prove {job_dir top lines {differences_allowed 0}} {
    global cell_lib
    set job [open $job_dir/job.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['in/golden.gates.v', 'in/arrays.v', 'in/pads.v'\]"
    puts $job "  - \['in/candidate.gates.v', 'in/arrays.v', 'in/pads.v'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \['$cell_lib'\]"
    puts $job "golden_x: free"
    puts $job "coarse_cells: false"
    puts $job "fine_cells: both"
    puts $job "clock_gates: as_enables"
    puts $job "constants: {scan_en: 0}"
    foreach line $lines {
        puts $job $line
    }
    puts $job "threads: 4"
    puts $job "budget_wall_s: 1200"
    puts $job "max_reported_differences: 100000"
    puts $job "report_json: 'report.json'"
    puts $job "log_file: 'eqcheck.log'"
    close $job
    set here [pwd]
    cd $job_dir
    set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
    cd $here

    # Only exit 0 is a proof; 1 is a difference, 2 no answer and higher codes a refused input. Where
    # differences are allowed, exit 1 goes back to the caller, which judges the points listed.
    if {$status} {
        set code [lindex [dict get $options -errorcode] 2]
        if {$differences_allowed && $code == 1} {
            return 1
        }
        set verdict "input refused"
        if {$code in {1 2}} {
            set verdict [lindex {{} {the designs differ} {no answer}} $code]
        }
        if {[file exists $job_dir/report.json]} {
            set reasons [dict get [json::json2dict [read_text $job_dir/report.json]] reasons]
            append verdict " ([join [lmap reason $reasons {dict get $reason code}] {, }])"
        }
        puts stderr "EQUIVALENCE FAIL $top: $verdict ($job_dir/eqcheck.log)"
        exit 1
    }
    return 0
}

proc job_inputs {job_dir} {
    global cases work
    file mkdir $job_dir/in
    file copy $cases/sram_arrays.v $job_dir/in/arrays.v
    file copy $work/pads.v $job_dir/in/pads.v
}

# PADS
# eqcheck takes the pads for boxes, so scan_en held at its port would not reach the core.
set models_file [open $work/pads.v w]
puts $models_file "module sg13g2_IOPadIn (input pad, output p2c);\n    assign p2c = pad;\nendmodule"
puts $models_file "module sg13g2_IOPadOut16mA (input c2p, output pad);\n    assign pad = c2p;\nendmodule"
foreach supply {Vdd Vss IOVdd IOVss} {
    puts $models_file "module sg13g2_IOPad$supply ();\nendmodule"
}
close $models_file

# RESET TERMS OF NEW GATES
# A new gate in front of a bank with an asynchronous reset also opens while that reset is low, so
# that a simulation starting in reset loads the reset values. The checker compares a register's data
# pin even while its clear holds it, so it counts that term as a difference. The bridge drops the
# term from each new gate whose every register is cleared by the same reset. Any other gate keeps
# its term, which the proof then has to show harmless.
proc without_reset_terms {text golden_text file} {
    set gate_pattern {clock_gate\s+(\w+)\s*\(([^;]*)\);}
    foreach {match name ports} [regexp -all -inline $gate_pattern $text] {
        if {![regexp {\.enable\s*\(([^;]*?)\s*\|\s*~(\w+)\s*\)\s*,} $ports -> load reset]} {
            continue
        }
        if {[regexp "clock_gate\\s+$name\\s*\\(" $golden_text]} {
            continue
        }
        if {![regexp {\.gated_clk\s*\(\s*(\w+)\s*\)} $ports -> clock]} {
            puts stderr "EQUIVALENCE FAIL reset term: $file: $name has no gated clock"
            exit 1
        }
        set blocks [regexp -all -inline "always\\s*@\\(\\s*posedge\\s+$clock\\M\[^)\]*\\)\\s*begin\\s*\[^\n\]*" $text]
        if {![llength $blocks]} {
            puts stderr "EQUIVALENCE FAIL reset term: $file: no register on $clock"
            exit 1
        }
        set cleared 1
        foreach block $blocks {
            if {![regexp "or\\s+negedge\\s+$reset\\s*\\)\\s*begin\\s*if\\s*\\(\\s*!\\s*$reset\\s*\\)" $block]} {
                set cleared 0
            }
        }
        if {!$cleared} {
            puts "EQUIVALENCE reset term kept in $file $name, whose registers the reset does not clear"
            continue
        }
        set stripped [string map [list $match [regsub {(\.enable\s*\()([^;]*?)\s*\|\s*~\w+\s*\)} $match {\1\2)}]] $text]
        set text $stripped
        puts "EQUIVALENCE reset term dropped from $file $name for the proof"
    }
    return $text
}

# BRIDGE
# The bridge is the new RTL with the old SRAM wrappers and without the reset terms above. The design
# job proves it against the old RTL register by register, and the wrapper jobs prove each old wrapper
# against the new one.
file mkdir $work/bridge $work/lemma
foreach path [rtl_files $candidate_dir] {
    set golden_path [file join $golden_dir [file tail $path]]
    set golden_text {}
    if {[file exists $golden_path]} {
        set golden_text [read_text $golden_path]
    }
    write_text $work/bridge/[file tail $path] [without_reset_terms [read_text $path] $golden_text [file tail $path]]
    file copy $path $work/lemma
}
foreach wrapper $wrappers {
    write_text $work/bridge/$wrapper.v [with_scan_en [read_text $golden_dir/$wrapper.v]]
    write_text $work/lemma/$wrapper.v [with_scan_en [read_text $candidate_dir/$wrapper.v]]
}

# LOWERING
set design $work/design
job_inputs $design
set golden_gates $design/in/golden.gates.v
set bridge_gates $design/in/candidate.gates.v
lower $design_top [concat [rtl_files $golden_dir] $models] $golden_gates
lower $design_top [concat [rtl_files $work/bridge] $models] $bridge_gates

# The bridge is the new RTL itself where no wrapper changed and no reset term was dropped.
set candidate_gates $work/candidate.gates.v
set same [expr {[llength [rtl_files $work/lemma]] == [llength [rtl_files $work/bridge]]}]
foreach path [rtl_files $work/lemma] {
    set bridge_path $work/bridge/[file tail $path]
    if {![file exists $bridge_path] || [read_text $bridge_path] ne [read_text $path]} {
        set same 0
    }
}
if {$same} {
    file copy $bridge_gates $candidate_gates
} else {
    lower $design_top [concat [rtl_files $candidate_dir] $models] $candidate_gates
}

# REGISTERS
# Registers are compared by name between the old and the new RTL, and by bit where a register
# changed its width. Clock gates are proved as enables and left out here.
proc register_bits {gates} {
    set bits {}
    set pattern {\n\s*\\\$_(?:S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DLATCH|SR)[A-Z0-9_]*_\s+\\(\S+?)\$_}
    foreach {match bit} [regexp -all -inline $pattern [read_text $gates]] {
        dict set bits $bit 1
    }
    return $bits
}

proc register_name {bit} {
    regsub {\[\d+\]$} $bit {} name
    return $name
}

proc names {bits} {
    set names {}
    foreach bit [dict keys $bits] {
        dict set names [register_name $bit] 1
    }
    return $names
}

# A register whose name the other side lacks is given whole, and a bit that a register of both
# sides lacks on the other is given by itself.
proc one_sided {bits other} {
    set other_names [names $other]
    set entries {}
    foreach bit [dict keys $bits] {
        if {[dict exists $other $bit]} {
            continue
        }
        set name [register_name $bit]
        if {[dict exists $other_names $name]} {
            dict set entries $bit 1
        } else {
            dict set entries $name 1
        }
    }
    return [lsort [dict keys $entries]]
}

proc read_list {path} {
    set listed {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S.*)$} $line -> name reason]} {
            puts stderr "EQUIVALENCE FAIL $path: no reason given in '$line'"
            exit 1
        }
        dict set listed $name $reason
    }
    return $listed
}

proc check_list {kind found path} {
    set listed [read_list $path]
    set failed 0
    foreach entry $found {
        if {[dict exists $listed $entry]} {
            puts "EQUIVALENCE $kind $entry: [dict get $listed $entry]"
        } else {
            puts stderr "EQUIVALENCE FAIL registers: $entry is $kind and not listed"
            set failed 1
        }
    }
    foreach entry [dict keys $listed] {
        if {$entry ni $found} {
            puts stderr "EQUIVALENCE FAIL registers: $entry is listed but not $kind"
            set failed 1
        }
    }
    return $failed
}

set old [register_bits $golden_gates]
set new [register_bits $candidate_gates]
set added [one_sided $new $old]
set removed [one_sided $old $new]
set new_names [names $new]
set matched 0
foreach name [dict keys [names $old]] {
    if {[dict exists $new_names $name]} {
        incr matched
    }
}
set failed [check_list added $added $added_list]
incr failed [check_list removed $removed $removed_list]
if {$failed} {
    exit 1
}

# CUTS
# A register of the design job without a namesake on the other side is cut. Its output becomes an
# input that both sides have, and the side without the register leaves it unread. Every paired
# register is still compared on its own, and a next state that reads a cut register is found
# different unless it is equal for every value of it, so such a next state has to be listed as
# changed. A clock gate left with no register goes with them.
proc connections {text net} {
    regsub -all {[][{}()*+?.\\^$|]} $net {\\&} quoted
    return [regexp -all -indices -inline "\\(\\s*$quoted\\s*\\)" $text]
}

# The span of the cell whose instance line begins with the header and holds the index.
proc cell_span {text header index} {
    set start [string last "\n  $header" $text $index]
    set end [expr {[string first "\n  );" $text $start] + 4}]
    if {$start < 0 || $end < $index} {
        return {}
    }
    return [list $start $end]
}

proc cut {path ports} {
    global design_top
    set text [read_text $path]
    set assigns {}
    set clocks {}
    dict for {bit port} $ports {
        set index [string first "  \\$bit\$_" $text]
        if {$index < 0} {
            continue
        }
        lassign [cell_span $text "\\\$_" $index] start end
        set cell [string range $text $start $end]
        if {![regexp {\.Q\(\s*(\S+)\s*\)} $cell -> net] || ![regexp {\.C\(\s*(\S+)\s*\)} $cell -> clock]} {
            puts stderr "EQUIVALENCE FAIL cut: $path: $bit has no clock or output"
            exit 1
        }
        set text [string replace $text $start $end]
        lappend assigns "  assign $net = $port;"
        lappend clocks $clock
    }

    set gates 0
    while {[llength $clocks]} {
        set clocks [lassign $clocks clock]
        set uses [connections $text $clock]
        if {[llength $uses] != 1} {
            continue
        }
        set index [lindex $uses 0 0]
        set span [cell_span $text "sg13g2_slgcp_1 " $index]
        if {![llength $span] || [string range $text $index-5 $index-1] ne ".GCLK"} {
            continue
        }
        lassign $span start end
        set cell [string range $text $start $end]
        regexp {\.CLK\(\s*(\S+)\s*\)} $cell -> source
        set text [string replace $text $start $end]
        lappend clocks $source
        incr gates
    }

    set header [string first "module $design_top\(" $text]
    set header_end [string first ");\n" $text $header]
    set inputs [lmap port [dict values $ports] { format "  input %s;" $port }]
    set text [string replace $text $header_end [expr {$header_end + 1}] \
        ", [join [dict values $ports] {, }]);\n[join $inputs \n]"]
    set module_end [string last "endmodule" $text]
    set text [string replace $text $module_end $module_end "[join $assigns \n]\ne"]
    write_text $path $text
    return [list [llength $assigns] $gates]
}

set bridge_bits [register_bits $bridge_gates]
set ports {}
foreach bit [lsort -unique [concat [dict keys $old] [dict keys $bridge_bits]]] {
    if {[dict exists $old $bit] != [dict exists $bridge_bits $bit]} {
        dict set ports $bit cut_[dict size $ports]
    }
}
if {[dict size $ports]} {
    foreach side {golden bridge} path [list $golden_gates $bridge_gates] {
        lassign [cut $path $ports] bits gates
        puts "EQUIVALENCE $side: $bits register bits and $gates clock gates without a partner cut"
    }
}

# DESIGN
set differs [prove $design $design_top {
    "mode: strict"
    "registers: paired"
    "clock: ['clk_core', 'clk_adc', 'clk_ring']"
    "control_rule: off"
} 1]

# CHANGED NEXT STATES
# Registers and macro pins whose next state was changed on purpose are listed with a reason. The
# proof must find exactly these different, with every other compare point decided equal.
set failing {}
set complete 1
if {$differs} {
    set report [json::json2dict [read_text $design/report.json]]
    set diagnosis [dict get $report diagnosis]
    set comparison [dict get $report comparison]
    set failing [dict get $diagnosis failing]
    set undecided [dict get $diagnosis undecided]
    set found [dict get $diagnosis failing_found]
    set compared [dict get $comparison compare_points_compared]
    set comparable [dict get $comparison compare_points_comparable]
    set complete [expr {$undecided == 0 && [llength $failing] == $found && $compared == $comparable}]
}
set changed {}
foreach point $failing {
    set name [dict get $point golden]
    regsub {\$_[A-Z0-9_]+_} $name {} name
    regsub {:[A-Za-z_]+$} $name {} name
    dict incr changed [register_name $name]
}
set expected [read_list $changed_list]
set failed 0
foreach name [lsort [dict keys $changed]] {
    if {[dict exists $expected $name]} {
        puts "EQUIVALENCE changed $name ([dict get $changed $name] bits): [dict get $expected $name]"
    } else {
        puts stderr "EQUIVALENCE FAIL changed: $name differs from the reference and is not listed"
        set failed 1
    }
}

# A listed register missing from a cut-short report may still differ, so it is judged only on a
# full one.
if {$complete} {
    foreach name [dict keys $expected] {
        if {![dict exists $changed $name]} {
            puts stderr "EQUIVALENCE FAIL changed: $name is listed but equal to the reference"
            set failed 1
        }
    }
} else {
    puts stderr "EQUIVALENCE FAIL changed: $undecided points undecided, $compared of $comparable compared,\
        [llength $failing] of $found differences reported"
    set failed 1
}
if {$failed} {
    exit 1
}

# PAIRING
# Strict pairing leaves only the clock gates without a partner.
set gates [lmap path [list $golden_gates $bridge_gates] {
    regexp -all {\msg13g2_slgcp_1\M} [read_text $path]
}]
# A proof that found differences gives its unpaired registers in the diagnosis.
set pairing {"unpaired":\s*\[\s*(\d+),\s*(\d+)\s*\]}
if {$differs} {
    set unpaired {golden 0 candidate 0}
    foreach item [dict get $diagnosis unmatched] {
        if {![string match gate:* [dict get $item cause]]} {
            puts stderr "EQUIVALENCE FAIL registers: [dict get $item register] unpaired: [dict get $item cause]"
            exit 1
        }
        dict incr unpaired [dict get $item design]
    }
    set golden_unpaired [dict get $unpaired golden]
    set candidate_unpaired [dict get $unpaired candidate]
} elseif {![regexp $pairing [read_text $design/report.json] -> golden_unpaired candidate_unpaired]} {
    puts stderr "EQUIVALENCE FAIL registers: no pairing in $design/report.json"
    exit 1
}
if {[list $golden_unpaired $candidate_unpaired] ne $gates} {
    puts stderr "EQUIVALENCE FAIL registers: $golden_unpaired and $candidate_unpaired unpaired, against $gates clock gates"
    exit 1
}

# WRAPPERS
# Each wrapper reads its macro while flush is held, because a gated output register keeps its
# power-up value until the first read, where the old one copied the macro's. A wrapper whose text
# is unchanged needs no job.
foreach wrapper $wrappers {
    if {[read_text $work/bridge/$wrapper.v] eq [read_text $work/lemma/$wrapper.v]} {
        puts "EQUIVALENCE $wrapper unchanged"
        continue
    }
    set job_dir $work/$wrapper
    job_inputs $job_dir
    set top ${wrapper}_flush
    lower $top [concat [rtl_files $work/bridge] $models $cases/sram_flush.v] $job_dir/in/golden.gates.v
    lower $top [concat [rtl_files $work/lemma] $models $cases/sram_flush.v] $job_dir/in/candidate.gates.v
    prove $job_dir $top {
        "mode: reset"
        "reset: {flush: 1}"
        "reset_cycles: 4"
        "clock: ['clk']"
    }
}

puts "EQUIVALENCE PASS: $matched registers matched, [llength $added] added, [llength $removed] removed,\
    [dict size $changed] changed"
