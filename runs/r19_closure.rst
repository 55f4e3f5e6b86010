r19: closure build with the feeder trees
========================================

``make signoff`` ran in a clean clone of commit 63aeee0, with ``build/`` linked to an empty folder under ``/var/cache``, at 4 OpenROAD threads (8 for detailed routing and the ECO's routes). It built every stage up to the detailed route. The ECO stage's functional session then stopped in its first antenna round: the placement check failed on padding (DPL-0011 on ``place6621``, a buffer that the session had resized and given a free site on each side, beside which a diode had been placed). 9b60555 gives those sites back before the antenna rounds; only ``flow/eco.tcl`` changed, so ``make signoff`` started again in the same clone, brought forward to 9b60555, found every stage before the ECO current and reran the ECO from its start, then the final stage, the views, the whole sign-off run and the project's own checks.

The tree is the one of the r17 record: region feeders built as trees from the bottom (at most 0.35 pF a driver), the lowest level at the default rule and the rest at double width and spacing, taps split until their sinks spread 250 um at most, SRAM clock buffers beside their pins, and 54 clock gate copies.

Flow
----

.. list-table:: Stage figures (stage reports, ss_100C_1v60 unless named)
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 95
     - 40,481 standard cells and 7 SRAMs, none excluded
   * - floorplan
     - 25
     - 2,390.84 x 1,600.32 um
   * - placement
     - 338
     - setup +0.34 ns; the placed netlist and DEF equal r15's byte for byte
   * - clock tree
     - 281
     - 54 clock gate copies; regions 3 levels deep with 1 or 2 repeaters; setup +0.149 ns, hold +0.127 ns at ff, ``clk_samp`` 3.767 to 4.440 ns (skew 0.672 ns)
   * - global route
     - 946
     - no overflow; ``clk_samp`` 3.636 to 4.868 ns (skew 1.232 ns) before repair; 360 resized, 420 buffers, 78 hold buffers; 3,115, 1,350 and 532 diodes over three antenna rounds
   * - detailed route
     - 2,853
     - 0 markers, 0 antenna nets, 0 unrouted nets
   * - ECO
     - about 5,700 (from the restart to the stage's database, by file times; the stage writes no time file)
     - both sessions, below
   * - final
     - 156
     - setup +0.235 ns, hold +0.288 ns at ss and -0.006 ns at ff (platform extraction rules), ``clk_samp`` 3.457 to 5.413 ns (skew 1.956 ns); r15: 3.043 to 3.981 ns (skew 0.939 ns)

ECO
---

.. list-table:: The ECO's own extraction (platform rules), before and after each session
   :header-rows: 1

   * - point
     - setup at ss (ns)
     - hold at ss, tt, ff (ns)
     - slew, capacitance and fanout lines
   * - before, ``func``
     - -0.498
     - -0.385, -0.270, -0.181
     - 970
   * - after ``func``
     - +0.013
     - +0.274, +0.126, +0.053
     - 116
   * - before, ``shift`` (shift constraints)
     - +22.653
     - -0.501, -0.283, -0.198
     - 116
   * - after ``shift`` (shift constraints)
     - +22.659
     - +0.293, +0.130, +0.060
     - 91
   * - after both, ``func``
     - +0.002
     - +0.293, +0.130, +0.060
     - 91

Against r15 after both sessions (+0.129 ns, hold +0.082 ns at ff, 31 lines), setup and the slew lines came out worse. The worst slew is on signal nets: ``wire8682/A`` at 4.69 ns, behind ``u_corrector.read_address[6]``, whose output net carries 0.70 pF.

Sign-off
--------

The sign-off run went on after this record was written; the lines below are the checks that had reported by then (from ``make``'s log). ``drc``, ``lvs``, ``routing``, ``ir``, ``power``, ``placement`` and the project's own checks had not reported and are not claimed.

* PASS: lock, design, size, bench, structure, crossings, grid, parasitics, slack (48 of 48), equiv (6 of 6, with the 54 gate copies), macros, antenna, corners, mutants, constrained, exceptions, sdc, gatesim (22 of 22).
* FAIL clocks, 14 of 17: clock pin slew passed at tt in both modes, and sign-off asked for the pending row ``pelite_ddc:clocks:slew/*`` to be removed ("nothing fails under the pending row"). Port skew failed: 0.773 ns against 0.5 in ``func`` (``u_corrector.read_address_delay2[3]`` at 4.995 ns against a mean of 4.223), and 1.641 ns against 1.5 in ``shift`` on 3 of 470 port registers (``u_corrector.read_enable``).
* FAIL electrical, 9 of 19: 89 slew pins over 1 ns at ss (worst ``wire8682/A`` 4.699 ns), 17 at tt and 11 at ff, and 2 capacitance pins (``u_corrector.read_address[6]/Q`` 702.6 fF against 341.5 at ss).

Verdict
-------

Not taken. The feeder trees cleared the clock pin slew in a routed, signed build for the first time, but the routed ``clk_samp`` tree came out twice as skewed as r15's, its port skew and slew got worse, and capacitance failed. The flow goes back to r15's tree (1d44a6d) and keeps the ECO's padding fix (9b60555). The r17 record's next step (at most four loads a feeder net, skew 1.035 ns at global route in a study) is where a fourth tree would start.
