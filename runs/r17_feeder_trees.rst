r17 and r18: region feeders as trees, clock gate copies
=======================================================

r16 found that splitting the taps clears the clock pin slew on placement estimates but makes the tree later at global route, because each region's feeders were a star from one place. This record gives the trees that replaced the stars, the studies that judged them on r15's placement, and two builds from an empty build folder: r17, stopped in its ECO stage, and r18, stopped by its global route. r19 (its own record) built the tree that came out of them through sign-off; it was not taken.

How the figures were taken
--------------------------

* Stage figures come from the clock tree and global route stage reports (``make cts``, ``make groute``), in scratch builds that held copies of r15's synthesis, floorplan and placement, or in the builds r17 and r18.
* Study figures come from a scratch OpenROAD session, not committed, that loads a clock tree database with one corner's Liberty, runs ``global_route`` with the routing stage's layers and adjustments, reads global-route parasitics and lists: the clock report's spread (``clock_spread`` from ``flow/report.tcl``), the slew at every flop, clock gate and SRAM clock pin, the latest sinks with their driver chain, and the worst load slew of every ``clk_samp`` net. It does not run the global route stage's repair or antenna steps.
* Clock pin slew is read at tt, as sign-off's clocks check reads it; electrical slew at ss.

The trees
---------

r15's feeders: a region (the front end, or an SRAM column) had repeaters from the root towards the region's nearest point, and its last stage was several clkbuf_16 side by side at one place, each with its own wire to a run of branches, sized to 0.45 pF.

The new feeders (``flow/clock_trunk.tcl``, FEEDERS): the region's branches are grouped into parts whose wire from a driver at their middle stays within the feeder load, by halving across the wider side; those drivers are grouped the same way, and so on up to one driver, the region's top. Repeaters carry the root's feeder to the top, none with more wire than the feeder load allows. Every branch of a region is then the same number of stages from the root. A clock gate has a driver of its own at the lowest level. With them: taps split until their sinks spread 250 um at most (r16's trial B), and each SRAM clock buffer outside the macro beside its pin instead of on the channel side.

.. list-table:: Trees on r15's placement, ``clk_samp`` at ss_100C_1v60
   :header-rows: 1

   * - tree
     - after the tree (stage report)
     - at global route (stage report, or study where named)
     - clock pins over 150 ps at tt
   * - r15 (stars, 0.45 pF)
     - 3.126 to 3.822 ns, skew 0.696
     - 3.059 to 4.105 ns, skew 1.047
     - 85 on placement estimates; 82 routed (r16)
   * - halved from the top, 0.25 pF, gates on 0.10 pF
     - 4.136 to 5.049 ns, skew 0.913
     - not run
     - not measured
   * - from the bottom, 0.25 pF
     - 3.884 to 4.948 ns, skew 1.064
     - 3.816 to 5.341 ns, skew 1.525
     - 3 (all SRAM ``clk0``; study at tt)
   * - from the bottom, 0.35 pF (r17's tree, without the SRAM buffer move)
     - 3.561 to 4.487 ns, skew 0.925
     - not run
     - 0 on placement estimates
   * - r17: the same with the SRAM buffers beside their pins
     - 3.561 to 4.487 ns, skew 0.925
     - 3.447 to 4.977 ns, skew 1.531
     - not measured

The halved tree was five stages deep below the top; at 0.25 pF a stage of clkbuf_16 costs 0.36 to 0.40 ns at ss, and the whole tree came 1 ns later. From the bottom and at 0.35 pF the regions are two levels deep.

r17: the 0.35 pF tree through routing
-------------------------------------

``make signoff`` in a clean clone of c1e8886, ``build/`` linked to an empty folder. Synthesis 75 s, floorplan 18 s, placement 278 s, tree 236 s, global route 691 s, detailed route 2,722 s (0 markers, 0 antenna nets). Before the ECO (its extraction at ss): setup -1.762 ns, hold -1.417 ns, 757 slew, capacitance and fanout lines. The run was stopped in the ECO's first session, since r18 and its studies had found the causes:

* The worst hold path ends on ``u_reg_port.nco_word[18]``, whose clock comes through the NCO word gate's root buffer. That buffer, beside the gate in the north strip, drove a tap in the middle channel, 450 um south across the row of SRAMs, which block met1 to met4. The routed wire carried 0.549 pF, and the tap buffer behind it took 2.03 ns.
* ``clk_samp_column2_tree1_0`` drove 11 lower drivers and carried 0.722 pF routed (1.016 ns of slew at ss) against 0.35 pF estimated. The estimate counts a part's wire as the half perimeter of its box, which undercounts a net of many pins.

Clock gate copies
-----------------

The study of the 0.25 pF tree found the latest sinks at global route behind clock gates (``u_reg_port.nco_word``, 5.61 ns at ss): the gate stood at the middle of all its registers, and the root buffers beside it drove taps on the other side of an SRAM row (0.78 ns of slew at the root's output). Placement had found that branch early and padded it with four balance buffers.

A clock gate whose registers lie in more than one zone now gets a copy for each further zone, on the same enable and test enable, standing among those registers; from bbc9bfa also one for each 500 um of spread within a zone. The copies are functionally the one gate, so the RTL, the bench and the gate-level runs are unchanged. The first form (20 copies) moved the latest sink to ``u_corrector.u_gate_port``, whose root buffer in the middle channel drove taps 1 mm apart (0.96 ns of slew at ss); the second (54 copies) is r18's.

.. list-table:: With gate copies, on r15's placement, ``clk_samp``
   :header-rows: 1

   * - tree
     - after the tree at ss (stage report)
     - at global route (study)
     - clock pins over 150 ps at tt (study)
   * - copies by zone (20)
     - 3.917 to 4.513 ns, skew 0.596
     - latest sink 5.367 ns at ss
     - 0
   * - copies by zone and 500 um (54): r18
     - 3.767 to 4.440 ns, skew 0.672
     - 3.664 to 4.550 ns at ss, skew 0.886, with 27 overflow (allowed in the study); 2.109 to 2.551 ns at tt
     - 0 of 5,035

r18: ``make signoff`` in a clean clone of bbc9bfa, ``build/`` linked to an empty folder. Its tree equalled the scratch build's to the last digit (3.767 to 4.440 ns). Its global route stopped with GRT-0116: met4 overflowed by one track in one gcell at (1,877, 1,208) um, in the 55 um channel between ``u_fft_inv.u_bank1`` and ``u_reorder.u_ram``, where ``u_reorder.write_addr`` and ``u_fft_inv.read_address1`` stand beside their SRAM pins. Two clock nets crossed it, one at double width and spacing.

Three studies on the same trees, at ss, for the overflow:

.. list-table::
   :header-rows: 1

   * - change
     - overflow
     - ``clk_samp`` at global route
   * - feeder parts kept to one zone at every level (a stage deeper)
     - still overflowing after 50 extra iterations (stopped); after the tree 4.273 to 5.032 ns
     - not read
   * - every tree level at the default rule
     - 0
     - 3.632 to 5.062 ns, skew 1.430
   * - the lowest level at the default rule, the upper levels and repeaters at double width and spacing
     - 0
     - 3.636 to 4.868 ns, skew 1.232

The last is 63aeee0, built as r19.

Next step, measured but not built
---------------------------------

A study on r15's placement with 63aeee0's tree and at most four loads on a feeder net: 4 levels in four regions, 3.790 to 4.410 ns after the tree (skew 0.621), and at global route 3.806 to 4.842 ns at ss (skew 1.035) with no overflow; one feeder net over 0.6 ns of load slew (0.949 ns, ``clk_samp_column4_tree0_12``), against four in 63aeee0's tree (worst 0.943 ns). It came after r19 had started and is not in the flow.

Not run: detailed routing, extraction and sign-off of any tree here except r17's detailed route.
