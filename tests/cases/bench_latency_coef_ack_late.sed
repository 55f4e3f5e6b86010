# Raises the corrector's coefficient acknowledge one clk_samp cycle later, from the hold state.
s/coef_ack_q <= (access_state == ACCESS_WRITE) | (access_state == ACCESS_READ_DATA);/coef_ack_q <= (access_state == ACCESS_HOLD) \& coef_req \& ~coef_ack_q;/
