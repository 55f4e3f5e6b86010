# SCAN
set scan_chains 8
set scan_strip_width 100.0
set scan_enable_group 24
set scan_enable_buffer sky130_fd_sc_hd__buf_4

# PLACEMENT
# At 0.60 the placer packed nearly all logic into the middle channel, and
# detailed routing did not converge there. 0.40 spreads it into the strips
# above and below the SRAM rows, and global routing then has no overflow with
# the reserves of the routing stage.
set place_density 0.40
set setup_margin 0.05
set max_wns_ns -0.625
