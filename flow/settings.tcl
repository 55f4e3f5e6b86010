# SYNTHESIS
set synth_recipe booth_kogge_stone
set synth_recipes {
    booth                    {-booth}
    booth_kogge_stone        {-booth -extra-map +/choices/kogge-stone.v}
    booth_kogge_stone_tree   {-booth -arith_tree -extra-map +/choices/kogge-stone.v}
}
set abc_delay_ps 12500
set abc_driver sky130_fd_sc_hd__buf_4
set abc_load_ff 20
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}

# Scan is added by OpenROAD, and enable flops would come back as the slow sedfxtp.
set synth_only_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*}

# FLOORPLAN
set core_utilization 0.46
set core_aspect 1.5
set core_margin 10.0
set site unithd
set west_strip 330.0
set column_channel 55.0
set row_channel 300.0
set macro_halo 10.0

# TAPS
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# POWER GRID
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# SCAN
set scan_chains 8
set scan_strip_width 100.0
set scan_enable_group 24
set scan_enable_buffer sky130_fd_sc_hd__buf_4

# PLACEMENT
set signal_layers {met1 met4}
set clock_layers {met3 met4}
# At 0.60 the placer packed nearly all logic into the middle channel, and
# detailed routing did not converge there. 0.40 spreads it into the strips
# above and below the SRAM rows, and global routing then has no overflow with
# the reserves below.
set place_density 0.40
set setup_margin 0.05
set max_wns_ns -0.625

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set sink_cluster_size 30
set sink_cluster_diameter 100
# The tree builder halves a group while its parts hold 15 sinks or more, so
# a tap of at most 112 sinks drives no more than eight leaves.
set tap_group_size 112
set taps_per_root 4
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set clock_wire_ff_per_um 0.215    ;# met3, as the platform estimates clock wires
set trunk_pin_pf 0.0075
set feeder_load_pf 0.45
set max_feeder_stages 4
set balance_buffer sky130_fd_sc_hd__clkbuf_4
set balance_step_ns 0.3
set max_balance_rounds 3
set max_insertion_ns 3.5
set max_skew_ns 0.7

# POST-TREE REPAIR
set hold_margin 0.15

# ROUTING
set route_layers {met1 met4}
# Most of met1 goes to cell pins and rails, so the global router is kept off
# it and off met2, which leaves the detailed router room for pin access. The
# clock trunk's double-width nets take met3 and met4, where 0.2 and 0.15 left
# 59 edges over by one track in the middle channel.
set layer_adjustments {met1 0.6 met2 0.45 met3 0.1 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set antenna_rounds 4

# FILL
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
