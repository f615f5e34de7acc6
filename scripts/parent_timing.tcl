# Port slacks of the block in one mode at one corner, either through its hand-off views in a parent design (model) or
# through its own netlist and parasitics (flat). scripts/parent_timing.py compares the two reports.
#   PARENT_SIDE  model | flat
#   MODE         func | shift | capture
#   CORNER       ss | ff
#   VIEWS        folder of the hand-off views
#   PARENT       parent netlist from scripts/parent_wrapper.py (model side)
#   REPORT       output file: one line a port, "port NAME DIRECTION SETUP_PS HOLD_PS KIND"
#   PARENT_LIB   optional: another Liberty view in place of the mode and corner's own (model side; the check's bad inputs)
set side $::env(PARENT_SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set design $::env(DESIGN)
set report $::env(REPORT)
file mkdir [file dirname $report]

read_lef $::env(TECH_LEF)
if {$side eq "model"} {
    # THE BLOCK AS A PARENT SEES IT: abstract LEF, the Liberty view of the mode and corner and a parent netlist
    # around one instance.
    read_lef $views/$design.lef
    set view $views/${design}_${mode}_$corner.lib
    if {[info exists ::env(PARENT_LIB)] && $::env(PARENT_LIB) ne ""} {
        set view $::env(PARENT_LIB)
        puts "CASE Liberty view $view in mode $mode at corner $corner"
    }
    read_liberty $view
    read_verilog $::env(PARENT)
    link_design ${design}_parent
} elseif {$side eq "flat"} {
    # THE BLOCK ITSELF: the hand-off netlist and parasitics with the kit's cells at the same corner.
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set libraries [dict get {ss LIBS_SS ff LIBS_FF} $corner]
    foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef
} else {
    error "PARENT_SIDE must be model or flat, not $side"
}

# CONSTRAINTS
# The mode's constraints without input drivers, as its Liberty views were written from them.
set ::env(SIGNOFF_MODE) $mode
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PORT SLACKS
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set out [open $report w]
puts $out "side $side mode $mode corner $corner"
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} {
        continue
    }
    # The kind of the worst setup check: a clocked check, or a path-delay exception (set_max_delay), whose
    # -ignore_clock_latency a Liberty view can't carry.
    set direction [get_property $port direction]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $from_to $port -path_delay max]
    set kind none
    if {[llength $ends]} {
        set kind [expr {[[lindex $ends 0] is_path_delay] ? "exception" : "clocked"}]
    }
    puts $out [format "port %s %s %s %s %s" $name $direction \
                   [get_property $port slack_max] [get_property $port slack_min] $kind]
    incr count
}
puts $out "ports $count"
close $out
puts "parent timing: $side $mode $corner, $count ports written to $report"
