Pelite-DDC integration notes
============================

``pelite_ddc`` is delivered to the chip as a hard block. It is a flat layout of sky130 hd cells and seven SRAMs, routed on met1 to met4, with its supply straps on met5. The chip places it as a macro, joins its met5 grid to the block's supply pins, and times the demodulator and the register master against the block's timing models. Ports, registers and the access protocol are given in the interface notes (Pelite-DDC interface), and the arithmetic, clocking and floorplan in the specification (Pelite-DDC specification).

The block is not signed off yet. What is still open, and how it reaches the chip, is listed under Open items.

Outline and pins
----------------

The block is 2,390.84 x 1,600.32 um with its origin at the lower left corner, and it is placed unrotated (R0). Its abstract (``pelite_ddc.lef``) has CLASS BLOCK, obstructs li1 to met4 over the whole outline and leaves met5 free apart from the supply pins. The chip routes nothing over the block below met5.

Signal pins sit on the edges, on met2 along the north and south edges (0.14 x 0.485 um) and on met3 along the east and west edges (0.80 x 0.30 um). The abstract gives the place of each pin.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - stretch of the edge
   * - south
     - met2
     - ``clk_samp``, ``rst_samp_n``, ``adc_i``, ``adc_q``
     - x = 236.7 to 294.2 um
   * - east
     - met3
     - ``out_valid``, ``out_i``, ``out_q``
     - y = 589.9 to 655.2 um
   * - north
     - met2
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - x = 1,108.4 to 1,283.2 um
   * - west
     - met3
     - ``scan_en``, ``scan_mode``
     - y = 800.0 to 802.1 um
   * - west
     - met3
     - ``scan_out``
     - y = 1,157.0 to 1,171.3 um
   * - west
     - met3
     - ``scan_in``
     - y = 1,565.0 to 1,579.3 um

The layout (``pelite_ddc.gds``) has a label and a pin shape for each pin of the abstract, and its top cell spans the outline.

Supply
------

``VDD`` and ``VSS`` are pins on met5 only. Each is a set of 58 horizontal straps, 1.6 um wide and 27.2 um apart, that run from x = 10.12 to 2,380.50 um. The ``VSS`` straps start at y = 23.68 um and the ``VDD`` straps at y = 37.28 um. Below them the block has met4 vertical straps and met1 rails, and over the SRAMs the met5 straps land on the SRAMs' met4 rings.

The chip's met5 straps must land on these pins, at the same y positions and on the same nets. The usual way is to continue the chip's met5 grid across the block at the block's pitch and offset, since the chip has no access to met4 over the block.

The block's static IR drop (see Figures) was measured with the supply fed over all met5 pins. It is the block's share of the chip's budget of 3% per rail, and the chip's drop up to the met5 pins comes on top of it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
   * - ``clk_samp``
     - south edge, west end
     - 80 MHz (12.5 ns) from the ADC
     - tester clock, 20 MHz (50 ns)
   * - ``clk_cfg``
     - north edge
     - 40 MHz (25 ns), asynchronous to ``clk_samp``
     - the same tester clock

``clk_samp`` enters at the south-west corner, next to the ADC pins, and a designed trunk carries it to the registers and all seven SRAMs. Its insertion delay over all sinks is given under Figures. At ss it misses the specification's limits on insertion and skew, which is one of the open items.

The ADC launches its samples with the clock that it sends to the block, so the ADC's budget counts from the edge at the ``clk_samp`` pin. The capture registers see that edge one insertion delay later. The insertion therefore adds to the setup time left to the ADC, and on the hold side it must be covered by delay on the ADC inputs inside the block, which the flow's hold repair adds. The timing models turn both into a window at the pins, the range of times after an edge at which data launched by that edge may reach ``adc_i`` and ``adc_q`` (see Figures). The ADC's budget of 0 to 5.0 ns lies inside the window at every corner, with the least margin on the hold side at ff. Skew between the chip's routes of the ADC clock and of the ADC data must stay within those margins.

``clk_cfg`` enters on the north edge above the register port. Each crossing between the two clocks goes through a synchronizer or a register that the handshake holds stable (the specification's section Clocks, resets and modes), so the chip needs no relation between them in ``func``.

In ``shift`` both clock pins carry the one tester clock, and the two clocks are timed as a synchronous pair. One scan chain passes from the ``clk_samp`` flops into the ``clk_cfg`` flops, and the hold slack of that hop bounds the port skew. The chip must bring the tester clock to ``clk_cfg`` no later after ``clk_samp`` than the hop's hold slack at ff, the least of the three corners (see Figures). No chain passes the other way, so a later ``clk_samp`` is not bounded by the hop.

Resets
------

Both resets are active low and asynchronous at the pins, and each clock domain synchronizes the release. What each reset does, the widths and order that the chip's reset controller must give them, and when the first access after each is accepted are given in the interface notes (Pelite-DDC interface, Register port and Resets).

The timing models carry setup arcs from ``rst_samp_n`` to both clocks and from ``rst_cfg_n`` to ``clk_cfg``, which stand for the recovery checks inside. At the chip the reset pins are asynchronous inputs, as in the block's constraints. In ``shift`` the raw reset pins bypass the synchronizers and are timed as data against the tester clock.

Port budgets
------------

The block's constraints give the outside's share of each port path, and the block meets the rest. Sign-off's port budget check holds the block to these numbers (``signoff/pelite_ddc.limits.toml``). The ADC input counts from the ``clk_samp`` pin. The other budgets count from the block's mean clock arrival, which the constraints take from the register nearest the mean insertion delay of its clock. The chip's tree should therefore reach the demodulator's and the register master's flops at about the block's mean insertion delay.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - outside's share, max and min
     - counted from
     - owned outside
   * - ``adc_i``, ``adc_q``
     - ``func``
     - 5.0 ns, 0 ns
     - ``clk_samp`` edge at its pin
     - the ADC and the chip's routes to the pins
   * - ``out_i``, ``out_q``, ``out_valid``
     - ``func``
     - 6.25 ns, 0 ns
     - mean ``clk_samp`` arrival in the block
     - the demodulator's routes, setup and hold
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``func``
     - 11.0 ns, 0 ns
     - mean ``clk_cfg`` arrival in the block
     - the register master's launch and routes
   * - ``cfg_ack``, ``cfg_rdata``
     - ``func``
     - 11.0 ns, 0 ns
     - mean ``clk_cfg`` arrival in the block
     - the register master's routes, setup and hold
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out[6:0]``
     - ``func``
     - 2.5 ns, 0 ns
     - mean ``clk_samp`` arrival in the block
     - the chip's test access
   * - ``scan_out[7]``
     - ``func``
     - 5.0 ns, 0 ns
     - mean ``clk_cfg`` arrival in the block
     - the chip's test access
   * - ``rst_samp_n``, ``rst_cfg_n``
     - ``func``
     - at most 10 ns from the pin to each register, no hold check
     - the pin
     - the reset source
   * - all signal ports
     - ``shift``
     - 10.0 ns, 0 ns (20% of 50 ns)
     - mean arrival of each clock in the block
     - the tester and the chip's routes

In ``func`` the test pins ``scan_en`` and ``scan_mode`` are held at 0 by case analysis.

Timing models
-------------

There is one Liberty model for each sign-off corner (``pelite_ddc_ss_100C_1v60.lib``, ``pelite_ddc_tt_025C_1v80.lib`` and ``pelite_ddc_ff_n40C_1v95.lib``). Each is written by ``write_timing_model`` in a separate OpenROAD session, from the final database, the ``func`` constraints and the SPEF of that corner. With several corners loaded, a written model takes the slow corner's clock-to-output at the fast corner too, which would hide hold misses at the chip. ``clk_samp`` and ``clk_cfg`` are clock pins with minimum and maximum clock tree paths, which give the chip's tree the block's insertion delay. The data pins carry setup and hold checks, or clock-to-output arcs, against the clock of their interface.

The models hold the corner's delays without the block's derates or clock uncertainty, because ``write_timing_model`` leaves both out, and the chip applies its own. The inputs are driven ideally while the models are written, so that the chip's drivers are not counted twice. ``VDD`` and ``VSS`` appear as input pins without arcs and are left unconnected in a logical netlist.

We read the models with propagated clocks. With ideal clocks in a session of several corners, OpenSTA subtracts the slow model's clock tree path at every corner, so the fast corner's outputs come out earlier than the fast model gives them alone. The ``clk_samp`` clock tree paths at ss and ff end on SRAM clock pins as well, whose view is typical only, so they are estimates. The comment in each model says so.

Scan
----

The block has full scan in eight chains, balanced to within one flop, with no lockup latches.

.. list-table::
   :header-rows: 1

   * - pin
     - function
   * - ``scan_en``
     - 1 to shift the chains, also the test enable of the clock gates
   * - ``scan_mode``
     - 1 to bypass the reset synchronizers with the raw reset pins
   * - ``scan_in[7:0]``
     - chain inputs, chain n starts at ``scan_in[n]``
   * - ``scan_out[7:0]``
     - chain outputs, chain n ends at ``scan_out[n]``

Placement cuts the ``clk_samp`` flops by height into eight bands of equal count, one a chain. A chain runs east along the lower half of its band and back west along the upper half, up and down vertical strips of 100 um, so that it starts and ends within 100 um of the west edge, and its two pins are placed on that edge at the height of its first and last flops. The ``clk_cfg`` flops close chain 7, from east to west. Chains 0 to 6 hold ``clk_samp`` flops only. Chain 7 passes from ``clk_samp`` into the ``clk_cfg`` flops, so ``scan_out[7]`` belongs to ``clk_cfg``, and the hop goes from the later tree into the earlier one. No chain ends on the first stage of a synchronizer.

The scan shift simulation (``scripts/scan_shift.py``, run by ``make scan-shift``) traces each chain in a gate-level netlist and shifts a pattern through all eight in Icarus. It passed on the final netlist (see Figures). Only shift is timed as a test mode, and capture with ``scan_mode`` at 1 has no constraints of its own.

Cell list
---------

``scripts/cell_list.py`` derives the list of excluded cells from the installed hd Liberty at ss, tt and ff, by the rules of the specification (Pelite-DDC specification, Cell list). The list is delivered as ``dont_use.txt`` together with the script. It feeds synthesis and each repair step, and ``scripts/audit_cells.py`` audits each netlist written. The audit found no excluded cell in the netlists of synthesis, floorplan, placement, clock tree, routing, both ECO sessions and the final stage (r15), nor in either hand-off netlist.

Hand-off views
--------------

``make views`` writes the views from the final database (``build/final/pelite_ddc.odb``) into ``build/views``, and then reads each one back with the program that consumes it. Each read-back adds a result line per view to ``build/views/readback.txt``, which is kept only when all lines pass. ``make test-views`` applies each bad input in ``tests/cases/views_*`` to a copy of the views and requires each read-back of the spoiled view to fail on it.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - read back by
   * - ``pelite_ddc.gds``
     - layout, copied from the final stage
     - KLayout, against the abstract's outline, pins and layers
   * - ``pelite_ddc.lef``
     - abstract
     - OpenROAD, against the final database's pins, then placed in a small wrapper with its signal pins joined
   * - ``pelite_ddc.pg.v``
     - netlist of all instances, with supply connections
     - OpenSTA, which links it and counts its cells against ``pelite_ddc.v``
   * - ``pelite_ddc.v``
     - netlist without fill, decap and tap cells
     - OpenSTA, with a Liberty view for each cell at each corner
   * - ``pelite_ddc_max.spef``, ``pelite_ddc_nom.spef``, ``pelite_ddc_min.spef``
     - parasitics for ss, tt and ff, from the kit's max, nom and min extraction rules
     - OpenSTA on ``pelite_ddc.v``, which must annotate each driver that has a load
   * - ``pelite_ddc_<corner>.lib``
     - timing models
     - OpenROAD in the wrapper at three corners, with the clocks and the port arcs of the demodulator and the register port
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode
     - OpenSTA on ``pelite_ddc.v`` with the SPEF, with no object missing and the clocks at their periods
   * - ``cell_list.py``, ``dont_use.txt``
     - excluded cells and their generator
     - Python, which derives the list again, and OpenSTA, which finds each name in the hd Liberty and none in the netlists

The logical netlist leaves out the cells that have supply pins only, which are the fill, decap and tap cells. It keeps the antenna diodes, because their pins load the nets that the SPEF describes. The complete netlist is for the chip's LVS and for power-aware simulation. In each SPEF the drivers without parasitics drive no load. They are unused flop outputs, dummy loads of the clock tree and nets whose logic has no sink.

Both constraint files source the sign-off tool's ``sdc.tcl`` for their port budgets, so they are read where the ``signoff`` command is installed.

Figures
-------

The figures come from run r21, the release build (``make signoff`` from an empty build folder at commit 7d6c54b). Those marked as estimates rest on the SRAMs' Liberty view, which exists for the typical corner only and is used at every corner. The read-back figures come from ``make views`` in that build and are quoted from ``build/views/readback.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - source
   * - power on the bench's workload, tt
     - 114.8 mW, of which 63.6 mW in the SRAMs and 18.2 mW in the clock network (estimate)
     - sign-off's power check
   * - static IR drop inside the block
     - 0.045% of VDD (0.81 mV) and 0.043% of VSS (0.78 mV), static, with the supply fed over every met5 pin (estimate)
     - sign-off's ir check
   * - ``clk_samp`` insertion delay over all sinks, SRAM clock pins included
     - 3.221 to 4.062 ns at ss, 1.232 to 1.606 ns at ff (estimates)
     - ``make clock-report``
   * - ``clk_cfg`` insertion delay over all sinks
     - 1.678 to 1.697 ns at ss, 0.624 to 0.651 ns at ff
     - ``make clock-report``
   * - ADC data window at the pins, after the ``clk_samp`` edge at its pin
     - -2.15 to 8.94 ns at ss, -0.96 to 11.02 ns at tt, -0.70 to 11.55 ns at ff
     - ``make views`` read-back
   * - ``out_*`` after the ``clk_samp`` edge at its pin
     - 4.67 to 5.68 ns at ss, 2.53 to 3.07 ns at tt, 1.66 to 1.99 ns at ff
     - ``make views`` read-back
   * - register port inputs, against the ``clk_cfg`` edge at its pin
     - setup 1.79 ns and hold 0.23 ns at ss, setup 0.79 ns and hold 0.18 ns at tt, setup 0.48 ns and hold 0.12 ns at ff
     - ``make views`` read-back
   * - ``cfg_ack`` and ``cfg_rdata`` after the ``clk_cfg`` edge at its pin
     - 2.53 to 3.35 ns at ss, 1.35 to 1.80 ns at tt, 0.89 to 1.17 ns at ff
     - ``make views`` read-back
   * - hold slack of the scan hop from ``clk_samp`` into ``clk_cfg`` in ``shift``
     - 3.189 ns at ss, 1.705 ns at tt, 1.078 ns at ff
     - ``make views`` read-back
   * - scan chains
     - 8 chains of 616 to 617 flops (4,929 in all); each shifts a pattern through on the final netlist
     - ``make scan-shift``

Open items
----------

The r21 sign-off run printed SIGNOFF OPEN (27 checks passed, clocks and electrical open). The misses below have rows in ``signoff/pending``, and they are all inside the block.

.. list-table::
   :header-rows: 1

   * - pending row
     - figure (r21)
     - what changes for the chip
   * - ``pelite_ddc:electrical:slew/*``
     - 35 pins over 1 ns at ss, worst 4.237 ns, on six signal nets
     - nothing at the ports
   * - ``pelite_ddc:clocks:slew/*``
     - 398 ps on one clock pin at tt, 83 of 4,929 pins over 150 ps
     - nothing at the ports
   * - ``clock_insertion``, ``clock_skew``
     - 4.062 ns and 0.841 ns at ss, against 3.5 ns and 0.7 ns
     - the ADC window above already contains the measured insertion, and the timing models carry the tree's own paths

The views behind these notes were written from the r21 database after both ECO sessions. A later repair will change the timing models and the figures above.
