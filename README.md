# Pelite-DDC

Pelite-DDC is the digital downconverter and blind I/Q image corrector of a satellite ground-terminal demodulator. It takes 12-bit I and Q at 80 MS/s, mixes the wanted channel to zero with an NCO, decimates by 8 to 10 MS/s, and removes the frequency-dependent I/Q image per FFT bin with a widely linear corrector that adapts blindly, on 256-point overlap-save frames. The block is one flat level, `pelite_ddc`, on sky130 hd cells less an excluded list, with seven 256x32 SRAMs, at 80 MHz.

![Routed layout, run r21](runs/r21_final.png)

**Status: not signed off.** The run of record is still r21 (release 1.1, tag `v1.1`, commit 7d6c54b), which printed **SIGNOFF OPEN: 27 checks passed, clocks and electrical open**, and the table below comes from it. Release 1.0 (tag `v1.0`) was r15. Two closure builds have followed. r22 (commit 7335414) met the electrical row but missed setup at ss by 0.645 ns and grew the `clk_samp` skew, both from congestion below the forward bank in column 1. r23e (commit 3ea2a19, the flow at the head of `main` less its last ECO change) added soft placement bands along the SRAMs' write ports and moved the functional ECO session last. Its sign-off met setup at ss (+0.352 ns) and the electrical row, but found 19 `clk_samp` feeder nets open after the ECO's incremental routes, 2 hold endpoints short by 3.6 ps at ff, a port skew of 0.568 ns against 0.5 ns and clock pin slew of 305 ps on 97 pins, so it is not a release (`runs/r23_closure.rst`). The ECO at the head of `main` (commit 67433b8) routes the whole block again in each session, as r22 did, with the shift session first. r23f ran that ECO on r23e's routed database, whose stages up to the route have the same inputs as the head of `main`, and then its final stage, views and sign-off: no opens, setup +0.265 ns at ss, hold +0.052 ns at ff, port skew met, electrical met, DRC and LVS clean, with clock pin slew (306 ps on 86 pins) the one sign-off miss besides a setup row that its pending list still held. r23f is a study on r23e's database and not a build from an empty folder, so it is not a release either. `signoff/pending` lists r23f's misses.

## Targets and results

Every result below comes from r21 (commit 7d6c54b) unless the run column says otherwise. The SRAMs have a typical Liberty view only, so every timing, power and IR figure that passes through them is an estimate.

| target | limit | result | run |
| --- | --- | --- | --- |
| bench, bit exact against the model | every run passes | sign-off's bench check passes 15 of 15 items on the RTL; the gate-level runs pass on the synthesized and final netlists | r21 |
| throughput | at most 1,536 cycles per frame | 1,536 (`bench_frame_cycles`) | r21 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; survivor 15 fails the gated clock check (r12), which runs outside sign-off | r21 |
| coverage | 90% lines and branches | 99.81% of lines (1,554 of 1,557) and 99.35% of branches (1,069 of 1,076) | r21 |
| setup at ss_100C_1v60, 80 MHz and 40 MHz | slack at least 0 | met: +0.262 ns in sign-off (+0.264 ns in the ECO's extraction) | r21 |
| hold at ss, tt and ff, both modes | slack at least 0 | met: +0.075 ns in sign-off (+0.079 ns at ff in the ECO's extraction) | r21 |
| removal in `shift` | slack at least 0 | met in sign-off; the ECO's shift session took it from -0.523 ns to +0.367 ns at ss | r21 |
| `clk_samp` insertion delay and skew at ss | 3.5 ns, 0.7 ns | **4.062 ns and 0.841 ns over all sinks (missed)**; best insertion 3.647 ns in r09; the skew is the best so far | r21 |
| clock pin slew (sign-off's clocks check) | 150 ps at tt | **398 ps, 83 of 4,929 pins over (missed)** | r21 |
| port budgets and skew at the port registers | the specification's | met in both modes | r21 |
| slew and capacitance | Liberty's and the SDC's | capacitance met; **35 slew pins over 1 ns at ss on six signal nets, worst 4.237 ns (missed)**; fewest 31 pins in r15 (worst 1.063 ns) | r21 |
| cell count | planned 40,000, ceiling 80,000 | 40,481 standard cells and 7 SRAMs synthesized | r21 |
| outline | 3:2 at 46% starting utilization | 2,390.84 x 1,600.32 um, 46.1% | r21 |
| pins by edge, macro orientation, keep-outs, chains | per the specification | `check_floorplan.tcl` passes on the final database (154 pins on their edges, chains of 616 and 617 flops) | r21 |
| excluded cells in every netlist | 0 | 0 in synthesis, floorplan, placement, clock tree, route, both ECO sessions, final and both hand-off netlists | r21 |
| equivalence, RTL match, structure, crossings | pass | pass on the final netlist | r21 |
| scan | 8 chains balanced within one flop | 8 chains of 616 to 617 flops, each starting and ending at the west edge; each shifts a pattern through on the final netlist (`make scan-shift`) | r21 |
| four-state reset run | no unknown control output | passes on the RTL and on the final netlist, 6,000 `clk_samp` cycles each, 9,000 output checks | r21 |
| gated clocks | quiet while their unit is idle | 11 of 11 bench runs pass on the RTL (`make gated-clock`); no netlist run is claimed (r12) | r21 |
| routing | met1 to met4, no marker | no overflow; 0 router markers after the route and after each ECO session | r21 |
| antenna | no violation | 0 nets | r21 |
| static IR drop | at most 3% per rail | 0.045% on VDD and 0.043% on VSS (0.81 mV), static, fed over every met5 pin (estimate) | r21 |
| DRC, LVS | clean | DRC: no marker from the kit's KLayout deck (236 rules; density and the SRAMs' insides not checked); LVS: 252,089 instances, 46,581 nets and 156 ports compared, no fault | r21 |

## RTL freeze

The RTL is frozen at commit 53c95b4, the last change to `rtl/` and `design.json`. The runs since have asked for no RTL change. The synthesized netlist has 40,488 cells (40,481 standard cells and 7 SRAMs) and 319,105 um2 of standard cells (351,448 um2 with scan flops, at the floorplan), and the SRAMs take 1,334,988 um2. The die is 2,390.84 x 1,600.32 um (3,826,109 um2), with a core of 2,370.38 x 1,577.60 um, which gives 46.1% starting utilization at 3:2. The specification's RTL freeze section gives the same figures with their sources.

## Open items

- r21 left 35 pins over the 1 ns slew limit at ss on six signal nets, most of them detoured round an SRAM. The ECO's long-net step, which buffers a net along its routed path or moves its repair buffer to its loads' side, met the electrical row in r22 and r23e (0 slew pins).
- The `clk_samp` tree misses its limits at ss: 4.062 ns insertion and 0.841 ns skew over all sinks in r21 (4.233 and 0.898 ns on the kit's max RC, the measure since r22), 4.751 and 1.373 ns in r22. In r23e the clock report read 4.218 ns and 1.274 ns, but 19 open feeder nets make that figure no measure of the tree. r23f read 3.243 to 4.199 ns (skew 0.956 ns). The tree stage's balance of about 0.5 ns does not survive the route, and the gated groups behind gate root buffers farther than 2.4 mm from the root lie beyond 3.5 ns (the specification's latency budget). r05, r08, r11 and the tree by zone of r22 were the designed trees, so the target stays listed with its best figure.
- Clock pins over 150 ps of slew at tt: 83 in r21 (398 ps), 62 in r22 (350 ps), 97 in r23e (305 ps) and 86 in r23f (306 ps). r16 found the causes in r15's routed tree: leaf nets whose sinks spread over 300 um, clock gate pins on feeder nets and the SRAM `clk0` pins. The SRAM pins left the list in r22, when their buffers moved beside them. r19 met the limit with feeders built as trees, but its routed tree came out at 3.457 to 5.413 ns (skew 1.956 ns).
- Two clean builds of c73aa86, run side by side (r14 and r15), wrote different clock tree and global route databases, and their figures before the ECO differ by 0.04 ns of setup (r15 record). Since then builds of one set of stage inputs have matched. A clean-checkout build of 2e1b10b on another 15-core machine gave r21's figures wherever they were compared, and r22's placed database equals that of its study build byte for byte (r22 record). On this round's machine a study build of r22's inputs had r22's global route wirelength (2,901,167 um), r23a's placed and global route databases equal that study's byte for byte and its ECO began at r22's -2.621 ns and 470 lines, and r23e's routed database equals r23c's (r23 record). The note rests on those runs.
- Each ECO session routes the whole block again, about 12 minutes at 8 threads. r23e's sessions routed incrementally: the first session's route converged in 240 s but left 19 `clk_samp` feeder nets open, which sign-off found (routing and parasitics), and the second session's incremental route stopped with a connectivity error (DRT-0206). Its functional session's routes then stuck at 176 markers, and the ECO rejected that session. r23e's hold at ff (-3.6 ps on 2 endpoints) and port skew (0.568 ns against 0.5 ns) were measured on that tree with its open feeders. r23f, the ECO at the head of `main` on the same routed database, routed both sessions in 566 and 537 s with 0 markers and no open net, and kept hold at +0.052 ns at ff.
- Four mutants survive sign-off's mutants check because no legal stimulus shows them at the ports; r03 gives the reason for each. Survivor 15 is caught by the gated clock check (r12), which runs outside sign-off because sign-off's design check rejects a bench that reaches inside the design.
- With 32 taps the decimator droops 0.95 dB at 2.5 MHz and rejects aliases by 19.6 dB from 7.5 MHz. The setting follows from the planned size.
- The blind update keeps `w[k] - w[m]` fixed, so a mismatch that needs different coefficients in the two bins of a pair is corrected only in proportion to their power imbalance (the specification's Corrector section).
- Timing through the SRAMs rests on their typical-only Liberty view, derated by 10%, so those paths, the power and IR figures and the timing models' `clk_samp` tree paths are estimates.

## Tools

The project needs the installed sky130A PDK (`sky130_fd_sc_hd` and `sky130_sram_macros` only) and these tools on the PATH: `signoff` (the sign-off command, which judges the block; only its SIGNOFF PASS signs it off), Yosys, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE` names that Python, `python3` by default), GNU make, and Python 3 with numpy and pytest.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, checks that the generated tables and test vectors equal what their generators write, runs `signoff run signoff/pelite_ddc.toml --only lock,design,bench,mutants,coverage`, the gated clock check on every bench run and its bad input, the flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan rule check, the cell-list audit, the scan shift simulation through all eight chains, the four-state reset check on the RTL and the placed netlist, and the checks on bad inputs, among them the testbench's register port latency check on a late coefficient acknowledge and on the old latency figure (r24). The steps run side by side in lanes (the Makefile's CI lanes): the functional run and the RTL checks alongside synthesis and placement, and the checks on the placed database alongside each other once placement has passed. Each step writes its own log in `build/ci/logs/`, the logs are printed in step order at the end, and CI ends with a line of the form `N passed, N failed`, failing if any step failed. `.ci/run` with an empty HOME passed 15 of 15 in 511 s at commit 6611658, with no other run on the machine. Synthesis took 90 s and placement 218 s of it. At 0ed1acb, on a machine where synthesis took 35 s, 14 of 14 had passed in 223 s.

`make signoff` builds every stage from synthesis to the GDS, the ECO stage with both sessions included, writes the hand-off views and reads each one back, runs the whole sign-off and then the project's own checks (cell-list audit of every netlist, scan shift, four-state reset run, gated clock check, clock insertion and skew, floorplan check). It took about 3 h 55 min in r21 on 15 cores, 3 h 3 min of it up to the views. In r23e the stages up to the views took 1 h 29 min on this round's machine, with other runs beside it (the run records give each stage). It writes the run's figures to `runs/signoff.csv`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco` (repair on the extracted wires in `shift`, then in `func`, each followed by an incremental route; `ECO_MODES` names the sessions), `make final` (netlists, SPEF, picture and GDS), `make views` (GDS, LEF, Liberty at ss, tt and ff, SPEF for each RC corner, netlists with and without physical cells, SDC by mode and the cell list, each read back), `make test-views`, `make check-floorplan`, `make audit`, `make scan-shift`, `make reset-xcheck`, `make gated-clock`, `make clock-report`, `make test-checks`, `make clean`. A stage is redone when the content of its inputs changes, and each stage reads only the settings of its own and earlier stages (`flow/settings/`). `build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, frame schedule, floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, register map, protocol, collisions and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the hard block as the chip sees it (outline, pins, supplies, clocks, resets, port budgets, scan, views).
- `runs/`: the table of runs and a record of each run that decided something.
