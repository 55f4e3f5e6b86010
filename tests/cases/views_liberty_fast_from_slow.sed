# Gives the slow model the fast model's name, as a session with both corners loaded would write it.
s/ss_100C_1v60/ff_n40C_1v95/g
