# OUTLINE
set core_utilization 0.46
set core_aspect 1.5
set core_margin 10.0
set site unithd
set west_strip 330.0
set column_channel 55.0
set row_channel 300.0
set macro_halo 10.0

# Band along each SRAM's write port edge, measured from the halo. The global
# placer blocks the other half of its sites, so cells there reach half of the
# placement density.
set write_band 90.0
set write_band_density 50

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

# LAYERS
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set route_layers {met1 met4}
