r15: release build and release 1.0
==================================

``make signoff`` ran once in a clean clone of commit c73aa86, with ``build/`` linked to an empty folder under ``/var/cache``, on a machine with 15 cores. It built every stage from synthesis to the GDS, the ECO stage with both sessions included, wrote the hand-off views and read each one back, ran the whole sign-off and then the project's own checks. While it ran, ``make`` was held once, from the start of the views stage (whose first step went on) for 16 minutes, while a sign-off run of the clocks, electrical, slack and antenna checks alone read the final database (with its own ``--out``); the clone was then brought forward to fce6e7b, whose changes since c73aa86 are ``signoff/pending`` and files under ``doc/`` and ``runs/``, none of which a stage reads; sign-off read the pending rows of fce6e7b. Release 1.0 is the tag ``v1.0``, on a later commit of the same branch whose stage inputs equal c73aa86's and whose pending rows are the ones that sign-off read.

A second clone of c73aa86 ran the same stages alongside, with ``ECO_MODES=func``, and was stopped in its ECO stage. Its figures before the ECO equal r14's to the last digit (setup +0.049 ns, 778 electrical lines), and r15's do not (+0.088 ns, 780): the two clock tree databases already differ in content though their reports agree, and the global route stage then mirrored 18,290 cells in one and 18,291 in the other and gave different diodes to different nets. The stages are repeatable in their reports up to the tree and close after it, not bit for bit, at a fixed thread count on this machine.

Flow
----

.. list-table:: Stage figures (stage reports, ss_100C_1v60 unless named)
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - 76
     - 40,481 standard cells and 7 SRAMs, none excluded
   * - floorplan
     - 18
     - 2,390.84 x 1,600.32 um
   * - placement
     - 284
     - 564 registers beside their SRAM pins, 350 SRAM input buffers, setup +0.34 ns
   * - clock tree
     - 284
     - setup +0.149 ns, hold +0.139 ns at ff, ``clk_samp`` 3.126 to 3.822 ns (skew 0.696 ns)
   * - global route
     - 1,166
     - no overflow; ``clk_samp`` 3.059 to 4.105 ns (skew 1.047 ns) before repair; 356 resized, 394 buffers, 89 hold buffers, setup +0.069 ns after repair
   * - detailed route
     - 2,841
     - 18,917 markers after the first pass and 0 after the twelfth; antenna nets 31, 1, 0 over two rounds
   * - ECO
     - 4,911
     - both sessions, below
   * - final
     - 143
     - setup +0.301 ns, hold +0.038 ns at ff (platform extraction rules), ``clk_samp`` 3.043 to 3.981 ns (skew 0.939 ns)

Stage times are wall clock at 4 threads (8 for detailed routing and the ECO), with the second clone and scratch runs sharing the machine until about 12:10 (UTC).

ECO
---

Each session extracted the block with the kit's max, nominal and min rules and read it at ss, tt and ff.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after ``func``
     - after ``shift``
   * - setup WNS at ss (``func``)
     - +0.088 ns
     - +0.099 ns
     - +0.129 ns
   * - hold WNS at ss, tt, ff (``func``)
     - +0.301, +0.032, 0.000 ns
     - +0.271, +0.098, +0.043 ns
     - +0.342, +0.154, +0.082 ns
   * - hold and removal WNS at ss, tt, ff (``shift``)
     - -0.504, -0.285, -0.200 ns
     - not read
     - +0.342, +0.154, +0.082 ns
   * - slew, capacitance and fanout lines
     - 780
     - 36
     - 31
   * - router markers, antenna nets after the session
     - 0, 0
     - 0, 0
     - 0, 0

The functional session changed 105 cells (252 nets to route) and the shift session 23 (63 nets; 19 resized and 1 buffer for slew, 3 hold buffers for the removal at the ``clk_cfg`` reset synchronizer). Each routed the whole block again (1,467 and 1,580 s) and needed one antenna round (14 and 6 nets to 0). The 31 lines left are on ``clk_samp`` feeder nets, which the design repair leaves to the tree (their delay buffers' inputs and the diodes on them, up to 1.06 ns), and on a few long signal nets behind the repair's own wire buffers. The cell-list audit passed on both sessions' netlists.

Sign-off
--------

The sign-off run spent 2,691 s in drc and 1,519 s in lvs. Its lines, as printed (``build/signoff.txt``):

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        15 of 15 items passed, 50 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  crossings    9 of 9 items passed, 138 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 168 s
    OPEN  electrical   17 of 19 items passed, 169 s
    PASS  slack        48 of 48 items passed, 180 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  macros       7 of 7 items passed, 183 s
    PASS  antenna      1 of 1 items passed, 208 s
    PASS  corners      12 of 12 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 268 s
    PASS  exceptions   3 of 3 items passed, 287 s
    OPEN  clocks       13 of 16 items passed, 288 s
    PASS  constrained  19 of 19 items passed, 288 s
    PASS  sdc          21 of 21 items passed, 291 s
    PASS  gatesim      22 of 22 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 349 s
    PASS  placement    4 of 4 items passed, 443 s
    PASS  power        4 of 4 items passed, 447 s
    PASS  routing      6 of 6 items passed, 569 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  rtl          6 of 6 items passed, 845 s
    PASS  lvs          10 of 10 items passed, 1519 s
    PASS  drc          3 of 3 items passed, 2691 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pelite_ddc (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The open items and their rows:

* electrical: 31 pins over 1 ns at ss in both modes, worst 1.063 ns on ``ANTENNA_3942/DIODE`` (on the feeder net ``clk_samp_column2_feed1_2_clock``).
* clocks: port skew of ``clk_samp`` 0.508 ns against 0.5 on ``u_corrector.read_address_delay2[3]`` (4.110 ns against a mean of 3.602 ns); clock pin slew 480 ps at tt on ``u_corrector.read_address[1]``, 69 of 4,929 pins over 150 ps, in both modes.

Other figures from the run's report: setup slack +0.127 ns at ss, hold slack +0.081 ns at ff, power 114.7 mW at tt on the bench's workload (63.6 mW in the SRAMs), static IR drop 0.045% on VDD and 0.043% on VSS, 0 DRC markers, LVS over 253,716 instances, 46,420 nets and 156 ports with no fault, coverage 99.81% of lines and 99.35% of branches, mutants 29 of 30 and 17 of 20 (survivors 15, 91, 106, 107), 2.32 m of wire with 357,238 vias. ``--record`` wrote its figures to ``runs/signoff.csv``.

Own checks
----------

``make signoff-checks`` ran after sign-off in the same build and counted one failure, the clock report:

* cell-list audit: PASS on the netlists of synthesis (40,481 cells), floorplan, placement, clock tree, route, both ECO sessions and final, and on both hand-off netlists.
* scan shift: PASS, 8 chains of 616 to 617 flops, chain 7 from ``clk_samp`` into ``clk_cfg``, each shifting its pattern through on the final netlist (1,275 shift cycles, 92 s).
* four-state reset run: PASS on the RTL and on the final netlist, 6,000 ``clk_samp`` cycles and 9,000 output checks each; on the netlist ``scan_out`` reads unknown at 8,319 of the checks, which the bench leaves unchecked there (``+scan_out_free``), since in the netlist ``scan_out`` comes from the last flop of a chain, a register without reset.
* gated clocks: PASS, 11 of 11 bench runs on the RTL.
* clock report: FAIL, ``clk_samp`` insertion 4.277 ns at ss over all 4,892 sinks (latest ``u_fft_fwd.u_bank1.u_macro/clk0``), skew 1.083 ns; 4.180 ns and 0.985 ns over the flops alone; 1.720 ns and 0.435 ns at ff. ``clk_cfg``: 1.683 to 1.701 ns at ss.
* floorplan check: PASS, 154 signal pins on their edges, chains of 617 and 616 flops.

``make test-views`` ran once more on this build after sign-off and passed: each bad input in ``tests/cases/views_*`` made its read-back fail (7 min 18 s).

Views
-----

``make views`` wrote the views from the final database. The read-back lines (``build/views/readback.txt``):

.. code-block:: text

    pelite_ddc.lef: PASS 2390.84 x 1600.32 um, 154 signal pins on met2 and met3 at the edges and VDD and VSS on met5 (58 and 58 straps), as in the final database; met1 to met4 obstructed, met5 free; 154 pins joined in a wrapper of 2590.84 x 1800.32 um
    pelite_ddc_ss_100C_1v60.lib: PASS clocks clk_samp and clk_cfg; ADC data may reach the pins -2.25 to 8.76 ns after the clk_samp edge; out_* 4.65 to 5.54 ns after it; register port inputs need 1.81 ns of setup and 0.24 ns of hold at the pins, cfg_ack and cfg_rdata 2.52 to 3.43 ns after clk_cfg
    pelite_ddc_tt_025C_1v80.lib: PASS clocks clk_samp and clk_cfg; ADC data may reach the pins -1.01 to 10.94 ns after the clk_samp edge; out_* 2.52 to 2.98 ns after it; register port inputs need 0.79 ns of setup and 0.18 ns of hold at the pins, cfg_ack and cfg_rdata 1.34 to 1.82 ns after clk_cfg
    pelite_ddc_ff_n40C_1v95.lib: PASS clocks clk_samp and clk_cfg; ADC data may reach the pins -0.73 to 11.49 ns after the clk_samp edge; out_* 1.66 to 1.94 ns after it; register port inputs need 0.48 ns of setup and 0.12 ns of hold at the pins, cfg_ack and cfg_rdata 0.89 to 1.19 ns after clk_cfg
    pelite_ddc.pg.v: PASS OpenSTA links 253,716 instances, 202,329 of them fill, decap and tap cells (black boxes for fill and tap) and the other 51,387 as in pelite_ddc.v
    pelite_ddc.v: PASS OpenSTA links 51,387 instances with a Liberty view at every corner, 5,926 antenna diodes among them, no fill, decap or tap cell
    dont_use.txt: PASS 139 cells, each one in the hd Liberty at ss, tt and ff, none of them in pelite_ddc.pg.v or pelite_ddc.v
    pelite_ddc_max.spef: PASS every driver with a load annotated at ss_100C_1v60; 1,720 drivers without a load have none
    pelite_ddc_nom.spef: PASS every driver with a load annotated at tt_025C_1v80; 1,720 drivers without a load have none
    pelite_ddc_min.spef: PASS every driver with a load annotated at ff_n40C_1v95; 1,720 drivers without a load have none
    func.sdc: PASS every object found, clk_samp at 12.5 ns and clk_cfg at 25 ns; worst setup slack 0.129 ns at ss, worst hold slack 0.082 ns over ss, tt and ff, reported here and judged by sign-off
    shift.sdc: PASS every object found, clk_samp and clk_cfg at 50 ns; hold slack of the scan hop from clk_samp into clk_cfg (at u_reg_port.u_cfg_reset.stage1$_DFF_PN0_/SCD) 4.024 ns at ss_100C_1v60, 2.154 ns at tt_025C_1v80, 1.396 ns at ff_n40C_1v95
    pelite_ddc.gds: PASS top cell pelite_ddc spans 2390.84 x 1600.32 um as the abstract's SIZE; 156 of 156 abstract pins labelled and drawn on their layers inside their rectangles
    cell_list.py: PASS derives dont_use.txt again from the installed Liberty, line for line

Not run
-------

* Sign-off with ``--release``, which fails while any item is open.
* The clock tree changes of r16, which are not in the flow.
* A gate-level run of the gated clock check.
* CI runs the flow through placement only, so this build is the only run of the later stages at this commit. ``.ci/run`` passed at c73aa86 with an empty home folder (14 passed, 0 failed, in 21 minutes).
