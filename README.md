# Pelite-DDC

Pelite-DDC is the digital downconverter and blind I/Q image corrector of a satellite ground-terminal demodulator. It takes 12-bit I and Q at 80 MS/s, mixes the wanted channel to zero with an NCO, decimates by 8 to 10 MS/s, and removes the frequency-dependent I/Q image per FFT bin with a widely linear corrector that adapts blindly, on 256-point overlap-save frames. The block is one flat level, `pelite_ddc`, on sky130 hd cells less an excluded list, with seven 256x32 SRAMs, at 80 MHz.

![Routed layout, run r09](runs/r09_final.png)

**Status: not signed off.** The block is routed to GDS with the committed flow, and the whole sign-off run in both modes at every corner (r09) printed SIGNOFF FAIL on five checks: antenna, drc (one npc.2 marker), slack, clocks and electrical. The stages of that build were run one at a time with `make`, and a single `make signoff` from a clean checkout has not been run yet. The npc.2 marker is gone in r10, where the GDS stage merges NPC gaps and drc and lvs were run again on the rebuilt GDS. Every miss is listed in `signoff/pending` and under Open items below. The RTL is frozen (see RTL freeze).

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| bench, bit exact against the model | 11 runs pass | 11 of 11 pass on the RTL; gate-level bench passes on the synthesized and final netlists | r09 |
| throughput | at most 1,536 cycles per frame | 1,536 (`bench_frame_cycles`) | r09 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r03, r09 |
| coverage | 90% lines and branches | 99.8% lines, 99.3% branches | r09 |
| setup at ss_100C_1v60, 80 MHz and 40 MHz | slack at least 0 | **-0.732 ns on 2 of 10,235 endpoints (missed)** | r09 |
| hold at ss, tt and ff, both modes | slack at least 0 | met | r09 |
| removal in `shift` | slack at least 0 | **-0.611 ns at ss on 9 endpoints from `rst_cfg_n` (missed)** | r09 |
| `clk_samp` insertion delay and skew at ss | 3.5 ns, 0.7 ns | **3.647 ns, 0.861 ns (missed)**; 1.471 ns and 0.389 ns at ff | r09 |
| clock pin slew (sign-off's clocks check) | 150 ps at tt | **854 ps on 76 of 4,929 pins (missed)** | r09 |
| port budgets and skew at the port registers | the specification's | met | r09 |
| slew and capacitance | Liberty's and the SDC's | **1,414 slew and 11 capacitance misses at ss (missed)** | r09 |
| cell count | planned 40,000, ceiling 80,000 | 40,488 synthesized | r02, r09 |
| outline | 3:2 at 46% starting utilization | 2,390.84 x 1,600.32 um, 46.1% | r02, r09 |
| pins by edge, macro orientation, keep-outs, chains | per the specification | `check_floorplan.tcl` passes on the placed and final databases | r09 |
| excluded cells in every netlist | 0 | 0 (synthesis, floorplan, placement, clock tree, route, final, views) | r09 |
| equivalence, RTL match, structure, crossings | pass | pass on the final netlist | r09 |
| scan | 8 chains balanced within one flop | 8 chains of 617 and 616 flops; shift simulation passes on the final netlist | r09 |
| four-state reset run | no unknown control output | passes on the RTL and the final netlist | r09 |
| routing | met1 to met4, no marker | no overflow, 0 router markers, sign-off's routing check passes | r09 |
| antenna | no violation | **1 net, an SRAM input (missed)** | r09 |
| static IR drop | at most 3% per rail | 0.04% on VDD and VSS at 113.15 mW | r09 |
| DRC, LVS | clean | no DRC marker, LVS clean, on r09's layout with the NPC merge | r10 |

## RTL freeze

The RTL is frozen at commit 53c95b4, the last change to `rtl/` and `design.json`. The runs since have asked for no RTL change. The synthesized netlist has 40,488 cells (40,481 standard cells and 7 SRAMs) and 319,105 um2 of standard cells (351,448 um2 with scan flops, at the floorplan), and the SRAMs take 1,334,988 um2. The die is 2,390.84 x 1,600.32 um (3,826,109 um2), with a core of 2,370.38 x 1,577.60 um, which gives 46.1% starting utilization at 3:2. The specification's RTL freeze section gives the same figures with their sources.

## Open items

- Setup misses by 0.732 ns on two NCO endpoints, and slews and capacitances are over on 1,425 pins, mostly antenna diodes on long nets. All of them come after the last repair, which ran on global-route parasitics. The next step is a scripted ECO stage on the routed database that repairs with the extracted parasitics.
- Removal in `shift` misses by 0.611 ns from `rst_cfg_n` to the `clk_cfg` reset synchronizer, because hold is repaired with the functional constraints only.
- The `clk_samp` tree misses its limits at ss by 0.147 ns of insertion and 0.161 ns of skew after routing (r09), and 76 clock pins are over the 150 ps slew limit at tt. This is the third design of the tree (r04, r05, r08). The trunk has no slew target yet, and the latest sinks are in the register port's configuration registers.
- The drc check still fails on the npc.2 row of `signoff/pending`, under which nothing fails since r10. The row must be removed.
- One SRAM input net breaks the antenna rule after four rounds of diode repair. A buffer beside each SRAM input would shorten those nets.
- Four mutants survive because no legal stimulus shows them at the ports; r03 gives the reason for each.
- With 32 taps the decimator droops 0.95 dB at 2.5 MHz and rejects aliases by 19.6 dB from 7.5 MHz. The setting follows from the planned size.
- The blind update keeps `w[k] - w[m]` fixed, so a mismatch that needs different coefficients in the two bins of a pair is corrected only in proportion to their power imbalance (the specification's Corrector section).
- Timing through the SRAMs rests on their typical-only Liberty view, derated by 10%, so those paths and the power and IR figures are estimates.

## Tools

The project needs the installed sky130A PDK (`sky130_fd_sc_hd` and `sky130_sram_macros` only) and these tools on the PATH: `signoff` (the sign-off command, which judges the block; only its SIGNOFF PASS signs it off), Yosys, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python module, GNU make, and Python 3 with numpy and pytest.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, checks that the generated tables and test vectors equal what their generators write, runs `signoff run signoff/pelite_ddc.toml --only lock,design,bench,mutants,coverage`, the gated clock check on every bench run and its bad input, the flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan rule check, the cell-list audit, the scan shift simulation through all eight chains, the four-state reset check on the RTL and the placed netlist, and the checks on bad inputs. It ends with a line of the form `N passed, N failed`.

`make signoff` builds every stage from synthesis to the GDS, the ECO stage included, writes the hand-off views and reads each one back, runs the whole sign-off and then the project's own checks (cell-list audit of every netlist, scan shift, four-state reset run, gated clock check, clock insertion and skew, floorplan check). It takes about three hours on this machine.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco` (repair on the extracted wires in `func`, then in `shift`, each with an incremental route), `make final` (netlists, SPEF, picture and GDS), `make views` (GDS, LEF, Liberty at ss, tt and ff, SPEF for each RC corner, netlists with and without physical cells, SDC by mode and the cell list, each read back), `make test-views`, `make check-floorplan`, `make audit`, `make scan-shift`, `make reset-xcheck`, `make gated-clock`, `make clock-report`, `make test-checks`, `make clean`. A stage is redone when the content of its inputs changes, and each stage reads only the settings of its own and earlier stages (`flow/settings/`). `build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, frame schedule, floorplan, clocking and RTL freeze.
- `doc/interface.rst`: ports, register map, protocol, collisions and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: the hard block as the chip sees it (outline, pins, supplies, clocks, resets, port budgets, scan, views).
- `runs/`: the table of runs and a record of each run that decided something.
