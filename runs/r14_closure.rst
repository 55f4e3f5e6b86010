r14: closure build from an empty build folder
==============================================

``make final`` ran in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``, and ``make signoff SIGNOFF_FLAGS="--record -j 14"`` then ran in a second clean clone of the same commit, d881a81, with ``build/`` linked to that folder. Make found every stage up to the GDS current and went on with the views, the whole sign-off run and the project's own checks. The first ``make final`` was started at an earlier commit and was stopped and started again at the ECO stage four times, while the ECO's route was being made to converge (r13 and below). Each restart reran the ECO stage from its start, and no stage before it changed, because no input of those stages changed after c7ccdb7.

Flow
----

.. list-table:: Stage figures (stage reports, ss_100C_1v60 unless named)
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 134
     - 40,481 standard cells and 7 SRAMs, none excluded
   * - floorplan
     - 28
     - 2,390.84 x 1,600.32 um
   * - placement
     - 374
     - 564 registers placed beside their SRAM pins, 350 SRAM input buffers, setup +0.341 ns
   * - clock tree
     - 279
     - setup +0.149 ns, hold +0.139 ns at ff, ``clk_samp`` 3.126 to 3.822 ns (skew 0.696 ns)
   * - global route
     - 1,398
     - no overflow, ``clk_samp`` 3.059 to 4.105 ns (skew 1.047 ns) before repair; 356 resized, 394 buffers, 89 hold buffers
   * - detailed route
     - 3,147
     - 18,902 markers after the first pass and 0 after the tenth; antenna nets 34, 2, 0 over two rounds
   * - ECO, ``func``
     - about 2,600
     - see below
   * - final
     - 95
     - setup +0.334 ns, hold +0.032 ns at ff (platform extraction rules), ``clk_samp`` 3.039 to 3.970 ns (skew 0.931 ns); 4 NPC gaps merged, all between an and2_0 and a decap_12

ECO
---

The ECO stage extracted the routed block with the kit's max, nominal and min rules and read it at ss, tt and ff:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup WNS at ss
     - +0.049 ns
     - +0.195 ns
   * - hold WNS at ss, tt, ff
     - +0.292, +0.034, 0.000 ns
     - +0.274, +0.102, +0.051 ns
   * - slew, capacitance and fanout lines (all corners)
     - 778
     - 42
   * - router markers, antenna nets
     - 0, 0
     - 0, 0

The repair changed 110 cells (262 nets to route). The whole block was then routed again from its guides (1,646 s, 18,597 markers after the first pass and 0 at the end) and one antenna round took 12 nets to 0 (507 s). The functional figures read again on the result are the same, since the shift session did not run (``ECO_MODES`` = ``func``).

During the restarts, the incremental route after the repair stopped with DRT-1231 on ``u_reg_port.coef_latched_im[6]/RESET_B`` each time (the router's pin access counts 4 pins without an access point in this block, as in r09's). After the register was moved by four rows and its nets lost their wires, the route went on and stuck at 1,394 markers, and with the trunk's double-width rule kept, at 1,954 (shorts on met1 to met4). The stage now routes the whole block after the repair.

Sign-off
--------

The sign-off run was cut short when the machine stopped, and the build folder went with it. The checks that had reported by then, read from their reports in the run's folder:

* Passed: lock, design, size, structure, bench (15 of 15 runs), crossings, grid, equiv, parasitics, macros, corners, placement, constrained, sdc, exceptions, mutants (29 of 30 and 17 of 20; survivors 15, 91, 106 and 107), gatesim, power and coverage. N/A with their reasons: rebuilt, frozen.
* Failed, each under a row of ``signoff/pending`` that the run still carried: antenna (0 nets, so the failure was the stale row), electrical (capacitance passed, a stale row; 42 slew pins over 1 ns at ss in both modes, worst ``place7613/A`` at 1.302 ns), slack (setup passed, a stale row; removal in ``shift`` at -0.512 ns at ss, -0.286 at tt and -0.199 at ff on 9 endpoints from ``rst_cfg_n``) and clocks (clock pin slew 479 ps at tt on ``u_corrector.read_address[1]/CLK``, 78 of 4,929 pins over 150 ps; port skew of ``clk_samp`` 0.513 ns against 0.5 on ``u_corrector.read_address_delay2[3]``, which had no row).
* Not reported before the stop: drc, lvs, routing, ir, rtl, goals, record, levels and faults, and none of the project's own checks ran. The hand-off views had been written and each was read back with a pass (at ss: the ADC capture window from -2.25 to 8.76 ns about the ``clk_samp`` edge at the pin, ``out_*`` valid 4.65 to 5.55 ns after it, register-port inputs with 1.81 ns of setup and 0.23 ns of hold, ``cfg_*`` outputs 2.51 to 3.42 ns).

What r14 decided: the ECO's functional session works on this placement with a full route, and the classes left are removal in ``shift`` (the shift session, left out by default), the slew pins that the session's own route leaves, and the clock tree. r15 runs the shift session by default and repairs slew in it as well.
