# Drops the cfg_ack flop, whose pins the SPEF still names.
/ \\u_reg_port\.cfg_ack\$_DFF_PN0_ /,/;/d
