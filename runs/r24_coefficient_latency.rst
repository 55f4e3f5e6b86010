r24: register port latency of coefficient accesses
==================================================

The top-level testbench held every register access to the fifth ``clk_cfg`` edge after the accepting edge, or the sixth, except a COEF_RE read and every COEF_IM write. Those two were held only to no earlier than the fifth edge, with the hang time-out of 1,200 ``clk_cfg`` cycles as their one upper bound, because they may wait for a corrector pass or a clear. The exemption came with the exact check in r03. So the bench passed although the RTL acknowledges these accesses two edges later than the interface notes said, and it would have passed them waiting through several passes.

The RTL is unchanged. The interface notes (Register port) now give what it does: a COEF_RE read passes through the corrector's access states in four more ``clk_samp`` cycles than an ordinary access, and a COEF_IM write with the staging flag set in three more, so both are acknowledged on the seventh edge, or the eighth when a synchronizer resolves late. The bench found a third case that the notes did not have. At its clocks (``clk_cfg`` at 2.008 ``clk_samp`` periods) three ``clk_samp`` cycles are shorter than 1.5 ``clk_cfg`` cycles, so a staged write whose accepting edge is closely followed by a ``clk_samp`` edge comes on the sixth edge. This happened once each in the ``registers`` and ``retune`` runs. A copy of the bench that printed the clock phase at each such access showed the next ``clk_samp`` edge 0.014 and 0.006 periods after the accepting edge. The notes now give the sixth edge for that case.

The check
---------

The bench now tracks the staging flag as the master knows it and derives from the frame schedule when a pass or a clear can own the coefficient memories:

* the clear after a ``clk_samp`` reset, up to edge E + 258;
* the pass from cycle 1,135 to 1,410 after every swap, frame 0's included, since the specification does not say whether a discarded frame's pass runs;
* the clear of a new bin, from the pass of the frame before the change to the end of the pass of the first frame with the new bin, when an NCO write changes the bin in effect. A write that is in flight at a boundary may reach either frame.

Every window is widened by 8 cycles at both ends, because the pass cycles come from one simulation and a gate may stay open for six cycles after its unit's last load. With the memories free, a COEF_RE read or a staged COEF_IM write must come on the seventh edge. The eighth (and the sixth for a staged write, while six ``clk_samp`` cycles are shorter than three ``clk_cfg`` cycles) is allowed only when an edge of each clock comes within a tenth of a ``clk_samp`` period of the other during the access, since only then can a synchronizer resolve on another edge. An access that may meet a pass or a clear is held to a pass and a clear: 276 + 256 + 3 x 8 = 556 ``clk_samp`` cycles, the 286th edge after the accepting edge. A COEF_IM write without the staging flag and a COEF_IM read are held to the fifth or sixth edge, as every other register is. Each run prints its counts, and a run whose coefficient accesses all fall under the longest wait fails.

Runs on commit cdb307e, RTL unchanged:

.. list-table::
   :header-rows: 1

   * - bench run
     - held to the free figure (seventh edge alone)
     - held to the longest wait
     - COEF_RE reads on the seventh edge
     - staged COEF_IM writes on the sixth and seventh edge
   * - workload
     - 2 (1)
     - 0
     - 2
     - 0, 0
   * - reset_samp
     - 2 (1)
     - 1
     - 2
     - 0, 0
   * - reset_cfg
     - 1 (0)
     - 0
     - 1
     - 0, 0
   * - registers
     - 48 (34)
     - 17
     - 30
     - 1, 17
   * - coef_adapt
     - 10 (6)
     - 2
     - 8
     - 0, 2
   * - odd_bin
     - 2 (1)
     - 0
     - 2
     - 0, 0
   * - same_bank
     - 3 (2)
     - 0
     - 3
     - 0, 0
   * - full_scale
     - 3 (2)
     - 0
     - 1
     - 0, 2
   * - retune
     - 11 (8)
     - 0
     - 7
     - 1, 3
   * - total
     - 82 (55)
     - 20
     - 56
     - 2, 24

``first_access`` and ``config_phase`` make no coefficient access. No access came on the eighth edge, and the longest wait seen under the bound was 126 edges.

::

    signoff run signoff/pelite_ddc.toml --only lock,design,bench,mutants,coverage -j 4
    PASS  bench        15 of 15 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 272 s

Mutants stay at 29 of 30 and 17 of 20 with the same four survivors (15, 91, 106 and 107), and coverage at 99.81% of lines and 99.35% of branches. ``make gated-clock`` passed its 11 runs in 54 s.

Bad inputs
----------

``make test-bench-latency`` applies each ``tests/cases/bench_latency_*.sed`` to a copy of the RTL and the bench, builds it with Verilator and runs ``registers``, which holds the most accesses to the free figure. Each case must print BENCH FAIL with a latency report. It took 71 s and printed:

::

    tests/cases/bench_latency_coef_ack_late.sed: ERROR [6404000] registers: cfg_ack for a read of 09 on the 8th clk_cfg edge after the accepting edge 247, expected the 7th (request seen on 247)
    tests/cases/bench_latency_old_figure.sed: ERROR [6379000] registers: cfg_ack for a read of 09 on the 7th clk_cfg edge after the accepting edge 247, expected the 5th (request seen on 247)

The first case raises the corrector's ``coef_ack`` one ``clk_samp`` cycle later. Reads then come 2 on the seventh edge and 28 on the eighth, and the bench reports 22 of them. With a plain window of the seventh or eighth edge this case passed, which is why the eighth edge is allowed only beside a close pair of edges. The second case gives the bench the old figure of the fifth or sixth edge, and it reports 47 of the 48 accesses, so the check sees them. The target runs in CI.

Weaknesses
----------

* A staged write one ``clk_samp`` cycle late still comes on the seventh edge (four cycles, as a read), so the check does not see that delay on writes. It sees it on reads only where no close pair of edges allows the eighth.
* The seventh-edge-alone rule assumes ideal clock edges, as on the RTL or a zero-delay netlist. It means nothing with back-annotated delays, and the bench is not run that way.
* About 19% of each period lies in the widened pass windows, about 1,830 cycles around a change of bin in the clear window, and the first 266 edges after a reset in the reset clear. An access there is held only to the bound of 286 edges.
* No run makes a COEF_RE, COEF_IM or NCO write that a reset cuts, so the bench's paths for an unknown staging flag, a cut coefficient access and an unknown bin have not run.
