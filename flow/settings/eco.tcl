# ECO
# Sign-off extracts with the kit's rules for each corner, so the ECO does too.
set eco_rc_rules {
    slow    rules.openrcx.sky130A.max.calibre
    typical rules.openrcx.sky130A.nom.calibre
    fast    rules.openrcx.sky130A.min.calibre
}
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Each round of antenna repair costs one more detailed route of the whole block.
set eco_antenna_rounds 2

# The route stage converged in 9 passes and the ECO's routes in 7, and a route
# that stuck went on for 64 passes at one count of markers.
set eco_route_iterations 10

# Buffers for nets split on their routed path, smallest first, each with the
# routed wire (um) that it may drive. buf_4 takes the 600 um of the placement's
# wire limit, and the larger ones were scaled up by drive without a derivation.
# A buffer moved across an SRAM stands this far (um) from the macro edge.
set eco_long_net_buffers {
    sky130_fd_sc_hd__buf_4      600
    sky130_fd_sc_hd__buf_6      800
    sky130_fd_sc_hd__clkbuf_8  1000
    sky130_fd_sc_hd__clkbuf_16 1300
}
set eco_long_net_clearance 10

# Drive-1 and drive-2 buffers are kept out of the design repair, because in
# r21 they drove long routed wires (clkbuf_1 place7380/A at 1.08 ns at ss).
# Hold repair still uses them.
set eco_repair_dont_use {
    sky130_fd_sc_hd__buf_1
    sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2
}
