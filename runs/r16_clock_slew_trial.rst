r16: clock pin slew, cause and two trials to global route
=========================================================

Sign-off's clocks check failed in r14 on 78 of 4,929 clock pins over 150 ps of slew at tt. This record reads r15's routed tree for the cause and tries two changes to the tree stage on r15's placement, judged at the tree and at global route. Neither is taken into the flow.

Cause
-----

r15's routed database (``build/route/route.odb``) with the ECO stage's extraction at tt (``build/eco/func_before.typical.spef``, the kit's nominal rules) and ``func.sdc``, read in OpenSTA by a scratch script that lists each clock pin's slew with its net, driver and fanout:

* 82 clock pins over 150 ps at tt, worst 0.476 ns on ``u_corrector.read_address[1]`` (sign-off's figure in r14: 78 pins, worst 0.479 ns on the same pin).
* Over all clock nets, the spread of each net's sinks (half the perimeter of their box) sorts them: no net that spreads 300 um or less is over 0.141 ns, and 34 of the 64 nets that spread wider are over 0.15 ns. The worst leaf, ``clknet_1_1__leaf_clk_samp_u_corrector_u_gate_port_u_cell_tap2``, has 17 sinks over 526 by 104 um, 250 um from its driver; a ``u_sequencer`` leaf has 15 sinks across 909 um. These are the registers that placement holds beside their SRAM pins (r14): a unit's SRAM registers sit at several macros, and one tap takes them all, because the tap groups are split by count (112 sinks) and by zone, and the middle zone holds both SRAM rows.
* Two clock gate pins (``u_fft_inv.u_operand_gate`` and ``u_fft_inv.u_arithmetic_gate``, 0.306 and 0.294 ns) hang on feeder nets sized to 0.45 pF. clkbuf_16 at tt gives 0.123 ns into 0.105 pF and adds about 0.97 ns a pF above that (the kit's Liberty), so a feeder at its load gives about 0.44 ns.
* SRAM ``clk0`` pins reach 0.347 ns (``u_fft_fwd.u_bank1``): their buffer stands on the channel side and drives the wire round the macro.

Trials
------

Both trials ran ``make cts`` and ``make groute`` in a scratch build that held copies of r15's synthesis, floorplan and placement, at 4 threads, with the slew read by the same script on placement estimates at tt (r15's tree reads 85 pins over 150 ps on that estimate).

.. list-table::
   :header-rows: 1

   * - tree
     - pins over 150 ps at tt (placement estimate)
     - ``clk_samp`` at ss after the tree
     - at global route, before repair
   * - r15 (as committed)
     - 85, worst 0.368 ns
     - 3.126 to 3.822 ns, skew 0.696
     - 3.059 to 4.105 ns, skew 1.047
   * - A: taps split until their sinks spread 250 um at most, cut at the widest gap; a clkbuf_16 beside each clock gate's input
     - 0
     - 3.472 to 4.365 ns, skew 0.892
     - 3.374 to 5.067 ns, skew 1.693; antenna repair then stopped with GRT-0183 (heap underflow) on the feeder net ``clk_samp_column3_feed2_4``
   * - B: the tap split of A only
     - 1, 0.353 ns on ``u_fft_inv.u_arithmetic_gate.u_cell/CLK`` (a feeder net)
     - 3.290 to 4.194 ns, skew 0.904
     - 3.199 to 5.297 ns, skew 2.098; the latest sink ``u_corrector.write_data_im[10]``

The split clears the slew, but it makes more and smaller branches (column 2 went from 20 branches on 3 feeder drivers to 27 on 27), and each region's last feeder stage is a star from one place: every extra branch far from that place gets a long wire of its own, which the global router detours, and the tree comes out later by 0.4 to 1.2 ns. A gate buffer adds a stage to every gated branch on top of that. The next tree needs its region feeders built as trees over their branches before the taps can be split; until then the slew pins stay in ``signoff/pending``.

Not run: detailed routing, extraction and sign-off on either trial.
