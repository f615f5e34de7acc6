set design $::env(DESIGN)
set stage placed
if {[info exists ::env(EQUIV_STAGE)]} {
    set stage $::env(EQUIV_STAGE)
}

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
set work [exec realpath -m $::env(BUILD)]/equiv
file delete -force $work
file mkdir $work/in
set libs [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]

# REFERENCE
set includes {}
set files {}
foreach line [split [string trim [exec cat $::env(RTL_LIST)]] \n] {
    if {[string match +incdir+* $line]} {
        lappend includes -I [file normalize [string range $line 8 end]]
    } elseif {$line ne ""} {
        lappend files [file normalize $line]
    }
}
set lib_words {}
foreach lib $libs {
    lappend lib_words --lib $lib
}
exec gatesyn ref --top $design {*}$lib_words --remove-port scan_out -o $work/in/ref.v \
    --findings $work/in/ref.findings {*}$includes {*}$files >@stdout 2>@stderr

# CANDIDATE
# The scan outputs are not in the RTL, so they become plain wires of a copy of the netlist.
set source [open $::env(BUILD)/$stage.v]
set text [read $source]
close $source
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
regsub -all {\s*scan_out,} $header "" header
regsub -all {,\s*scan_out\)} $header ")" header
set body [string range $text [expr {$header_end + 1}] end]
regsub {output\s+\[15:0\]\s+scan_out;} $body {wire [15:0] scan_out;} body
set copy [open $work/in/net.v w]
puts -nonewline $copy "$header$body"
close $copy
file copy $::env(BUILD)/synth/stages $work/in/stages

# JOB
# The three clocks are asynchronous, so the control rule is off and crossings are left to the sign-off.
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case)\s} [exec cat $work/in/ref.findings]]} {
    set golden_x dont_care
}
set quoted [lmap lib $libs { format '%s' $lib }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, reg_clk, tck\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \[TAPCELL_ASAP7_75t_R, FILLERxp5_ASAP7_75t_R, FILLER_ASAP7_75t_R\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(THREADS)"
puts $job "budget_wall_s: 1200"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]
if {$status} {
    puts stderr "equivalence: $message"
    exit 1
}
puts "equivalence: $stage netlist equal to the RTL"
