r08: designed clock trunk in the flow
=====================================

r04 (the tree builder alone) and r05 (a first trunk on a scratch copy) missed the ``clk_samp`` limits at ss. The trunk is now ``flow/clock_trunk.tcl``, sourced by the clock-tree stage in place of the plain tree builder:

* A clkbuf_16 root at the ``clk_samp`` pin, and one feeder per region (the west strip and each SRAM column) beside it. A far region gets repeaters on its way, up the west strip and along the middle channel.
* The last feeder stage of a region is split into drivers side by side, each with its own wire to a run of branches, until none drives more than 0.45 pF. The wire of each run is counted in that load.
* Ungated flops join taps of their own unit, in parts of at most 112 sinks, so that a part's tree root drives at most eight leaves. A large clock-gated group gets clkbuf_16 roots beside its gate, each driving the taps of at most four parts.
* Sinks are grouped by zone (west strip, south strip, middle channel, north strip) before they are split, so that no tree net has sinks on both sides of an SRAM row.
* The tree builder runs below the taps and behind the gates, clusters of 30 sinks within 100 um. Each tap buffer is then removed, since the tree builder puts a root of its own beside it.
* Each SRAM clock pin gets a clkbuf_8 at the macro's edge on the channel side, fed from its region's feeder.
* Balancing adds clkbuf_4 steps at the input of early branches and then of early leaf drivers, measured at the 463 leaf-driver outputs with the clock report's own measure (late rising arrival at ss).
* The trunk nets get a non-default rule of double width and spacing on met3 and met4.

.. list-table:: ``clk_samp`` at ss_100C_1v60 after the clock-tree stage, placement parasitics
   :header-rows: 1

   * - tree
     - placement
     - insertion (ns)
     - skew (ns)
     - setup WNS (ns)
     - hold WNS at ff (ns)
     - stage time (s)
   * - tree builder alone (r04)
     - density 0.60
     - 4.636 to 5.884
     - 1.249
     - +0.697
     - +0.137
     - 222
   * - first trunk (r05)
     - density 0.60
     - 3.12 to 4.34
     - 1.22
     - +0.195
     - +0.138
     - 
   * - split feeders, taps by unit, SRAM buffers, balancing
     - density 0.60
     - 3.591 to 3.916
     - 0.325
     - +0.210
     - +0.139
     - 1,352
   * - feeder load counted per run, parts of 112, four parts a gate root, fast balancing
     - density 0.40
     - 3.027 to 3.426
     - 0.399
     - +0.315
     - +0.138
     - 305

Insertion and skew in this table are from ``make clock-report`` over every flop and SRAM clock pin. The last row met both limits with placement parasitics, but the global route gave a different picture. The stage's own report (``report_stage``, from the clock pin through the port driver model) read 2.624 to 4.698 ns and a skew of 2.075 ns at ss, and the setup and hold repair on those parasitics left -0.94 ns of hold. The latest sinks were ``u_corrector.write_data_im``:

::

    11    1.071    0.653    0.615    3.622 ^ clkbuf_3_7_0_u_corrector.port_clk/X (sky130_fd_sc_hd__clkbuf_16)
                   4.858    2.537    6.159 ^ u_corrector.write_data_im[20]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)

The same net carried 0.131 pF with placement parasitics. Its driver sat in the middle channel and its ten flops in the north strip, next to the inverse banks' write pins, with an SRAM between them. The SRAMs block met1 to met3, so the router took the net round them, with 243 route guides. Grouping sinks by zone before they are split took every such net out of the tree. The same check at global route, on a scratch copy:

.. list-table:: ``clk_samp`` at global route (stage report, ss)
   :header-rows: 1

   * - tree
     - insertion (ns)
     - skew (ns)
     - setup WNS (ns)
     - hold WNS at ff (ns)
   * - without zones
     - 2.724 to 5.866
     - 3.142
     - -1.504
     - -2.160
   * - with zones
     - 2.719 to 3.324
     - 0.605
     - -0.010
     - +0.066

Global routing in the flow then overflowed by one track on 59 met3 and met4 edges at reserves of 0.2 and 0.15 there, since the trunk's double-width nets take those layers, and routed with none at 0.1 on both (r09). After detailed routing and extraction the clock report gives 2.786 to 3.647 ns at ss (skew 0.861 ns) and 1.083 to 1.471 ns at ff (r09), so routing added about 0.2 ns to the latest sinks and the tree misses both limits at ss by about 0.15 ns. The latest sinks are the register port's configuration registers (``u_reg_port.nco_word``). The trunk has no clock slew target yet, and sign-off's clocks check finds 76 clock pins over 150 ps at tt. These are the next changes to the tree: a slew target for the feeders and the tree builder, and a margin for routing in the balance step.
