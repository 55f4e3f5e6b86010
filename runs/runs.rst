Runs
====

Every run below was made with ``make`` from the committed scripts, at 4 OpenROAD threads (8 for detailed routing), except r05, r07, r11, r13 and r16 and the studies in the r17, r21, r22 and r23 records, which ran on scratch copies, and r10, whose GDS rule was run by hand on r09's final results. r12 and r24 ran only the RTL checks. Setup slack is at ss_100C_1v60 with 5% derates (10% on the SRAMs) and 375 ps of uncertainty, with ideal clocks before the tree and propagated clocks after it. Hold is judged only after the tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - ``TAPS`` = 48, before 53c95b4
     - placement
     - +0.36
     - 0
     - not timed
     - not run
     - not run
     - 45,918 cells, 372,798 um2
   * - r02
     - ``TAPS`` = 32, 53c95b4
     - placement, global route estimate
     - +0.480
     - 0
     - not timed
     - 0
     - not run
     - 40,488 cells, 319,105 um2; die 2390.8 x 1600.3 um, 46.1%

   * - r04
     - ``TAPS`` = 32, 9523676
     - clock tree, global route, antenna repair; detailed route stopped
     - +0.697 after the tree, +0.109 after repair on global-route wires
     - 0
     - +0.137 at ff after the tree, +0.151 after repair
     - 0
     - 29,195 router markers after three passes
     - 47.3% after the tree
   * - r05
     - ``TAPS`` = 32, 9523676
     - clock tree (designed trunk, scratch)
     - +0.195 after the tree
     - 0
     - +0.138 at ff
     - not run
     - not run
     - 606 hold buffers
   * - r07
     - ``TAPS`` = 32, 6c81add flow on a scratch copy
     - detailed route, with the r04 clock tree
     - not judged (tree builder's clock)
     - not judged
     - not judged
     - 0
     - 0 router markers, 2 antenna nets after four rounds; signoff drc and lvs pass
     - placement density 0.40
   * - r08
     - ``TAPS`` = 32, c130553
     - clock tree, global route
     - +0.577 after the tree, -0.010 at global route
     - 0
     - +0.134 at ff after the tree, +0.066 at global route
     - 0 (with zones)
     - not run
     - 47.6% after the tree
   * - r09
     - ``TAPS`` = 32, 12ebbb0
     - GDS, whole sign-off run
     - -0.732 (2 endpoints)
     - -1.261
     - met in both modes at every corner; removal -0.611 in ``shift``
     - 0
     - router 0, antenna 1, drc 1 (npc.2), lvs clean
     - 431,709 um2 of cells, 2.28 m of wire, 113.15 mW
   * - r10
     - ``TAPS`` = 32, r09's database, 2b48714 GDS stage
     - GDS rebuilt, drc and lvs
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - drc no marker (one NPC gap merged), lvs clean
     - unchanged
   * - r11
     - ``TAPS`` = 32, r09's placement, ``clock`` study at 21c5ee1
     - clock tree, global route (scratch)
     - +0.717 after the tree (attempt C)
     - 0
     - +0.137 at ff after the tree (attempt C)
     - not recorded
     - not run
     - clk_samp 2.763 to 3.671 ns at global route, skew 0.907 (attempt C)
   * - r12
     - ``TAPS`` = 32, RTL only, d9e98c7
     - gated clock check, bench, mutants, coverage
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 11 of 11 runs pass; mutant 15 fails it
   * - r13
     - ``TAPS`` = 32, r09's database and a scratch build of the new placement
     - routing, ECO stage (``func`` only)
     - -0.730 before the ECO on r09's database, +0.202 after its repair (repair's count); -0.128 before on the scratch build
     - not recorded
     - -0.261 at ss before the ECO on the scratch build
     - 0 on the scratch build
     - scratch build routed with 0 markers and 0 antenna nets; its ECO route stopped on DRT-1231
     - not recorded
   * - r14
     - ``TAPS`` = 32, d881a81
     - GDS from an empty build, ECO (``func``), views; sign-off cut short by a machine stop
     - +0.334 at final, +0.195 in the ECO's extraction
     - 0
     - +0.051 at ff in the ECO's extraction; removal -0.512 in ``shift``
     - 0
     - router 0, antenna 0; drc and lvs not reported
     - 42 slew pins; ``clk_samp`` 3.039 to 3.970 ns (skew 0.931)
   * - r15
     - ``TAPS`` = 32, c73aa86
     - GDS from an empty build, ECO (``func`` and ``shift``), views, whole sign-off run; release 1.0
     - +0.301 at final, +0.129 in the ECO's extraction
     - 0
     - +0.082 at ff in the ECO's extraction; removal met in ``shift``
     - 0
     - router 0, antenna 0, drc 0, lvs clean
     - 31 slew pins; ``clk_samp`` 3.195 to 4.277 ns over all sinks (skew 1.083)
   * - r16
     - ``TAPS`` = 32, r15's placement, tree trials (scratch)
     - clock tree, global route
     - +0.153 and +0.206 after the tree
     - 0
     - +0.134 and +0.137 at ff after the tree
     - not recorded
     - not run
     - clock pins over 150 ps at tt 0 and 1 (placement estimate); ``clk_samp`` skew 1.693 and 2.098 at global route
   * - r17
     - ``TAPS`` = 32, c1e8886
     - detailed route from an empty build; stopped in the ECO
     - -1.762 in the ECO's extraction, before repair
     - not recorded
     - -1.417 at ss in the ECO's extraction, before repair
     - 0
     - router 0, antenna 0
     - ``clk_samp`` 3.447 to 4.977 ns at global route (skew 1.531)
   * - r18
     - ``TAPS`` = 32, bbc9bfa
     - global route from an empty build; stopped by GRT-0116
     - +0.149 after the tree
     - 0
     - +0.127 at ff after the tree
     - 27 (one gcell of met4)
     - not run
     - ``clk_samp`` 3.767 to 4.440 ns after the tree (skew 0.672)
   * - r19
     - ``TAPS`` = 32, 63aeee0, ECO from 9b60555
     - GDS from an empty build, ECO (``func`` and ``shift``), views, sign-off (partly reported); not taken
     - +0.235 at final, +0.002 in the ECO's extraction
     - 0
     - -0.006 at ff at final, +0.060 in the ECO's extraction; slack passes in sign-off
     - 0
     - router 0, antenna 0; drc and lvs not reported
     - clock pin slew met; 89 slew pins; ``clk_samp`` 3.457 to 5.413 ns at final (skew 1.956)
   * - r20
     - ``TAPS`` = 32, 3690582
     - ECO functional session from an empty build (r15's flow and the ECO's padding fix); stopped in the shift session
     - +0.195 in the ECO's extraction after ``func``
     - 0
     - +0.051 at ff in the ECO's extraction after ``func``
     - 0
     - router 0, antenna 0
     - 42 slew, capacitance and fanout lines after ``func``; ``clk_samp`` 3.059 to 4.105 ns at global route, as r15
   * - r21
     - ``TAPS`` = 32, 7d6c54b
     - GDS from an empty build, ECO (``func`` and ``shift``), views, whole sign-off run (read the pending rows of e1651ad)
     - +0.262 in sign-off, +0.264 in the ECO's extraction
     - 0
     - +0.075 at ff in sign-off; removal met in ``shift``
     - 0
     - router 0, antenna 0, drc 0, lvs clean
     - 35 slew pins; ``clk_samp`` 3.221 to 4.062 ns over all sinks (skew 0.841); port skew met
   * - r22
     - ``TAPS`` = 32, 7335414
     - GDS from an empty build, ECO (``func`` and ``shift``), views, whole sign-off run (read the pending rows of a9c559d)
     - -0.645 in sign-off (14 endpoints, -3.119)
     - -3.119
     - +0.076 at ff in sign-off; removal met in ``shift``
     - 0
     - router 0, antenna 0, drc 0, lvs clean
     - 0 slew pins; 62 clock pins over 150 ps; ``clk_samp`` 3.377 to 4.751 ns over all sinks (skew 1.373, kit's max RC)
   * - r23a
     - ``TAPS`` = 32, 3d1eb43
     - ECO functional session from an empty build (r22's floorplan, incremental ECO routes); stopped in its first antenna round's route of the whole block
     - -2.621 in the ECO's extraction before the repair, as r22
     - 0
     - not reached
     - 0
     - router 0 after the route stage
     - 470 slew, capacitance and fanout lines before the ECO, as r22
   * - r23b
     - ``TAPS`` = 32, 3e233e4
     - route stage from an empty build (write port bands); stopped in antenna repair (GRT-0232)
     - -1.115 at global route before repair
     - -15.864
     - not reached
     - 0
     - detailed route converged (0 markers) before the antenna repair
     - ``clk_samp`` 3.133 to 4.078 ns at global route (skew 0.945)
   * - r23c
     - ``TAPS`` = 32, 3a891e1
     - ECO from an empty build (bands, antenna repair allowing congestion, ``func`` then ``shift``); stopped in the shift session's route (DRT-0206)
     - +0.265 in the ECO's extraction after ``func`` (-0.603 before)
     - 0
     - -0.024 at ff after ``func`` (scan paths)
     - 0
     - router 0, antenna 0 after ``func``
     - 0 slew, capacitance and fanout lines after ``func`` (386 before)
   * - r23d
     - ``TAPS`` = 32, 1d5b4fb
     - stopped in the route stage, once r23c's ECO at the same commit showed hold moving after the route
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
   * - r23e
     - ``TAPS`` = 32, 3ea2a19
     - GDS from an empty build, ECO (``shift`` then ``func``, the functional session rejected), views (SPEF read-back failed); sign-off run and project checks by hand (read the pending rows of 9f3e35c)
     - +0.352 in sign-off
     - 0
     - -0.0036 at ff in sign-off (2 endpoints)
     - 0
     - router 0 after the shift session; 19 open feeder nets in sign-off's routing and LVS; drc 68 minimum-area markers (37 m3.6, 31 m4.4a) on the same nets
     - 0 slew pins; 97 clock pins over 150 ps; port skew 0.568 ns; ``clk_samp`` 2.943 to 4.218 ns over all sinks (skew 1.274, open feeders)
   * - r23f
     - ``TAPS`` = 32, be20669
     - ECO (``shift`` then ``func``, whole-block routes) on a copy of r23e's stages up to the route, then final, views, whole sign-off run and project checks (read r22's pending rows)
     - +0.265 in sign-off
     - 0
     - +0.052 at ff in sign-off
     - 0
     - router 0, antenna 0, drc 0, lvs clean
     - 0 slew pins; 86 clock pins over 150 ps; port skew met; ``clk_samp`` 3.243 to 4.199 ns over all sinks (skew 0.956, kit's max RC)
   * - r24
     - ``TAPS`` = 32, RTL only, cdb307e
     - bench, mutants, coverage, gated clock check, latency check's bad inputs
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 82 coefficient accesses held to the free latency, 20 to the longest wait; both bad inputs fail

Records: r01 (first synthesis and the choice of ``TAPS``), r02 (placement on the designed floorplan), r03 (mutants and the tests that answered them), r04 (first clock tree and routing pass), r05 (designed clock trunk, first attempt), r06 (logic checks on the clock-tree netlist), r07 (spread placement and the first converged detailed route), r08 (designed clock trunk in the flow), r09 (first routed GDS and the whole sign-off run), r10 (NPC gaps merged in the GDS stage), r11 (third clock tree attempt: slew and routed balance), r12 (gated clock check), r13 (ECO stage trials), r14 (closure build, functional ECO session), r15 (release build and release 1.0), r16 (clock pin slew: cause and tree trials), r17 and r18 (region feeders as trees and clock gate copies), r19 (closure build with the feeder trees), r21 (closure build with banded scan chains and counted feeder runs, with r20 and the studies beside it), r22 (closure build with the reorder SRAM in the south-east slot, feeders by zone and the ECO's long-net step, with the floorplan and tree studies before it), r23 (closure build r23e with the write port bands and the functional ECO session last, the band studies, the stopped runs r23a to r23d, and r23f, the whole-block ECO on r23e's routed database), r24 (register port latency of coefficient accesses in the testbench).
