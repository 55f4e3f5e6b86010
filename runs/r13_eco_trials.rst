r13: ECO stage trials
=====================

The ECO stage repairs the routed block on its extracted wires, in ``func`` and then in ``shift`` (the specification's Placement and routing section). We tried it twice before the closure build: on r09's routed database, and on a scratch build of the new placement (SRAM registers at their pins, SRAM input buffers and the 800 um wire limit) routed with the committed route stage. Both ran the stage's scripts by hand or through ``make eco`` in a scratch build folder, at 6 and 8 threads.

Findings on r09's database
--------------------------

The extraction with the kit's max rules read what sign-off read:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, r09
     - ECO extraction
   * - setup WNS at ss
     - -0.732 ns
     - -0.730 ns
   * - removal in ``shift`` at ss, ``rst_cfg_n`` to ``u_cfg_reset``
     - -0.611 ns
     - -0.63 ns
   * - slew, capacitance and fanout lines
     - 1,414 and 11 pins
     - 1,425 lines

* The functional repair resized 155 cells and added 30 buffers on 131 nets for slew and capacitance, resized one cell on the NCO path (setup -0.165 to +0.202 ns by the repair's own count), and added 2 hold buffers.
* ``remove_fillers`` takes only the spacer cells, so the decaps of the fill stayed and legalization failed on 101 cells (DPL-0036). The stage now removes every fill master.
* Extraction in the repair session dropped the router's patches (seen in an earlier final stage), so extraction runs in sessions of its own and the repair reads its SPEF.
* The first antenna round stopped with a heap underflow in the global router (GRT-0183), after it took the double-width rule off a trunk net. With the rule taken off every net in the ECO session, the route converged (4,125 markers to 0 in 7 passes, 780 s) and the antenna rounds went 10 nets, 1 net.
* In a session of its own with ``constraints/shift.sdc``, ``repair_timing -hold`` took the removal at ``u_cfg_reset`` from -0.63 to +0.43 ns at ss with 3 buffers. With the functional constraints loaded first, the reset pins' false hold paths hide those checks, which is why each mode has its own session.

Findings on the scratch build
-----------------------------

The route stage ended with 0 markers and 0 antenna nets after three rounds (3,550 s). The extraction then read setup -0.128 ns and hold -0.261 ns at ss (scan paths into the register port) and 926 slew, capacitance and fanout lines. The repair changed 131 cells, among them 17 hold buffers.

The detailed route after the repair stopped in its third pass with DRT-1231 on ``u_reg_port.coef_latched_im[15]/RESET_B``, a pin that the repair had not touched, on a reset net (``net7463``) that it had not touched either. No cell within 20 um across and 6 um up or down of that flop had been added, resized or moved. Removing that net's wire and routing again, as the sign-off tool's notes on ECOs advise, went on without the error but stuck at 220 markers for 60 passes; with a site kept free beside every repaired cell it stuck at 205. We have not found the cause. The stage therefore caps the route at 20 passes, and a repair whose route is not clean is rejected: the stage passes its input database on and writes so in ``build/eco/summary.rpt`` and ``rejected.txt``. The closure build (r14) shows whether that happened there.

Not run: the ``shift`` session on the scratch build, and sign-off on either trial.
