r22: closure build with the reorder SRAM in the south-east slot and feeders by zone
===================================================================================

``make signoff`` ran in a clean clone of commit 7335414, with ``build/`` linked to an empty folder under ``/var/cache``, at 4 OpenROAD threads (8 for detailed routing and the ECO's routes). It started at 04:43 and built every stage to the GDS, the ECO stage with both sessions included, wrote the hand-off views and read each one back, ran the whole sign-off and then the project's own checks, and ended at 08:28. Before its sign-off started the clone was brought forward to a9c559d, which changes only ``signoff/pending``: the ECO's extraction after both sessions showed setup at -0.643 ns and no electrical line, so a setup row was added and the electrical row removed. CI (``.ci/run`` with an empty HOME) ran alongside for 656 s.

Against r21 the build changes five things, each aimed at a row that r21 left open:

* Floorplan. The reorder SRAM moves from the north-east slot to the south-east slot, and the outputs to the east edge beside the middle channel, where the reorder SRAM's read port and the output stage are. In the north-east slot the reorder SRAM's write registers and ``clk0`` were the sinks farthest from the clock root (3.8 mm), and its data crossed the north row.
* Clock feeders. A feeder now serves one column's share of one zone (south strip, middle channel or north strip), and runs up the west strip and east along its own strip or channel, so that no feeder crosses an SRAM row. In r21 the north strip's branches hung on drivers in the middle channel, and one gate root buffer that drove its taps across the north row added 0.30 ns to the latest flop between the tree stage and the final database.
* SRAM clock buffers. Each stands beside its pin, outside the halo on the pin's own edge, and is fed from the zone that the pin faces. On the channel side it drove the wire round the macro to ``clk0``.
* ECO. After the design repair, a scripted step takes every signal net still over the slew limit at ss on its extracted wires and either moves a repair buffer that stands across an SRAM from all its loads to the loads' side, or buffers the net at points along its routed path (``flow/eco_long_nets.tcl``). Drive-1 and drive-2 buffers are kept out of the design repair.
* Global route. The trunk's double-width rule is taken off the feeders around antenna repair, as the ECO already did, since a tree study's antenna repair stopped with a heap underflow (GRT-0183) on a feeder.

The clock report now reads the views' SPEF from the kit's rules on a routed database (max RC at ss, min RC at ff). r21's figures on that measure are 3.335 to 4.233 ns (skew 0.898 ns); on the final stage's SPEF it had read 3.221 to 4.062 ns.

Studies before the build
------------------------

Each option was judged at placement and global route in a scratch clone, on the clock report's measure (``make clock-report`` on the global route database, with the placement estimate of the wires), the global router's overflow and the setup figure before the routed repair. r21's own databases were measured the same way for comparison. The floorplan options were built with the r21 tree (feeders by column) and with the tree by zone, in which each column's share of each zone has its own feeder and each SRAM clock buffer stands beside its pin.

.. list-table:: Global route, ss_100C_1v60
   :header-rows: 1

   * - study
     - floorplan
     - tree
     - overflow
     - setup before repair
     - ``clk_samp`` (clock report)
   * - r21
     - reorder SRAM north-east, register port above column 2, outputs east beside the south strip
     - by column
     - 0 (11 extra iterations)
     - -1.027 ns
     - 3.395 to 4.185 ns, skew 0.790 ns
   * - A
     - reorder SRAM south-east, register port at the west end of the north edge, outputs east beside the middle channel
     - by column
     - 55 tiles, global route stopped (GRT-0116)
     - not reached
     - not reached
   * - B
     - as A
     - by zone
     - 0 after 50 extra iterations, with the trunk's wiring rule dropped on feeders
     - -15.738 ns (0.80 pF nets in the south-west corner)
     - not measured (3.295 to 4.591 ns, skew 1.296 ns, in the stage report)
   * - D
     - reorder SRAM south-east, register port above column 2, outputs east beside the middle channel
     - by zone
     - 0 (19 extra iterations)
     - -2.157 ns
     - 3.589 to 4.106 ns, skew 0.517 ns
   * - E
     - r21's (its placement)
     - by zone
     - 0
     - -1.123 ns
     - 3.219 to 3.981 ns, skew 0.762 ns

* The register port at the north-west corner (A, B) drew the NCO and the configuration registers into the south-west corner. The global route overflowed there with the r21 tree and, with the tree by zone, converged only by detouring nets of 0.8 pF through the corner. The port stays above column 2.
* The reorder SRAM in the south-east slot (D against E) moved the skew from 0.762 to 0.517 ns and the latest sink from 3.981 to 4.106 ns. The skew limit is the one of the two that the budget allows this floorplan to meet, so D was built.
* The column channels were left at 55 um. On D's placed database 138 signal nets join the middle channel to the south strip and 146 to the north strip (r21: 109 and 219), about 30% of the channels' vertical tracks, and D's global route has no overflow there.

Three tree changes were tried on top and not taken:

* Taps split until their sinks spread over no more than 300 um (for the leaf nets that r16 found slow), with each clock gate on a feeder driver of its own and a gated group of up to four taps in one zone on the gate's own net, without a gate root buffer (C, on A's placement). The extra taps gave the inverse engine's middle-channel region a third feeder stage, and the tree came out at 3.545 to 4.522 ns (skew 0.977 ns) at the tree stage.
* The last two without the spread limit (F, on r21's placement): 3.122 to 3.743 ns at the tree stage (E: 3.033 to 3.723 ns), 3.075 to 3.910 ns in the global route stage's report (E: 2.913 to 3.731 ns). Its antenna repair then stopped with a heap underflow (GRT-0183) on a feeder with the trunk's double-width rule. The global route stage now takes that rule off around the antenna repair, as the ECO does.
* Clock gates on feeder drivers of their own alone (G, on D's placement): 3.453 to 3.957 ns (skew 0.504 ns) at the tree stage against D's 3.384 to 3.863 ns (0.480 ns). On the placement estimate at tt it left the same 64 clock pins over 150 ps as D, and the two gates among them kept 321 ps (D: 364 ps), since the wire from the feeder's last stage to a far gate stays long. It was stopped before global route.

On the placement estimate at tt the clock tree stage leaves 64 clock pins over 150 ps in D against 78 in r21. No SRAM clock pin is among them in either; the ``clk0`` pins that r16 found over the limit in r15 came from the routed wire round the macro, which D's buffers beside the pins no longer have. The rest are leaf nets of the tree builder below taps of the corrector's port gate, the FFT engines, the NCO and the sequencer, and two clock gates at the far end of their feeders.

Flow
----

.. list-table:: Stage figures (stage reports, ss_100C_1v60 unless named)
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 118
     - 40,481 standard cells and 7 SRAMs, none excluded
   * - floorplan
     - 27
     - 2,390.84 x 1,600.32 um
   * - placement
     - 307
     - setup +0.71 ns; database equal to study D's byte for byte
   * - clock tree
     - 307
     - setup +0.501 ns, hold +0.140 ns at ff, ``clk_samp`` 3.379 to 3.852 ns (skew 0.474 ns; r21 3.151 to 3.814 ns, 0.663 ns)
   * - global route
     - 524
     - no overflow; 2,901,167 um of wire (r21: 2,926,234 um); setup -2.157 ns before repair (r21 -1.027 ns); ``clk_samp`` 3.279 to 4.157 ns (skew 0.878 ns) before repair
   * - detailed route
     - 2,604
     - 20,413 markers after the first pass and 0 after the last; 0 antenna nets, 0 unrouted nets
   * - ECO
     - about 9,000 (from the route's end to the final stage, by file times)
     - both sessions, below
   * - final
     - 146
     - setup -0.395 ns, hold +0.008 ns at ff (platform extraction rules), ``clk_samp`` 3.095 to 4.410 ns (skew 1.315 ns)

Stage times are wall clock, with CI and the studies' last runs sharing the machine at the start.

ECO
---

.. list-table:: The ECO's own extraction (kit rules), before and after each session
   :header-rows: 1

   * - point
     - setup at ss (ns)
     - hold at ss, tt, ff (ns)
     - slew, capacitance and fanout lines
   * - before, ``func``
     - -2.621
     - +0.387, +0.156, +0.080
     - 470
   * - after ``func``
     - +0.170
     - +0.380, +0.149, +0.084
     - 9
   * - before, ``shift`` (shift constraints)
     - +23.298
     - -0.521, -0.294, -0.205
     - 9
   * - after ``shift`` (shift constraints)
     - +23.294
     - +0.365, +0.137, +0.077
     - 0
   * - after both, ``func``
     - -0.643
     - +0.365, +0.137, +0.077
     - 0

The functional session's design repair took 94 slew, 1 capacitance and 6 long-wire violations (89 cells resized, 8 buffers), and the long-net step then took the five nets still over the limit on their extracted wires and buffered each on its routed path:

.. code-block:: text

   eco: long net _28602_, driver _65823_/Y (nor2_4), 5 loads, routed 2484 um, farthest load 2382 um, 0 gaps, slew 4.248 ns: buffered on its routed path by long_net_func_1 (clkbuf_16, 1 loads, 1191 um behind it, at 420.6, 774.4)
   eco: long net net5770, driver place5781/X (clkbuf_8), 9 loads, routed 2474 um, farthest load 2329 um, 2 gaps, slew 1.622 ns: buffered on its routed path by long_net_func_2 (clkbuf_16, 7 loads, 1188 um behind it, at 446.7, 744.3)
   eco: long net _28808_, driver _66029_/Y (nand3_4), 2 loads, routed 793 um, farthest load 721 um, 0 gaps, slew 1.104 ns: buffered on its routed path by long_net_func_3 (buf_4, 1 loads, 361 um behind it, at 519.8, 30.3)
   eco: long net _28728_, driver _65949_/Y (nand2_1), 4 loads, routed 116 um, farthest load 82 um, 0 gaps, slew 1.059 ns: buffered on its routed path by long_net_func_4 (buf_4, 2 loads, 50 um behind it, at 594.5, 224.9)
   eco: long net net5935, driver place5946/X (clkbuf_16), 21 loads, routed 2193 um, farthest load 1836 um, 0 gaps, slew 1.043 ns: buffered on its routed path by long_net_func_5 (clkbuf_16, 10 loads, 1017 um behind it, at 321.0, 657.9)
   eco: long nets: 5 over the slew limit at ss on their routed wires, 5 buffered, 0 moved, 0 left

The setup repair took the worst endpoint (``u_nco.cosine[5]``) from -2.121 to -0.106 ns on its estimate, and after the route the session's extraction read +0.170 ns. The session changed 138 cells (334 nets to route), routed the whole block again (1,708 s) with 0 markers, and its two antenna rounds took 18 nets to 1 and then 0.

The nets that the step took are short nets in the south strip below column 1, where the NCO's logic stands among the forward bank's write registers. ``_28602_`` has its driver and five loads within 130 x 14 um (x = 527 to 657 um, y = 212 to 226 um), and the router took it 2,484 um round by the middle channel. The step's buffer then stood on that detour, at (420.6, 774.4) in the middle channel, and after the route the net was still over the limit (2.27 ns at its input). The shift session's step took it again: ``routed 1193 um, farthest load 188 um``, one more buffer at (567.7, 224.6). For a net whose pins are close together and whose route is long, a buffer on the routed path keeps the detour. The congestion of the south strip below column 1 is the cause to take next, together with a rule in the step that places such a buffer among the loads instead.

The shift session changed 17 cells (32 nets), routed the whole block again with 0 markers and took 17 antenna nets to 0. Its route moved the detours of the NCO's nets after the functional session's setup repair, and no later session repairs setup, so functional setup went from +0.170 to -0.643 ns.

Sign-off
--------

The run ended ``SIGNOFF OPEN pelite_ddc (not signed off): 27 passed; open: slack, clocks``.

* PASS: lock, design, size, structure, bench, crossings, grid, parasitics, electrical (19 of 19), equiv, macros, antenna, corners, mutants, constrained, exceptions, gatesim, sdc, placement, power (114.87 mW), coverage, ir, routing, rtl, lvs (1,106 s), drc (2,046 s), goals.
* OPEN slack: ``setup/func/ss_100C_1v60`` -0.64463 ns, ``u_nco.offset[2]`` to ``u_nco.cosine[1]``, 14 of 10,234 endpoints, 3.119 ns in all. Hold +0.075678 ns.
* OPEN clocks: clock pin slew at tt 350.25 ps on ``u_corrector.read_address[1]/CLK``, 62 of 4,929 pins over 150 ps in both modes. Port skew passes.

Project checks
--------------

``signoff-checks`` ended with 1 failed, the clock report. The audit passed on every netlist, the scan shift simulation shifted through all eight chains (616 to 617 flops), the four-state reset run passed on the RTL and the final netlist, the gated clock check passed its 11 runs, and ``check_floorplan.tcl`` passed on the final database.

``make clock-report`` on the final database with the views' kit-rule SPEF: ``clk_samp`` 3.377 to 4.751 ns at ss (skew 1.373 ns), latest ``u_fft_fwd.memory_address0[4]``; SRAM clock pins 3.594 to 3.971 ns; at ff 1.267 to 1.723 ns. The latest sinks are the forward engine's operand gate group in the south strip below column 1 (x = 317 to 736 um), fed by a gate root buffer from the gate in the middle channel across the south row and padded by four balance buffers at the tree stage. The latest branch without balance delay reads 3.876 ns (the inverse engine's operand group). So the balance set at the tree stage did not survive the route of that crossing net through the congested south strip, the case that the floorplan round's finding F6 named.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - slew pins over 1 ns (sign-off's electrical check)
     - 35, worst 4.237 ns
     - 0 (met)
   * - clock pins over 150 ps at tt
     - 83, worst 398 ps
     - 62, worst 350 ps
   * - ``clk_samp`` over every sink at ss, kit's max RC
     - 3.335 to 4.233 ns, skew 0.898 ns
     - 3.377 to 4.751 ns, skew 1.373 ns
   * - setup at ss, hold at ff (sign-off)
     - +0.262 ns, +0.075 ns
     - -0.645 ns, +0.076 ns
   * - wire after global route
     - 2,926,234 um
     - 2,901,167 um

Verdict
-------

Not taken as the run of record, and not tagged as a release. The long-net step cleared the electrical row and the tree by zone lowered the clock pin slew, but setup and the clock skew regressed, both from the south strip below column 1: the NCO's logic and the forward bank's write registers share it, the router detours short nets there, and a gate root net crosses into it. r21 (release 1.1) stays the run of record. The next work is that strip's congestion (placement density or a region for the NCO), a setup repair after the last ECO route, and gate copies for the gated groups that span two zones.
