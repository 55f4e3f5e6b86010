r07: spread placement and the first converged detailed route
============================================================

r04's detailed route did not converge: 29,195 markers after three passes of 14 minutes, mostly met1 shorts in the middle channel, where a placement density of 0.60 packed nearly all logic. The global router had been given only 0.3 of met1 and met2 as reserve, because 0.45 and 0.35 overflowed there. We read the cause as local density, not the router's settings, so three placements were compared at global route before any detailed route. Each was placed by ``make place`` from the r04 scripts with only the density changed, on the same synthesized netlist, and judged by a global route of the placed database without a clock tree.

.. list-table:: Placement and global route, without a clock tree
   :header-rows: 1

   * - placement
     - setup WNS at placement (ns)
     - reserves met1 to met4
     - overflow
     - wire length (m)
   * - density 0.45
     - +0.944
     - 0.6, 0.45, 0.2, 0.15
     - not cleared after 39 extra iterations, stopped
     - not reached
   * - density 0.45
     - +0.944
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - 2.68
   * - density 0.40
     - +0.741
     - 0.6, 0.45, 0.2, 0.15
     - 0
     - 2.92
   * - density 0.50, routability-driven
     - +0.321
     - 0.6, 0.45, 0.2, 0.15
     - 0
     - 2.84

We took density 0.40 with reserves of 0.6, 0.45, 0.2 and 0.15, the combination that leaves the detailed router most room on met1 and met2, at a setup margin that still covers the tree. The placed picture shows the logic spread from the middle channel into the west strip and the strips above and below both SRAM rows.

That placement was then taken through the r04 clock tree (the tree builder alone) and the routing scripts, on a scratch copy at 8 threads. Global routing had no overflow (25.6% usage). Repair on the global-route parasitics fixed 403 slew and 15 capacitance misses with 270 buffers and 303 resized cells, and antenna repair before detailed routing took 156 s. Detailed routing converged, at about 5 minutes a pass:

::

    [INFO DRT-0199]   Number of violations = 18298.
    [INFO DRT-0199]   Number of violations = 6955.
    [INFO DRT-0199]   Number of violations = 6498.
    ...
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 0.

check_antennas then found 61 nets over the ratio, 14 after one round of repair and detailed routing, and 5 after a second. All five were SRAM inputs (``din0`` and ``addr0`` of the forward bank 0 and the real coefficient SRAM), whose LEF copy gives a gate area of 0.06 um2, so that a diode from each round covers only part of a long net. The stage then stopped at the fill, because check_placement reported 17 tie cells beside the SRAMs whose one-site padding the fill cells had taken, and the routed database was lost with it.

Fixes in the flow:

* Routing is split into two stages, ``groute`` (global route, repair on its parasitics, antenna repair) and ``route`` (detailed route, antenna rounds, fill), each with its own database, so a failure in detailed routing restarts from the global route. ``route`` also writes ``detailed.odb`` before the fill.
* Up to four rounds of antenna repair and detailed routing after the first detailed route, in place of two.
* The tie cells' padding is taken off before the fill. Fill cells have no nitride poly cut, so they may abut a tie cell (sign-off's DRC checks npc.2 either way).

Global and detailed routing were then run again with those fixes. Four antenna rounds left 61, 14, 5, 3 and 2 nets, all of them SRAM inputs, and the stage went on to the final database and the GDS. Sign-off's layout and deck checks on that scratch GDS (``--only`` with every check but the bench, coverage and mutants) passed placement, macros, grid, routing (no marker), ir, drc (3 of 3, 2,652 s) and lvs (10 of 10, 1,346 s), and failed antenna (the 2 nets), slack, clocks and electrical, which follow from the clock tree below.

The clock tree of this experiment was the tree builder's, with 2.8 to 5.8 ns of insertion at ss on global-route parasitics, so its timing after routing decides nothing and is not reported here.
