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
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_16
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
