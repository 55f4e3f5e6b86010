r12: gated-clock check
======================

Mutant 15 of the mutants check (r03) holds the inverse engine's arithmetic clock gate open through its test enable. The extra edges reach no port, so the top-level testbench could not catch it, and nothing else checked that a gated clock stops. The specification named no clock gate and gave the swap only relative to itself, so we added the first swap (edge E + 1,557, measured on the RTL with swaps at E + 1,557, 3,093 and 4,629) and a Clock gating section that gives, for each of the 24 gates, the times at which its unit may load.

The check cannot sit in the top-level testbench. With a probe of ``u_fft_inv.arithmetic_clk`` added there, signoff's design check failed:

::

    signoff run signoff/pelite_ddc.toml --only design --out build/so_probe_design

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/pelite_ddc_tb.v:773 dut.u_fft_inv

``tb/gated_clock_tb.v`` therefore instantiates the testbench as a submodule and watches the output of every ``clock_gate``. An edge outside the rules of Clock gating is reported through the testbench's own error count, so the run ends in BENCH FAIL. ``scripts/gated_clock.py`` builds the wrapper with Verilator and runs it once for each plusargs entry of ``design.json``. The testbench prints at start-up that it checks gated clocks only inside the wrapper. The runs on commit d9e98c7:

::

    python3 scripts/gated_clock.py --out build/checks/gated_clock/rtl
    gated_clock: PASS RTL in ., 11 runs, 50 s

    sed -f tests/cases/gated_clock_inverse_arithmetic_open.sed on a copy of rtl/ in build/checks/cases/
    python3 scripts/gated_clock.py --root build/checks/cases/gated_clock_inverse_arithmetic_open --out .../sim
    gated_clock: test=workload: FAIL ERROR [163000] workload: gated clock of u_fft_inv.u_arithmetic_gate (inverse butterflies) rose on clk_samp edge 13 after rst_samp_n fell, while the clk_samp domain is in reset
    gated_clock: FAIL RTL in build/checks/cases/gated_clock_inverse_arithmetic_open: 11 of 11 runs failed

The bad input is mutant 15 applied by hand. Its first edge comes in the power-up reset, and the workload run counted 8,054 such edges in all, most of them between the inverse engine's last write-back and the next swap. Each of the 24 gates was then held open in turn through its test enable, on scratch copies of the RTL. The workload run failed for every one, with 3,113 to 24,713 errors in the run.

signoff's mutants check runs only the top-level testbench, so it still counts mutant 15 as a survivor:

::

    signoff run signoff/pelite_ddc.toml --only lock,design,bench,mutants,coverage --out build/so_function -j 3

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 73 s
    PASS  coverage     3 of 3 items passed, 239 s
    PASS  mutants      2 of 2 items passed, 397 s
            note: survivor 15 (all): rtl/clock_gate.v:9: u_corrector.u_gate_pass.test_enable inverted at pin SCE of u_fft_inv.u_arithmetic_gate.u_cell

Mutants stay at 29 of 30 and 17 of 20, with the same four survivors as r03.

What the check does not cover:

* Netlists. signoff's gate-level runs use the top-level testbench, which does not watch gated clocks. Both netlists keep every gate cell under its RTL name (``\u_fft_inv.u_arithmetic_gate.u_cell``), but a Verilator run of the wrapper on the synthesized netlist with the kit's cell models failed the testbench itself (``first_access``: ``cfg_ack`` two edges early) and opened the active configuration's gate one edge before the boundary. We attribute both to the kit's flip-flop primitives, whose outputs change in the same time step as the clock edge, so that a flop behind a gated clock can take data from the same edge. A unit delay on them gave the same result, and this was not traced further. Icarus did not finish one RTL run of ``workload`` in 10 minutes. No netlist result is claimed.
* Edges inside the allowances: six cycles after each window, the clear after every NCO write until the end of the pass one frame after the next boundary, and up to 700 ``clk_samp`` cycles after a register port reset cuts an access.
* The phase of a gate that may load once in 8 or 16 cycles, and a gate that opens late or not at all, which the output comparison catches only where the loaded data differs.
* Functional mode only, with ``scan_en`` and ``scan_mode`` at 0.
* The check has no ``make`` target and is not part of ``make ci``. The bad input is run by hand as shown above.
