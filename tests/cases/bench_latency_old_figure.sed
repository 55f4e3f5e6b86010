# Expects a COEF_RE read or a staged COEF_IM write on the fifth or sixth clk_cfg edge, as for the other registers.
s/localparam COEF_ACK_EDGES = 7; /localparam COEF_ACK_EDGES = 5; /
