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

# SRAM NEIGHBOURS
set sram_input_buffer sky130_fd_sc_hd__buf_4

# LONG WIRES
# buf_4 at ss_100C_1v60 adds about 4.2 ns of output slew per pF, and a met2 or
# met3 signal wire as extracted carries about 0.2 fF/um. Repair buffers any
# wire longer than 800 um, which with a 0.03 pF load reaches about 0.8 ns,
# leaving a fifth of the 1 ns limit for the detours of detailed routing.
set max_wire_um 800
set max_wns_ns -0.625
