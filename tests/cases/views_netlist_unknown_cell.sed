# Turns the first clkbuf_16 into a cell that the kit does not have.
0,/ sky130_fd_sc_hd__clkbuf_16 /s/ sky130_fd_sc_hd__clkbuf_16 / sky130_fd_sc_hd__clkbuf_32 /
