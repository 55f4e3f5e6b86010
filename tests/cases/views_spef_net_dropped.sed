# Drops the first net's parasitics.
0,/^\*END$/{/^\*D_NET /,/^\*END$/d}
