r03: mutants and the tests that answered them
=============================================

``signoff run signoff/pelite_ddc.toml --only mutants,coverage`` on commit 53c95b4 caught 27 of 30 mutants over all modules and 17 of 20 in control logic, above the bars of 26 and 14, and coverage reached 99.8% of lines and 99.3% of branches. The survivors:

::

    survivor 15 (all): rtl/clock_gate.v:9: u_corrector.u_gate_pass.test_enable inverted at pin SCE of u_fft_inv.u_arithmetic_gate.u_cell
    survivor 16 (all): rtl/reset_sync.v:12: u_reg_port.u_cfg_reset.stage1 stuck at 1
    survivor 28 (all): rtl/fft_engine.v:94: u_fft_inv.hold_valid inverted in 'hold_valid & pipeline_full', in the logic of u_fft_inv.drop
    survivor 91 (control): rtl/sync_2ff.v:15: u_reg_port.u_request_sync.stage1 is never reset
    survivor 106 (control): rtl/frame_sequencer.v:95: u_sequencer.active_good stuck at 1
    survivor 107 (control): rtl/corrector.v:191: u_corrector.pass_start inverted as the condition of 'end else if (pass_start) begin', in the logic of u_corrector.negate_step

The bench then got two exact checks: the first output strobe must come on edge E + 5,677 after each reset, and every register access other than a COEF_RE read or a COEF_IM write must be acknowledged on the fifth ``clk_cfg`` edge after the accepting edge (sixth when a synchronizer resolves late), with the accepting edge defined after each reset. A COEF_RE read and every COEF_IM write were held only to no earlier than the fifth edge, with the hang time-out of 1,200 ``clk_cfg`` cycles as their one upper bound, because they may wait for a corrector pass or a clear. That bench therefore did not see that these two accesses take two edges more than the other registers with the memories free, nor would it have seen a wait of several passes. The r24 record gives the check that replaced it. Mutant 16 moves the release of the ``clk_cfg`` side one edge early, and mutant 28 delays the inverse engine until the first strobe comes at E + 5,847, so both are now caught. The rerun gave 29 of 30 and 17 of 20.

Four survivors remain, and a side-by-side simulation of the design and each mutant over six seeds of random legal traffic, register accesses and resets changed no port:

* 15 keeps the inverse engine's arithmetic clock gate open. The extra loads happen only while no butterfly is in flight, and nothing reads those registers then.
* 91 leaves the first request synchronizer stage unreset. The request level is cleared on the same ``clk_cfg`` edge that asserts the ``clk_samp`` reset and rises again only on the third edge after the release, so the stage always holds 0 when the reset ends.
* 106 holds ``active_good`` at 1. Its only reader loads at frame swaps, and it is already 1 at the first swap (E + 1,557, after the boundary at E + 1,538).
* 107 makes the corrector follow the frame sign every cycle instead of at the pass start. The sign changes only at a swap, and a pass never spans a swap unless the schedule overruns, which no legal stimulus causes.
