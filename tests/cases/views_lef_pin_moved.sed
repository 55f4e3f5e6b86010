# Moves the register port's acknowledge to x = 1000 um on the north edge.
/^  PIN cfg_ack$/,/^  END cfg_ack$/s/RECT .*/RECT  1000 1599.835 1000.14 1600.32 ;/
