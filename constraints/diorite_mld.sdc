set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture bist}} {
    error "unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    # The tester pulses core_clk and reg_clk as one 100 MHz clock in phase, so chains that cross between them are timed.
    create_clock -name core_clk -period 10000 [get_ports core_clk]
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
} else {
    create_clock -name core_clk -period 1250 [get_ports core_clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
}
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODES
# test_mode is tied by the tester: high in shift and capture, low in func and bist.
set_case_analysis [expr {$mode in {shift capture}}] [get_ports test_mode]
# trst_n is held low by the tester in shift and capture, with the TAP in reset. With test_mode high this is the memory
# test select, so the SRAM read data comes from the test registers and the select's paths from trst_n are constant.
# The flow leaves it free in capture, so that the select gets a buffer tree and both sides of each read select are
# repaired.
set test_select_free [expr {[info exists ::env(TEST_SELECT_FREE)] && $::env(TEST_SELECT_FREE)}]
if {$mode in {shift capture} && !$test_select_free} {
    set_case_analysis 0 [get_ports trst_n]
}
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]
if {$mode ne "shift" && !$scan_enable_free} {
    # scan_en is held low by the tester outside shift. Shift leaves it free, so that its fall before a capture and its
    # rise after one are timed to every scan flop and clock gate. The flow frees it in func to build its tree.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The block's timing views leave the drivers out, because the parent times its own driver into every arc.
if {!([info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]
set tck_edge [at_mean_arrival tck]

if {$mode eq "shift"} {
    set stream_in 4000
    set stream_out 4000
    set reg_in 4000
    set reg_out 4000
} else {
    set stream_in 500
    set stream_out 600
    set reg_in 2000
    set reg_out 2000
}

# RE, WM AND LLR STREAMS
set stream_inputs [get_ports {re_valid re_data[*] re_last re_slot re_pair[*] wm_valid wm_data[*] wm_carrier[*] wm_slot wm_pair[*] llr_ready}]
set stream_outputs [get_ports {re_ready wm_ready llr_valid llr_data[*]}]
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_input_delay {*}$core_edge -max $stream_in $stream_inputs
set_output_delay {*}$core_edge -min 0 $stream_outputs
set_output_delay {*}$core_edge -max $stream_out $stream_outputs

# REGISTER PORT
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_input_delay {*}$reg_edge -max $reg_in $reg_inputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs
set_output_delay {*}$reg_edge -max $reg_out $reg_outputs

# TEST ACCESS PORT
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -max 6000 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -min 0 [get_ports tdo]
set_output_delay {*}$tck_edge -max 6000 [get_ports tdo]

# SCAN AND TEST PINS
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_edge -min 0 $test_inputs
set_input_delay {*}$core_edge -max $stream_in $test_inputs
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -max $stream_out [get_ports {scan_out[*]}]

# RESETS
set resets [get_ports {core_rst_n reg_rst_n trst_n}]
# Each reset is asynchronous and enters a two-flop synchronizer, or in test mode reaches the registers past it, so
# it is bounded to one core period at every register. Its paths to outputs through the test bypass stay untimed.
set_max_delay 1250 -ignore_clock_latency -from $resets -to [all_registers -data_pins]
# Hold means nothing at a synchronizer's first stage.
set_false_path -hold -from $resets

# CROSSINGS
# The three clocks are asynchronous, apart from core_clk and reg_clk in shift mode.
set asynchronous {{core_clk reg_clk} {reg_clk core_clk} {core_clk tck} {tck core_clk} {reg_clk tck} {tck reg_clk}}
if {$mode eq "shift"} {
    set asynchronous [lrange $asynchronous 2 end]
}
foreach pair $asynchronous {
    lassign $pair launch capture
    # A crossing is a synchronizer or data held under a synchronized flag, so it is bounded to one core period.
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Hold is not defined between asynchronous clocks.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
