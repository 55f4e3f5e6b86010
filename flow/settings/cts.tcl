# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set sink_cluster_size 30
set sink_cluster_diameter 100
# The tree builder halves a group while its parts hold 15 sinks or more, so
# a tap of at most 112 sinks drives no more than eight leaves.
set tap_group_size 112
# Sign-off limits clock pin slew to 150 ps at tt. clkbuf_16 gives 0.123 ns
# there into 0.105 pF and adds about 0.97 ns a pF above it, so a net that ends
# on clock pins carries about 0.11 pF at most: some 500 um of clock wire at
# 0.215 fF/um. In r15's routed tree every leaf net whose sinks spread over
# 300 um or less (half the perimeter of their box) stayed under 0.141 ns at
# tt, and 34 of the 64 wider ones were over 0.15 ns. A tap's sinks spread
# 250 um at most.
set max_tap_spread_um 250
set taps_per_root 4
# A clock gate's registers spread 500 um at most: a root buffer beside the
# gate then drives at most some 0.15 pF of wire to its taps.
set max_gate_spread_um 500
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_wire_ff_per_um 0.215    ;# met3, as the platform estimates clock wires
set trunk_pin_pf 0.0075
# A feeder net carries 0.35 pF at most: clkbuf_16 then gives about 0.36 ns
# at tt and, at the Liberty's ratio of 1.5 to 1.65 between the corners, some
# 0.6 ns at ss, which leaves room for the router's detours below the 1 ns
# limit (r15's feeders at 0.45 pF reached 1.06 ns at ss). At 0.25 pF the
# feeder trees were a level deeper and the tree 0.3 to 0.5 ns later (r17).
set feeder_load_pf 0.35
set balance_buffer sky130_fd_sc_hd__clkbuf_4
set balance_step_ns 0.3
set max_balance_rounds 3
set max_insertion_ns 3.5
set max_skew_ns 0.7

# POST-TREE REPAIR
set hold_margin 0.15
