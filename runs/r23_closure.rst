r23: closure build with write port bands and the functional ECO session last
=============================================================================

``make signoff`` ran as r23e in a clean clone of commit 3ea2a19, with ``build/`` linked to an empty folder under ``/var/cache``, at 4 OpenROAD threads (8 for detailed routing and the ECO's routes), on a machine of the same kind as r22's. It started at 15:09 and built every stage to the GDS, the ECO with both sessions included, and wrote the hand-off views, whose read-back failed on the SPEF (19 drivers partially annotated), so ``make`` stopped before the sign-off run. The sign-off run and ``make signoff-checks`` were then started by hand on the same build folder, with the Makefile's own command lines, at 16:41. Before that the clone was brought forward to 9f3e35c, which only takes the setup row out of ``signoff/pending``, since the ECO's extraction after both sessions had setup at +0.354 ns.

r22 left two rows that it had made worse than r21: functional setup at ss (-0.645 ns against +0.262 ns) and the ``clk_samp`` skew over every sink (1.373 ns against 0.898 ns). Its record traced both to the south strip below column 1, where the NCO's logic stood among the forward bank's write registers and the router detoured short nets, and to the ECO, whose shift session routed the whole block again after the functional session's setup repair. Against r22 the build changes three things:

* Write port bands. Along each SRAM's write port edge a band 90 um deep, starting at the halo, is a soft partial blockage. The global placer blocks half of its sites, so cells there reach half of the placement density.
* ECO session order and routes. The shift session runs first and the functional session last, so setup is repaired on the wires that the last route leaves. Each session routes the changed nets incrementally and routes the whole block again only when the incremental route leaves markers or stops with a router error. Hold is repaired to 0.2 ns. The head of ``main`` has since gone back to routes of the whole block and 0.05 ns (r23f below).
* Antenna repair in the route stage and the ECO allows congestion in its own global route of the diodes' connections (``-allow_congestion``).

Studies and stopped runs
------------------------

The studies ran in scratch clones with ``make groute`` from synthesis, on this machine, and were measured by the global route stage's report, the clock report on the global route database, and a count of the nets whose global route guides are over 500 um and over three times their pin box (detoured nets), by zone.

.. list-table:: Global route, ss_100C_1v60
   :header-rows: 1

   * - study
     - band
     - overflow
     - setup before repair (TNS)
     - detoured nets (below column 1, west strip beside column 1)
     - ``clk_samp`` (clock report)
   * - S1 (r22's inputs)
     - none
     - 0
     - -2.157 ns (-44.148 ns)
     - 617 (138, 40)
     - 3.589 to 4.104 ns, skew 0.514 ns
   * - S2
     - half the placement density
     - 0
     - -1.115 ns (-15.864 ns)
     - 604 (53, 132)
     - 3.347 to 4.160 ns, skew 0.812 ns
   * - S3
     - a quarter of the placement density
     - global route stopped (GRT-0116), 3,067,864 um of wire
     - not reached
     - not counted
     - not reached

S1's global route database has 2,901,167 um of wire, as r22's had on another machine, and r23a's placed and global route databases below equal S1's byte for byte.

The nets that S1 detours below column 1 are the NCO's: 34,303 um2 of the 43,031 um2 of cells in the south strip west of column 2 drive ``u_nco`` registers within eight stages, and its select nets (``net5770``, ``_28602_``, ``net5935``) are the ones that r22's long-net step buffered. The south strip below columns 2 to 4 and the north strip hold under 10,000 um2 each. With the band the NCO's cells below column 1 fall from 35 to 60% to 10% of the band's area (4,607 um2 in 44,980 um2 on r23's placed database), and the forward operand gate's root net (``clknet_0_clk_samp_u_fft_fwd_u_operand_gate_u_cell_tap3``, 231 um between its pins, 2,346 um of guides in S1) is no longer detoured. The detours move in part to the west strip beside column 1, where the bank's ``addr0``, ``csb0`` and ``web0`` pins face the decimator. At a quarter of the density the displaced logic overflowed the global route. The band was reviewed before it was built (design review, write port band round, B1 to B3).

Four runs from empty build folders stopped before r23e:

* r23a (3d1eb43, r22's floorplan with the incremental ECO routes) reproduced r22 through the ECO's first extraction (-2.621 ns, 470 slew, capacitance and fanout lines). Its functional session's incremental route converged in 739 s (the whole block had taken 1,708 s in r22), but the incremental route of its first antenna round stopped at 87 markers and fell back to a route of the whole block. It was stopped there to give the machine to r23c.
* r23b (3e233e4, with the bands) stopped in the route stage: the detailed route converged in 605 s, and the first antenna round's repair stopped in its own global route with ``[ERROR GRT-0232] Routing congestion too high`` after 6 jumpers and 114 diodes. The antenna repair now allows congestion there, and the detailed route after it is judged by its markers.
* r23c (3a891e1) routed with 0 markers in 968 s. Its ECO began at -0.603 ns and 386 lines, against -2.621 ns and 470 in r22. The functional session then routed incrementally (252 s and one antenna round of 198 s) and gave +0.265 ns at ss with no slew, capacitance or fanout line, but -0.024 ns of hold at ff on scan paths that it had not needed to repair. The shift session's incremental route then stopped after its third pass with ``[ERROR DRT-0206] checkConnectivity error``, which the ECO did not handle, so the build stopped.
* r23d (1d5b4fb: shift session first, router errors fall back to a route of the whole block, hold to 0.1 ns) was stopped in its route stage once r23c's ECO, run again at the same commit on r23c's routed database (which equals r23d's, as their route inputs are equal), showed the shift session's route moving a repaired scan path from +0.102 to -0.043 ns at ff. r23e repaired hold to 0.2 ns.

Flow
----

.. list-table:: r23e stage figures (stage reports, ss_100C_1v60 unless named)
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 36
     - 40,481 standard cells and 7 SRAMs, none excluded
   * - placement
     - 122
     - setup +0.80 ns; placed database equal to S2's
   * - clock tree
     - 128
     - setup +0.487 ns, hold +0.136 ns at ff, ``clk_samp`` 3.152 to 3.914 ns (skew 0.762 ns; r22 3.379 to 3.852 ns, 0.474 ns)
   * - global route
     - 209
     - no overflow; 2,913,518 um of wire (r22: 2,901,167 um); setup -1.115 ns before repair (r22 -2.157 ns)
   * - detailed route
     - 1,237
     - 0 markers, two antenna rounds (26 and 3 nets), 0 antenna nets, 0 unrouted nets; database equal to r23c's
   * - ECO
     - about 3,300 (15:37 to 16:32)
     - both sessions, below
   * - final
     - 57
     - setup +0.526 ns, hold -0.054 ns at ff (platform extraction rules)

The stage times are wall clock. r23c's second ECO run shared the machine from synthesis to the route, and CI the start of the ECO.

ECO
---

.. list-table:: The ECO's own extraction (kit rules), before and after each session
   :header-rows: 1

   * - point
     - setup at ss (ns)
     - hold at ss, tt, ff (ns)
     - slew, capacitance and fanout lines
   * - before, ``shift`` (shift constraints)
     - +23.314
     - -0.530, -0.300, -0.209
     - 386
   * - after ``shift`` (shift constraints)
     - +23.027
     - +0.125, +0.011, -0.002
     - 0
   * - before, ``func``
     - +0.354
     - +0.125, +0.011, -0.002
     - 0
   * - after both, ``func`` (the functional session was rejected)
     - +0.354
     - +0.125, +0.011, -0.002
     - 0

The shift session's design repair took 102 slew violations and 16 long wires (96 cells resized, 19 buffers), and the long-net step buffered the two nets still over the limit, both in the channel beside the coefficient SRAM in the south row (``net8578``, 1,956 um routed, 1.245 ns; ``net10007``, 2,133 um, 1.117 ns). Hold repair to 0.2 ns inserted 1,676 hold buffers on 1,584 endpoints (+0.9% of area). The session's incremental route converged in 240 s with 0 markers and its one antenna round (15 nets) in 174 s.

The functional session found 7 slew violations and 257 hold endpoints (276 hold buffers) and needed no setup repair. Its incremental route stopped with DRT-0206 and fell back to a route of the whole block (744 s in all). Each of its two antenna rounds (13 and 14 nets) then left 176 markers incrementally, and the route of the whole block that followed stuck at the same 176 markers, so the ECO rejected the session and passed the shift session's database on.

The hold move that the 0.2 ns margin was meant to cover is a move of the clock, not of the data. On the worst hold path after the shift session (``u_decimator.g_group[0].far_im[0][13]`` to ``line_im[285]``, Q straight to D), the launch clock at ff arrives at 1.166 ns against 1.303 ns before the session, and the capture clock at 1.435 ns against 1.367 ns, with ``clk_samp_delay_0_172`` going from 0.146 to 0.257 ns. The clock nets were routed again by the session.

Sign-off
--------

The run printed ``SIGNOFF FAIL pelite_ddc (not signed off): 23 passed; failed: routing, drc, lvs, parasitics, slack, clocks``, since the opens, the hold miss and the port skew had no pending rows.

* FAIL parasitics, routing, LVS and DRC: 19 of 47,446 signal nets open, all of them ``clk_samp`` feeder nets (``clk_samp_column4_south_feed0/X`` does not reach ``clk_samp_column4_south_feed1_0/A``, and others), with 37 met3 and 31 met4 minimum-area markers on the same nets, which the kit's DRC deck reports as m3.6 and m4.4a. LVS finds the same 19 opens (``clk_samp_column4_middle_feed1_0_clock is in 3 pieces``, and others). The route stage's database had none: its extraction before the ECO annotates every driver in full, and the shift session's extraction annotates 19 feeder drivers partially, so the shift session's incremental routes opened them. The antenna diodes that the session put on those feeders are among the pins left unconnected.
* FAIL slack: hold at ff in ``func`` and ``shift`` -0.0036 ns on the path above, 2 of 10,216 endpoints, 0.0042 ns in all. Setup at ss is met at +0.352 ns (``u_nco.offset[4]`` to ``u_nco.g_compress[3].a_re[0]``; r22 -0.645 ns).
* FAIL clocks: port skew in ``func`` at ss 0.568 ns against 0.5 ns on ``u_decimator.g_group[0].far_im[4][12]`` (2 of 72 port registers), and clock pin slew at tt 304.77 ps on ``u_sequencer.burst_start``, 97 of 4,929 pins over 150 ps (r22: 350 ps, 62 pins).
* PASS: lock, design, size, structure, bench, grid, crossings, antenna, electrical (19 of 19), macros, equiv, corners, constrained, exceptions, sdc, placement, gatesim, mutants, power (115.25 mW), coverage, ir, rtl, goals.

Project checks
--------------

``make signoff-checks`` ended with 1 failed, the clock report. The audit passed on every netlist (none excluded; 695 clock cells on signal nets in the final netlist, 282 of them above drive 6), the scan shift simulation shifted through all eight chains (616 to 617 flops), the four-state reset run passed on the RTL and the final netlist, the gated clock check passed its runs, and ``check_floorplan.tcl`` passed on the final database. The clock report read ``clk_samp`` at 2.943 to 4.218 ns at ss (skew 1.274 ns, latest ``u_fft_fwd.read_address0[3]``). The earliest figure rests on the open feeders, whose parasitics the SPEF lacks, so it is not a measure of the tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r21
     - r22
     - r23e
   * - setup at ss (sign-off)
     - +0.262 ns
     - -0.645 ns
     - +0.352 ns
   * - hold at ff (sign-off)
     - +0.075 ns
     - +0.076 ns
     - -0.0036 ns, 2 endpoints
   * - slew pins over 1 ns (electrical)
     - 35
     - 0
     - 0
   * - clock pins over 150 ps at tt
     - 83, worst 398 ps
     - 62, worst 350 ps
     - 97, worst 305 ps
   * - ``clk_samp`` port skew in ``func`` at ss
     - met
     - met
     - 0.568 ns against 0.5 ns
   * - open nets (routing, LVS)
     - 0
     - 0
     - 19 ``clk_samp`` feeder nets
   * - ``clk_samp`` over every sink at ss, kit's max RC
     - 3.335 to 4.233 ns, skew 0.898 ns
     - 3.377 to 4.751 ns, skew 1.373 ns
     - 2.943 to 4.218 ns, skew 1.274 ns (open feeders)

r23f: the ECO at the head of ``main`` on r23e's routed database
----------------------------------------------------------------

The ECO of commit be20669, whose flow files equal those of 67433b8 on ``main``, routes the whole block again in each session, as r21 and r22 did, keeps the shift session first and repairs hold to 0.05 ns. It ran with ``make eco`` in a scratch clone whose build folder held copies of r23e's stages up to the route, so its stamps matched and only the ECO ran, from 16:42 to 17:22, alongside r23e's sign-off. ``make signoff`` then built the final stage and the views and ran the sign-off and the project's checks on it. It is a study on r23e's database, not a build from an empty folder.

.. list-table:: r23f, the ECO's own extraction (kit rules)
   :header-rows: 1

   * - point
     - setup at ss (ns)
     - hold at ss, tt, ff (ns)
     - slew, capacitance and fanout lines
   * - before, ``shift`` (shift constraints)
     - +23.314
     - -0.530, -0.300, -0.209
     - 386
   * - after ``shift`` (shift constraints)
     - +23.320
     - +0.313, +0.120, +0.052
     - 0
   * - after both, ``func``
     - +0.265
     - +0.313, +0.119, +0.051
     - 0

The shift session changed 118 cells (301 nets), routed the whole block in 566 s with 0 markers, and took 16 and then 1 antenna nets to 0 in two rounds. The functional session changed 19 cells (47 nets), routed in 537 s and took 7 antenna nets to 0 in one round. Neither session needed a fallback, and the shift session's extraction annotates every driver in full, where r23e's left 19 feeder drivers partial. Hold at ff stayed at +0.05 ns, where r23e's incremental routes moved it by up to 0.14 ns.

Its sign-off printed ``SIGNOFF FAIL pelite_ddc (not signed off): 27 passed; failed: slack; open: clocks``. The one failure is the pending row for setup at ss, which r23f's clone still held from r22 and under which nothing fails (setup +0.265 ns at ss, ``u_nco.offset[1]`` to ``u_nco.g_compress[3].a_re[0]``). Hold is +0.052 ns at ff in both modes, port skew is met, routing, parasitics, DRC (921 s) and LVS (487 s) pass, electrical passes 19 of 19, and power is 115.02 mW. Clocks stay open on clock pin slew alone: 306.19 ps at tt on ``u_sequencer.burst_start``, 86 of 4,929 pins over 150 ps. ``make signoff-checks`` failed the clock report alone: ``clk_samp`` 3.243 to 4.199 ns at ss over every sink (skew 0.956 ns, latest ``u_sequencer.fwd_fill_data0[5]``; r21 3.335 to 4.233 ns and 0.898 ns on this measure), 1.193 to 1.530 ns at ff. The audit, scan shift, four-state reset, gated clock and floorplan checks passed.

Verdict
-------

r23e is not a release. Its write port bands took setup at ss from -0.645 to +0.352 ns and kept the electrical row met, but its incremental ECO routes opened 19 feeder nets. r23f shows the ECO at the head of ``main`` on the same routed database: with the setup row out of the pending list it would end ``SIGNOFF OPEN`` with clock pin slew as the only sign-off row, and the clock report's insertion and skew as the project's own misses. A build of the head of ``main`` from an empty folder is the next step. Its stages up to the route have r23e's inputs and its ECO has r23f's, so its figures should equal r23f's, which this round has not shown.
