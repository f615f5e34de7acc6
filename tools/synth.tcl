set build $::env(BUILD)/synth
file mkdir $build
set_thread_count $::env(THREADS)

# LIBRARIES
# The cell libraries come first, since the first file sets the time unit (ps); the macros' views are in ns.
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# Small cells with crowded pins, and flops without a scan twin. The TAP alone keeps DFFASRHQNx1 for its
# asynchronous trst_n, since it stays off the scan chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# DESIGN RULES
# Registers keep their names and the stored value, so that the register-level checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Leaf gates from register enables, never behind a gate that the RTL places in the same module.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -not_behind_gates

# UNITS
# The units keep their borders, so that cells carry the unit's name for counts and placement. The SRAM wrappers keep
# theirs so that each read select stays a cell of its own ahead of the bank multiplexers: merged into them, the held
# select left twice as many untestable stuck-at faults. The reset synchronizers keep theirs so that the test-mode
# bypass stays a multiplexer that case analysis closes: merged into the logic behind it, the reset pin reached
# 1,346 core_clk registers through a redundant arc in functional mode.
set_keep_hierarchy mld_sequencer mld_whiten mld_lane_input mld_lane mld_logsum_tree mld_posterior mld_combiner \
    mld_mbist mld_regs mld_tap mld_sram_256x128 mld_sram_256x64 mld_reset_sync

# SOURCES
set includes {}
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[string match +incdir+* $line]} {
        lappend includes -include [string range $line 8 end]
    } else {
        lappend files $line
    }
}
close $list
read_rtl -top $::env(DESIGN) {*}$includes {*}$files

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
synthesize -stages $build/stages
report_results > $build/results.txt
report_estimate > $build/estimate.txt
report_cell_usage -flat > $build/cells.txt
write_netlist -flat -paths $build/$::env(DESIGN).v
write_register_record -flat $build/registers.tsv
