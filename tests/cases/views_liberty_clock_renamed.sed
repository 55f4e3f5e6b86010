# Renames the sample clock pin throughout, as a model written from a renamed port would be.
s/"clk_samp"/"clk_sample"/g
