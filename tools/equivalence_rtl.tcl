source flow/settings.tcl

lassign $argv out_dir golden_dir candidate_dir added_list changed_list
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
# their source names and the arithmetic of both sides is built alike.
proc lower {top sources gates} {
    global cell_lib pad_lib
    set boxes {-blackbox sram_array_512x16 -blackbox sram_array_512x32 -blackbox sram_array_512x64}
    exec gatesyn -e "read_liberty $cell_lib $pad_lib" "set_thread_count 6" \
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
    puts $job "threads: 6"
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

# DESIGN
set design $work/design
job_inputs $design
lower $design_top [concat [rtl_files $golden_dir] $models] $design/in/golden.gates.v
lower $design_top [concat [rtl_files $work/bridge] $models] $design/in/candidate.gates.v
set differs [prove $design $design_top {
    "mode: strict"
    "registers: paired"
    "clock: ['clk_core', 'clk_adc', 'clk_ring']"
    "control_rule: off"
} 1]

# CHANGED NEXT STATES
# Registers and macro pins whose next state was changed on purpose are listed with a reason. The
# proof must find exactly these different, with every other compare point decided equal.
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

package require json
set failing {}
if {$differs} {
    set diagnosis [dict get [json::json2dict [read_text $design/report.json]] diagnosis]
    set found [dict get $diagnosis failing_found]
    set failing [dict get $diagnosis failing]
}
set changed {}
foreach point $failing {
    set name [dict get $point golden]
    regsub {\$_[A-Z0-9_]+_} $name {} name
    regsub {:[A-Za-z_]+$} $name {} name
    regsub {\[\d+\]$} $name {} name
    dict incr changed $name
}
set expected [read_list $changed_list]
set failed 0
foreach name [lsort [dict keys $changed]] {
    if {[dict exists $expected $name]} {
        puts "EQUIVALENCE changed $name ([dict get $changed $name] bits): [dict get $expected $name]"
    } else {
        puts stderr "EQUIVALENCE FAIL changed: $name differs from revision 2 and is not listed"
        set failed 1
    }
}
foreach name [dict keys $expected] {
    if {![dict exists $changed $name]} {
        puts stderr "EQUIVALENCE FAIL changed: $name is listed but equal to revision 2"
        set failed 1
    }
}
if {$differs && ([dict get $diagnosis undecided] != 0 || [llength $failing] != $found)} {
    puts stderr "EQUIVALENCE FAIL changed: [dict get $diagnosis undecided] points undecided,\
        [llength $failing] of $found differences reported"
    set failed 1
}
if {$failed} {
    exit 1
}

# Strict pairing leaves only the clock gates without a partner.
set gates [lmap side {golden candidate} {
    regexp -all {\msg13g2_slgcp_1\M} [read_text $design/in/$side.gates.v]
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
# power-up value until the first read, where the old one copied the macro's.
foreach wrapper $wrappers {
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

# REGISTERS
# Registers are compared by name between the old and the new RTL. Clock gates are proved as enables
# and left out here.
set candidate $work/candidate.gates.v
lower $design_top [concat [rtl_files $candidate_dir] $models] $candidate

proc registers {gates} {
    set names {}
    foreach {match name} [regexp -all -inline {\n\s*\\\$_(?:S?DFF|DFFE|SDFFE|SDFFCE|ALDFF|DLATCH|SR)[A-Z0-9_]*_\s+\\(\S+?)\$_} [read_text $gates]] {
        regsub {\[\d+\]$} $name {} name
        dict set names $name 1
    }
    return [dict keys $names]
}

set old [registers $design/in/golden.gates.v]
set new [registers $candidate]
set listed [read_list $added_list]
set failed 0
foreach name $new {
    if {$name ni $old && ![dict exists $listed $name]} {
        puts stderr "EQUIVALENCE FAIL registers: $name is added and not listed"
        set failed 1
    }
}
foreach name $old {
    if {$name ni $new} {
        puts stderr "EQUIVALENCE FAIL registers: $name is removed"
        set failed 1
    }
}
foreach name [dict keys $listed] {
    if {$name ni $new || $name in $old} {
        puts stderr "EQUIVALENCE FAIL registers: $name is listed but not added"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "EQUIVALENCE PASS: [llength $old] registers of the old RTL matched, [dict size $listed] listed as added,\
    [dict size $changed] listed as changed"
