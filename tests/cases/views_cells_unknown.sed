# Adds a cell that the installed Liberty does not have.
$a sky130_fd_sc_hd__nand5_1
