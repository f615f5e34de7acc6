source [file join [file dirname [info script]] setup.tcl]

load_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK GATES
# Every gate comes from the RTL or synthesis as ICGx1. Each is sized to its fanout in the fast flavor, so that a leaf
# gate drives its 16 to 32 flops without a buffer, which keeps the insertion delay inside 350 ps.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    set size 5
    foreach {limit candidate} $gate_sizes {
        if {$fanout <= $limit} {
            set size $candidate
            break
        }
    }
    $inst swapMaster [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_$gate_flavor]
    incr resized
}
puts "CTS sized $resized clock gates"

# CLOCK TREE
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer {*}[clock_tree_options]
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# REPAIR
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement

save_stage cts
report_stage cts
