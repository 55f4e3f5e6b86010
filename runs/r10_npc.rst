r10: NPC gaps merged in the GDS stage
=====================================

The drc check of r09 found one npc.2 marker, where an o21ai_0 abuts an and2_0. The GDS stage now merges every NPC gap under 0.27 um in the top cell (the specification's Layout section). We rebuilt only the GDS of r09, from its final DEF and unchanged database, with the flow at commit 2b48714, by running the two commands of the Makefile's GDS rule by hand. Sign-off's drc and lvs were then run on that GDS, side by side at ``-j 2`` and ``-j 1``.

Masters found
-------------

``scripts/npc_edges.py`` read the kit's hd cell GDS and the merged cell LEF: 441 LEF macros, 440 of them with a layout and 428 with NPC. Most cells carry an NPC strip from y = 0.975 to 1.345 um that runs to both side edges and merges with the neighbour's. Two masters hold NPC inside a side edge by less than 0.27 um:

.. list-table:: Set-back NPC edges (``build/final/npc_edges.tsv``)
   :header-rows: 1

   * - master
     - edge
     - set back (um)
     - height (um)
     - masters whose NPC reaches the shared edge there
   * - and2_0
     - left
     - 0.160
     - 1.345 to 1.900
     - 66, among them o21ai_0, o21ai_1, a21boi_0, a32oi_1, a222oi_1, sdfrbp_1 and the decap cells
   * - conb_1
     - left and right
     - 0.255
     - 0.135 to 0.905
     - 5: a2111oi_0, a21boi_0, a21boi_2, and3_1, o21ai_0
   * - conb_1
     - left and right
     - 0.255
     - 1.810 to 2.520
     - none

The layout holds 70 and2_0 and 38 conb_1 instances.

GDS stage
---------

::

    gds: NPC gap at (1898.420, 1366.785) um, 0.160 x 0.360 um, filled between _55036_ (sky130_fd_sc_hd__and2_0), _55115_ (sky130_fd_sc_hd__o21ai_0)
    gds: NPC gaps between sky130_fd_sc_hd__and2_0 and sky130_fd_sc_hd__o21ai_0: 1
    gds: NPC gaps under 0.27 um filled in pelite_ddc: 1
    gds: 160577 mcon cuts on signal nets
    gds: 160242 via cuts on signal nets
    gds: 29681 via2 cuts on signal nets
    gds: 6431 via3 cuts on signal nets
    gds: wrote build/final/pelite_ddc.gds, 327 cells

The one gap is the place of r09's marker. An XOR of the top cell's shapes on every layer against r09's GDS finds only that box on 95/20, and both files hold the same 327 cells and 710,422 instances in the top cell.

Sign-off
--------

r09, whole run:

::

    FAIL  drc          3 of 4 items passed, 2382 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1898.50, 1367.06) in pelite_ddc
    PASS  lvs (1,088 s)

r10, ``signoff run signoff/pelite_ddc.toml --only drc -j 2 --out build/so_drc`` and ``--only lvs -j 1 --out build/so_lvs``:

::

    FAIL  drc          3 of 4 items passed, 1841 s
            fail pending/rule/npc.2: nothing fails under the pending row pelite_ddc:drc:rule/npc.2: remove the row
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 808 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)

The deck ran its 236 rules and wrote no marker (``drc_violations`` = 0). The drc check fails only on the npc.2 row of ``signoff/pending``, which must now be removed. LVS reports no device or device layer outside the netlist's cells, so the added NPC shape is accepted in the top cell.

Bad inputs
----------

Each step stops on a layer number that matches nothing, and the table step also stops on a LEF whose macros have no layout (``tests/cases/npc_edges_no_layout.lef``):

::

    npc_edges: FAIL no layer 95/21 in /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
    npc_edges: FAIL no macro of tests/cases/npc_edges_no_layout.lef has a layout in /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
    gds: FAIL no layer 95/21 in the streamed layout

All three exit with status 1. The commands were ``$PYTHON_EXE scripts/npc_edges.py --gds <kit cell GDS> --lef <merged cell LEF or the case> [--layer 95/21] --out <table>`` and the GDS rule's command with ``--npc-layer 95/21``.

Not run in this record: the other sign-off checks, since nothing but the GDS changed, and ``make final`` from the routed database.
