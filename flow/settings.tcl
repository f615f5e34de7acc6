# LIBRARY
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* DHL* DLL*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# TIMING
# Shift mode is timed beside func because core_clk and reg_clk are one clock there, so crossings need hold. Capture
# is timed for the paths into and out of the SRAM test registers, which func holds constant.
set timing_modes {func shift capture}

# FLOORPLAN
set utilization 0.53
set aspect 0.75                   ;# core height over width
set cell_growth 1.15              ;# scan flops, port and repair buffers and the clock tree, over the synthesized cells
set core_margin 2.16              ;# core to die, eight rows
set core_width_um 248.238         ;# frozen outline of release 1.2, derived from its synthesized cells
set core_height_um 186.300
set channel_um 10.0               ;# pin channel inside each macro pair
set pair_gap_um 1.6               ;# back-to-back gap between pairs
set macro_halo_um 1.0             ;# rows kept off the macro edges
set macro_pairs {
    {u_tone_bank0 u_tone_bank1}
    {u_metric_qpsk_bank0 u_metric_qpsk_bank1}
    {u_metric_16qam_bank0 u_metric_16qam_bank1}
    {u_metric_64qam_bank0 u_metric_64qam_bank1}
    {u_llh_bank0 u_llh_bank1}
}
set tap_distance 25

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_ports {re_* wm_*}
set east_ports {llr_*}

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 4.856 pitch 10.8 offset 1.0}
set m8_strap {width 1.6 spacing 3.4 pitch 10.0 offset 5.34}
set m9_strap {width 1.6 spacing 2.4 pitch 8.0 offset 1.0}
set bump_pitch 50.0
set bump_offset 25.0

# SCAN
set scan_chains 16
set scan_balance 0.02
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_exclude_clocks {tck}
set scan_exclude_names {*.stage1*}       ;# first stages of mld_sync and mld_reset_sync

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# CLOCK TREE
set cts_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set gate_sizes {9 2 17 3 33 4}     ;# largest fanout for each ICG size; larger fanouts get ICGx5
set gate_flavor SL
set cts_max_skew_ps 60
set hold_margin_ps 20
set setup_margin_ps 0

# ROUTING
set global_route_adjustment 0.25
