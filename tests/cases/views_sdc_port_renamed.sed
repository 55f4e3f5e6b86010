# Names a sample clock port that the block does not have.
s/\[get_ports clk_samp\]/[get_ports clk_sample]/
