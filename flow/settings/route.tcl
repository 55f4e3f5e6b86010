# GLOBAL ROUTE
# Most of met1 goes to cell pins and rails, so the global router is kept off
# it and off met2, which leaves the detailed router room for pin access. The
# clock trunk's double-width nets take met3 and met4, where 0.2 and 0.15 left
# 59 edges over by one track in the middle channel.
set layer_adjustments {met1 0.6 met2 0.45 met3 0.1 met4 0.1}

# ANTENNAS
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin 30
set antenna_rounds 4

# FILL
set fill_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
