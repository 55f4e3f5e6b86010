r11: clock slew and routed balance, third attempt
=================================================

The tree of r08 and r09 meets the ``clk_samp`` limits at the clock-tree stage and misses them once routed, and 76 clock pins were over 150 ps at tt in sign-off. We judged this attempt at global route, since r09 showed that the stage report there (2.738 to 3.578 ns at ss) foretells the final one (2.654 to 3.474 ns), and the estimate after the tree does not.

Every figure below comes from the clock-tree stage run by hand in this tree on r09's placed database, followed by a study session that loads the stage's database with the slow, typical and fast views, runs ``global_route`` with the routing stage's reserves and reads global-route parasitics. That session prints the stage report (``report_stage``, mean arrival), the clock report's measure (late rising arrival with the SDC's derates, over flops and SRAM clock pins) and the worst slew at tt over 4,967 clock pins (flop, gate and SRAM clock pins, as the session counts them). The routing stage itself was not run.

Causes
------

We read r09's tree on the same parasitics.

.. list-table:: r09's tree at global route
   :header-rows: 1

   * - measure
     - figure
   * - stage report, ``clk_samp`` at ss
     - 2.738 to 3.578 ns, skew 0.840 ns
   * - clock report's measure at ss
     - 2.875 to 3.889 ns, skew 1.013 ns
   * - latest sinks
     - ``u_corrector.u_coef_im.u_macro/clk0`` 3.889 ns, ``u_reg_port.nco_word`` 3.756 ns
   * - earliest sinks
     - ``u_fft_fwd`` product and sum registers, 2.875 ns
   * - clock pins over 150 ps at tt
     - 387, worst 1,588 ps on ``u_reg_port.cfg_rdata[20]``

* The 41 read-data and address flops of the register port hang on one clk_cfg gate, an sdlclkp_2 with no buffer behind it (1,588 ps). The tree builder counts that gate as a macro sink of clk_cfg and builds no tree for its gated net, which was never passed to it.
* The SRAM clock buffer of every clk0 pin stands on the channel side while the pin is on the far edge, so its wire runs round the macro. On ``u_corrector.u_coef_im`` the global router took it a long way round (1,409 ps and 0.61 ns later than the placement estimate). The other clk0 pins read 296 to 374 ps.
* The clk_samp gates sit on the feeders' last stage, which is sized for 0.45 pF, so their clock pins read 456 to 621 ps. Several small gated groups that the tree builder leaves unbuffered read 244 to 353 ps.
* ``u_reg_port.nco_word[17]`` comes through the column 2 feeder (0.41 pF, 0.62 ns of slew at ss), a balance buffer, the NCO word gate and its root at the north edge. Its sinks come 0.18 ns later at global route than with the placement estimate, and ``u_corrector.write_data_im`` 0.20 ns later. The ``u_fft_fwd`` product registers come 0.16 ns earlier.

The Liberty's transition tables read 1.49 to 1.65 times higher at ss_100C_1v60 than at tt_025C_1v80 for clkbuf_4, clkbuf_8, clkbuf_16 and sdlclkp_4, so 120 ps at tt stands for 0.18 to 0.19 ns at ss. A clkbuf_16 reaches that at about 0.1 pF. On met3 at the platform's 0.215 fF/um, a trunk held to that load costs about 0.9 ns a millimetre at ss, against about 0.45 ns at the best repeater spacing, and column 4 is 2.4 mm from the root.

Attempts
--------

OpenROAD 26Q2 has no slew or load option on ``clock_tree_synthesis``. ``configure_cts_characterization -max_slew -max_cap`` bounds the characterization that the tree builder works from, and we gave it 0.19 ns and 0.1 pF. The routed balance ran ``global_route`` inside the clock-tree stage after the placement balance, measured the leaf drivers on global-route parasitics and added balance buffers with incremental routing.

.. list-table:: ``clk_samp`` at ss at global route
   :header-rows: 1

   * - tree
     - stage report (ns)
     - skew (ns)
     - clock report's measure (ns)
     - pins over 150 ps at tt
   * - r09
     - 2.738 to 3.578
     - 0.840
     - 2.875 to 3.889
     - 387, worst 1,588 ps
   * - A: a clkbuf_16 before every gate, SRAM buffers beside their pins, characterization limits, two routed balance rounds
     - 3.114 to 4.509
     - 1.395
     - not measured
     - not measured
   * - B: clk_cfg gated tree, clkbuf_16 SRAM buffers, characterization limits, one routed round
     - 2.944 to 3.884
     - 0.941
     - 3.091 to 4.078
     - 404, worst 897 ps
   * - C: as B without the characterization limits
     - 2.763 to 3.671
     - 0.907
     - not measured
     - not measured

For A the figure is the stage's own report at global route, before setup and hold repair. For C it is the same report, since the study session was not run on C. The other rows were read on the stage's final database.

* A buffer before each gate adds a stage to every gated branch, and the gated branches include the latest. The placement balance then read 3.98 ns at the latest leaf, against 3.48 ns for r09.
* An SRAM buffer beside a far-side pin moves the detour onto the feeder's wire, where it delays every branch of that feeder.
* The characterization limits gave deeper trees below the taps (latest leaf 3.84 ns with the placement estimate), and the small gated groups came out worse, up to 897 ps at tt on ``u_sequencer``.
* In B the clk_cfg read-data pins read 119 ps at most, and the SRAM clk0 pins 199 to 245 ps.
* One routed balance round (C) did not narrow the spread at global route: 0.907 ns against r09's 0.840 ns. The round measured the leaf drivers at 3.030 to 3.853 ns on global-route parasitics, yet the stage report's earliest sinks read 2.763 ns, and we have not found which drivers they lie below. The round took 207 s.

Kept
----

Only the clk_cfg gated tree and clkbuf_16 SRAM buffers are kept. The slew figures above for these two come from B, and that combination without the characterization limits and the routed round has not been run. The ``clk_samp`` insertion and skew limits are still missed at global route, and nothing in this record changes r09's figures for them. Moving the NCO word registers to the south strip was not tried, and no placement change was made.
