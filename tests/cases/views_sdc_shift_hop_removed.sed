# Takes the scan hop from clk_samp into clk_cfg out of the hold checks.
$a set_false_path -hold -from [get_clocks clk_samp] -to [get_clocks clk_cfg]
