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
