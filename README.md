# Pelite-DDC

Pelite-DDC is the digital downconverter and blind I/Q image corrector of a satellite ground-terminal demodulator. It takes 12-bit I and Q at 80 MS/s, mixes the wanted channel to zero with an NCO, decimates by 8 to 10 MS/s, and removes the frequency-dependent I/Q image per FFT bin with a widely linear corrector that adapts blindly, on 256-point overlap-save frames. The block is one flat level, `pelite_ddc`, on sky130 hd cells less an excluded list, with seven 256x32 SRAMs, at 80 MHz.

![Placed layout, run r02](runs/r02_placed.png)

**Status: not signed off.** The RTL, the bench and the flow through placement are complete and meet their targets. The clock tree is built but misses the `clk_samp` insertion and skew limits (r04, r05), and the first detailed routing run did not converge and was stopped (r04), so there is no GDS and no whole sign-off run yet.

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| bench, bit exact against the model | 11 runs pass | 11 of 11 pass | `signoff --only bench`, 28485c1 |
| throughput | at most 1,536 cycles per frame | 1,536 (`bench_frame_cycles`) | `signoff --only bench`, 28485c1 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | r03 |
| coverage | 90% lines and branches | 99.8% lines, 99.3% branches | r03 (53c95b4) |
| `clk_samp` setup at ss_100C_1v60, 80 MHz | slack at least 0 (placement target -0.625 ns) | +0.480 ns at placement, ideal clocks | r02 |
| `clk_cfg` setup, 40 MHz | slack at least 0 | +11.8 ns at placement | r02 |
| hold at ss and ff | slack at least 0 | +0.469 ns at ss, +0.137 ns at ff after the tree, placement parasitics; not run on routed parasitics | r04 |
| `clk_samp` insertion delay, skew at ss | 3.5 ns, 0.7 ns | **5.884 ns, 1.249 ns (missed)**; 4.34 ns, 1.22 ns with a first designed trunk | r04, r05 |
| cell count | planned 40,000, ceiling 80,000 | 40,488 at `TAPS` = 32 | r01, r02 |
| outline | 3:2 at 46% starting utilization | 2390.8 x 1600.3 um, 46.1% | r02 |
| pins by edge, macro orientation, keep-outs | per the specification | `make check-floorplan` passes | r02 |
| excluded cells in every netlist | 0 | 0 (synthesis, floorplan, placement, clock tree) | r02, r04 |
| gate-level bench, equivalence, structure, crossings | pass | pass on the synthesized and clock-tree netlists | r06 |
| scan | 8 chains balanced within one flop | 8 chains of 617 and 616 flops, stitched at placement; shift simulation not run yet | r02 |
| routing overflow | 0 | 0 after global routing with the clock tree | r04 |
| signal layers | met1 to met4 | set in the flow; not routed yet | |
| static IR drop | at most 3% per rail | not run | |
| DRC, LVS | clean | not run | |

Image rejection from the bit-exact model, with a modelled frequency-dependent mismatch, goes from 35 dB to 75 to 86 dB for both even and odd NCO bins (`python3 model/image_rejection.py`, reported in the specification's Image rejection section).

## Open items

- The `clk_samp` tree misses its limits at ss (5.884 ns of insertion against 3.5 ns, 1.249 ns of skew against 0.7 ns). A designed trunk (r05) reached 4.34 ns and needs a split spine, per-unit taps and SRAM branches one level higher.
- Detailed routing, GDS, parasitics, the hand-off views and the whole sign-off run in both modes. The first detailed routing run went from 39,318 violations to 29,195 in three passes, mostly met1 shorts in the middle channel among about 3,960 antenna diodes, and was stopped (r04).
- RTL freeze is not declared yet.
- Four mutants survive because no legal stimulus shows them at the ports; r03 gives the reason for each.
- With 32 taps the decimator droops 0.95 dB at 2.5 MHz and rejects aliases by 19.6 dB from 7.5 MHz. The setting follows from the planned size.
- The blind update keeps `w[k] - w[m]` fixed, so a mismatch that needs different coefficients in the two bins of a pair is corrected only in proportion to their power imbalance (the specification's Corrector section).

## Tools

The project needs the installed sky130A PDK (`sky130_fd_sc_hd` and `sky130_sram_macros` only) and these tools on the PATH: `signoff` (the sign-off command, which judges the block; only its SIGNOFF PASS signs it off), Yosys, OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make, and Python 3 with numpy and pytest.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, checks that the generated tables and test vectors equal what their generators write, runs `signoff run signoff/pelite_ddc.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan rule check, the cell-list audit, the scan shift simulation through all eight chains, the four-state reset check on the RTL and the placed netlist, and the checks on bad inputs. It ends with a line of the form `N passed, N failed`, and took 12 to 21 minutes in a clean clone, depending on the machine's load.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` (GDS), `make views` (LEF, Liberty and SPEF per corner, netlist, SDC), `make signoff` (every stage, the whole sign-off run and the project's own checks), `make check-floorplan`, `make audit`, `make scan-shift`, `make reset-xcheck`, `make clock-report`, `make test-checks`, `make clean`. A stage is redone when the content of its inputs changes. `build/` holds every result and is not committed.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, frame schedule, floorplan and clocking.
- `doc/interface.rst`: ports, register map, protocol, collisions and resets.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
