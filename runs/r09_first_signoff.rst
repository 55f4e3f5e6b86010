r09: first routed GDS and the whole sign-off run
================================================

The flow at commit 12ebbb0 was taken from the placed database through the clock tree (r08), global routing, detailed routing, the final stage and the GDS, and ``signoff run signoff/pelite_ddc.toml`` was then run whole, in both modes at every corner, with ``--record``.

.. image:: r09_final.png

Stage times at 4 threads (8 for detailed routing), with other runs sharing the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - clock tree
     - 379
     - setup +0.577 ns, hold +0.355 ns at ss and +0.134 ns at ff, placement parasitics
   * - global route, repair, antenna repair
     - 399
     - no overflow (23.6% usage); 359 slew and 15 capacitance misses repaired, 111 hold buffers, 669 diodes
   * - detailed route and four antenna rounds
     - 3,783
     - 20,235 markers after the first pass, 0 after the ninth (1,681 s); antenna nets 70, 4, 1, 1 and 1 after each round
   * - final (netlist, SPEF, GDS)
     - 115
     - 254,606 standard cells with fill, none excluded; 160,242 via, 29,681 via2 and 6,431 via3 cuts on signal nets

Global routing first overflowed by one track on 59 edges of met3 and met4 in the middle channel with reserves of 0.2 and 0.15 there, since the trunk's double-width nets take those layers. With 0.1 on both it routed with no overflow.

The first final database could not be read back by Icarus: the trunk names each buffer's output net after the buffer, and a Verilog scope cannot hold a net and an instance of one name. The final stage now renames such nets (490 of them) before it writes anything. The same clash had also upset the SPEF reader in the final stage's own timing report, which read 1.88 to 2.88 ns of insertion before the rename and 2.65 to 3.47 ns after it.

Sign-off
--------

::

    PASS  lock, design, size, structure, bench, grid, crossings, equiv, parasitics
    PASS  corners, macros, exceptions, constrained, sdc, placement, gatesim, power
    PASS  coverage, mutants, routing, ir, rtl, lvs (1,088 s), goals
    FAIL  antenna      0 of 1 items passed
    FAIL  electrical   11 of 19 items passed
    FAIL  slack        44 of 48 items passed
    FAIL  clocks       14 of 16 items passed
    FAIL  drc          3 of 4 items passed, 2382 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1898.50, 1367.06) in pelite_ddc
    N/A   rebuilt, frozen, levels, faults, record (14 figures written to runs/signoff.csv)
    figures: bench_frame_cycles=1536 synth_cells=40481 die_area_um2=3.8261e+06 core_area_um2=3.7395e+06 cell_area_um2=4.3171e+05 wire_length_um=2.2818e+06 power_mw=113.15 period_ns=12.5 setup_slack_ns=-0.73162 hold_slack_ns=-0.611 timed_endpoints=21430
    SIGNOFF FAIL pelite_ddc (not signed off): 24 passed; failed: antenna, drc, slack, clocks, electrical

The run took 48 minutes with ``-j 10``, most of it in drc. It printed SIGNOFF FAIL because the drc marker had no row in ``signoff/pending`` when it ran, and the other rows were written while it ran. Every failing item now has a row. The figure ``hold_slack_ns`` is the removal miss in ``shift``; hold itself passes in both modes at every corner. Power on the workload is 113.15 mW, and the static IR drop is 0.04% on VDD and VSS, fed over the met5 pins.

The drc marker is an o21ai_0 abutting an and2_0 in the row at y = 1365.44 um, near the reorder SRAM. The kit's cells break npc.2 in some abutments, and the flow pads only the tie cell against it.

.. list-table:: Misses, each listed in ``signoff/pending``
   :header-rows: 1

   * - check
     - figure
     - cause
     - next fix
   * - antenna
     - 1 net, 11,725 against 10,785 on met4 at ``u_fft_fwd.u_bank0.u_macro/din0[15]``
     - The SRAM inputs carry a gate area of 0.06 um2, so one diode a round does not cover a long net into one.
     - A buffer beside each SRAM input, placed before global routing.
   * - electrical, slew
     - 1,414 pins over 1 ns at ss, worst 2.29 ns on antenna diodes
     - Slews were repaired on global-route parasitics, and the detailed routes and diodes came after.
     - Repair on the routed database as a scripted ECO stage, with the extracted parasitics.
   * - electrical, capacitance
     - 11 pins at ss (worst 285.8 fF against 198.7), two SRAM read outputs at tt (29.7 fF against 27.6)
     - The same.
     - The same.
   * - slack, setup in ``func`` at ss
     - -0.732 ns on 2 of 10,235 endpoints (``u_nco.offset[1]`` to ``u_nco.cosine[6]``)
     - The same.
     - The same.
   * - slack, removal in ``shift``
     - -0.611 ns at ss on 9 endpoints, ``rst_cfg_n`` to the ``clk_cfg`` reset synchronizer
     - The flow repairs hold with the functional constraints, where the reset pin is an asynchronous input, so this path was never repaired.
     - Hold repair with the shift constraints read as well.
   * - drc, npc.2
     - 1 marker at (1898.50, 1367.06) um
     - An o21ai_0 abuts an and2_0.
     - Padding or a one-site move of one cell in the ECO stage.
   * - clocks, slew at tt
     - 854 ps on ``u_reg_port.cfg_rdata[25]/CLK``, 76 of 4,929 clock pins over 150 ps
     - Neither the trunk nor the tree builder is given a slew target.
     - A clock slew limit for the tree builder and the trunk's load estimate.

Hold passes in both modes at every corner, and so do the port budgets and the skew at the port registers.

The project's own checks on the final database (``make signoff-checks``):

::

    audit_cells: PASS build/final/pelite_ddc.v: 254606 standard cells, none excluded
    scan_shift: PASS 8 chains of 616 to 617 flops, 1275 shift cycles, 77 s
    reset_xcheck: PASS build/final/pelite_ddc.v, 6000 clk_samp cycles, 96 s
    clk_samp  ss     all      4892     3.647     2.786     0.861  u_reg_port.nco_word[17]$_DFF_PN0_/CLK
    clk_samp  ff     all      4892     1.471     1.083     0.389  u_fft_inv.u_bank0.u_macro/clk0
    clock_tree_report: FAIL clk_samp insertion delay 3.647 ns at ss exceeds 3.5 ns
    clock_tree_report: FAIL clk_samp skew 0.861 ns at ss exceeds 0.7 ns
    check_floorplan: PASS

The clock report misses both ``clk_samp`` limits at ss, by 0.147 ns and 0.161 ns, and meets them at ff. It read 3.027 to 3.426 ns with placement parasitics after the tree (r08), so routing added about 0.2 ns to the latest sinks. The floorplan check's scan of signal wires above met4 was dropped, because it duplicated sign-off's routing check and had never run on a routed database (it failed on a method that ``dbWire`` does not have). It now holds the flow's routing layers in the settings instead.

Not run in this record: no ECO stage exists yet, and the hand-off views (``make views``) were written from this database but not compared with anything.
