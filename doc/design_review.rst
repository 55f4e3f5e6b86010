Pelite-DDC design review
========================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. Each finding below gives the case that failed, the change made to the plan, and the test or run that covers it. A second round of cases was worked through later, also against the plan, and is listed in its own table.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 25 10 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Odd NCO bin (b = 3 or 21): the image term turns 1.5·b times per frame, so its sign alternates and a fixed coefficient averages to zero. At -26 dB mismatch b = 3 reached only -25.6 dB after correction, against -35.4 dB at b = 2.
     - serious
     - Frame sign s = (-1)^(b·f) in the correction and in the update.
     - model study for even and odd b; bench run ``odd_bin``, bit exact
   * - R2
     - Samples leave the inverse slot in bit-reversed order, so no burst start gives a gapless strobe: word 3 is written 145 cycles into the burst and word 188 after 47.
     - serious
     - The readout reads address bitrev(n), so the burst is in time order, and the output starts 1 to 198 cycles after it.
     - bench run ``workload``: every output and the strobe spacing over ten or more frames
   * - R3
     - A write completes, its acknowledge enters the ``clk_cfg`` synchronizer, then ``rst_samp_n`` restores the register. One cycle later ``cfg_ack`` rises and the master retires a write that the reset undid.
     - serious
     - The ``clk_cfg`` side clears its acknowledge path on seeing the reset, and the ``clk_samp`` reset is asserted only after that. A sticky status bit reports the reset.
     - bench run ``reset_samp``, sweeping the reset across a register write
   * - R4
     - b changes from 0 to 1 in mid-pass: bins 245 and 246 are never processed and w[255] is updated twice in one frame.
     - serious
     - NCO, STEP and CTRL take effect at a frame boundary, and each frame carries its own b and s.
     - bench run ``config_phase``, writes in every phase of the frame
   * - R5
     - A 48-bit coefficient takes two accesses, and a pass between them uses new real and old imaginary parts.
     - moderate
     - Staging register, both memories written in one cycle with the second half, readback latched at the first read.
     - bench run ``coef_adapt``
   * - R6
     - w[k] and w[m] share one memory, and port 0 would need three accesses in two cycles. Y[k] and Y[m] written together collide in one bank when k and m have the same parity (k = 2, m = 254 at b = 0).
     - moderate
     - All corrector reads on port 1, one word per cycle, and port 0 write-only, one word per cycle behind a skid register.
     - bench run ``same_bank``, bit exact
   * - R7
     - A ``clk_cfg`` launch into a ``clk_samp`` flop in shift needs 2 ns of hold repair and fails for more than about 50 ps of port skew, with no lockup latch allowed.
     - moderate
     - Chains pass from ``clk_samp`` into ``clk_cfg`` only, and the integration notes bound the port skew in shift.
     - scan shift simulation through all eight chains; shift-mode hold at ff
   * - R8
     - With sdfxtp_1 clock-to-Q and setup, 5% derate and gated-branch skew, the planned 10.5 ns of logic leaves -0.6 ns.
     - moderate
     - Budget restated as 9.9 ns, and 9.5 ns on clock-gate enables and reset flops.
     - placed timing at ss with scan flops, gates, derates and uncertainty
   * - R9
     - The path to the north-east corner is about 4.2 mm, so trunk, leaves and a gate come to about 3.0 ns, not 2.8.
     - moderate
     - Plan 3.0 ns and measure over every sink.
     - insertion and skew script on the clock tree database and at sign-off
   * - R10
     - The overlap copy writes port 0 in cycles 6 to 37 after the swap, while decimator pairs fall due at about cycles 16 and 32.
     - moderate
     - The decimator has priority on port 0 in every phase, with a one-pair holding register, and the copy budget gets 2 cycles more.
     - bench run ``workload``, bit exact over ten or more frames
   * - R11
     - Round-half-up in the forward halving leaves about 2+2j LSB in bin 0, which the unscaled inverse turns into a 60 LSB pattern every 192 samples.
     - moderate
     - Round half to even in the RTL and the model.
     - model comb measurement; every bit-exact bench run
   * - R12
     - (a-b)/2 rotated by 45 degrees reaches A·√2, so a mixer gain of 16 overflows at (2047, 2047). A DC offset drives the self-mirror coefficient towards 1.
     - moderate
     - Mixer gain 8 (full scale at 2^14), and coefficients that hold magnitudes of 1 and above and saturate.
     - bench run ``full_scale``; model run with a DC offset
   * - R13
     - Corrector writes and inverse write-backs share port 0, and nothing in the plan held their order.
     - moderate
     - The corrector starts no earlier than the inverse engine's last write-back, checked by an assertion.
     - the assertion in ``fft_engine`` (inverse), active in every bench run
   * - R14
     - The update gives both bins of a pair the same step, so w[k] - w[m] never changes. With a 0.1-sample skew a one-sided tone is corrected from 42.5 to 91.6 dB, but equal tones in k and m only to 47.4 dB.
     - note
     - None within the requirements. The specification records the rule and names the stimulus of the image-rejection figures.
     - model study, both stimuli

Findings not taken:

.. list-table::
   :header-rows: 1

   * - finding
     - reason
   * - Lock the cell count at 40,000 rather than 80,000.
     - The locked value is a ceiling at twice the plan, since synthesis settings alone move the count by up to 1.8 times. The size is held near 40,000 by ``TAPS`` and reported at every synthesis, and the outline joins the limits at RTL freeze.
   * - Add goals on clock latency (3.5 ns) and skew (0.7 ns) to the limits.
     - The sign-off figures count only flip-flop clock pins and leave out the seven SRAM clock pins of the same tree. The project's own script measures insertion and skew over every sink at every corner, against the specification's limits.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the kept window n = 64 to 255, only positive lags of the correction are protected. The blind update keeps w even about bin -b, so its response has equal taps at +L and -L. A ripple needing taps at +4 and -4 leaves the last 4 of every 192 outputs wrong.
     - serious
     - Keep n = 32 to 223, written at address n - 32, which protects lags up to ±32 at the same cost.
     - model study of the window; every bit-exact bench run
   * - C2
     - After a retune, bins that were adapted for the old bin become new pairs with a fixed, wrong difference w[k] - w[m] that adaptation cannot change (about -36 dB of residual image).
     - serious
     - Clear both coefficient memories before the first pass with a new bin. STATUS.PENDING stays high until the clear is done, and coefficients for the new bin are loaded after it.
     - bench run ``retune``
   * - C3
     - s restarts at a retune, but a phase-continuous NCO does not, so a reloaded coefficient set can meet an image of the opposite sign and double it.
     - serious
     - The NCO phase restarts at the boundary sample where a new bin takes effect, and f restarts with it.
     - bench run ``retune``; model
   * - C4
     - ``rst_samp_n`` cleared ``cfg_ack`` and the acknowledge synchronizer asynchronously, at an arbitrary time against ``clk_cfg``, while the master and the port state machine still run.
     - serious
     - The reset is synchronized into ``clk_cfg`` first, the acknowledge is cleared on a ``clk_cfg`` edge, and only then is the ``clk_samp`` reset asserted (at once when ``rst_cfg_n`` is low too).
     - bench run ``reset_samp``; the register port's own sweep of the reset over every phase of an access
   * - C5
     - A second coefficient half held across a ``clk_samp`` reset is joined with a staged half that the reset lost, and stores a mixed coefficient.
     - moderate
     - A staging flag that the reset clears. A COEF_IM write without it is acknowledged and stores nothing.
     - bench runs ``registers`` and ``reset_samp``

Floorplan round
---------------

The floorplan change of the second closure round (the reorder SRAM in the south-east slot, the outputs beside the middle channel, feeders by zone, and the register port at the west end of the north edge as first proposed) was reviewed against the requirements and the changed plan alone, by working cases through it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Thirteen feeders from 0.05 mm (ADC capture) to 3.3 mm (north strip over column 3) long, with nothing in the plan that equalizes them: at 0.43 to 0.71 ns/mm the spread is 1.4 to 2.4 ns against the 0.7 ns limit.
     - serious
     - The plan's clock bullet now states the balance step that the flow already runs: every branch early against the latest gets delay buffers at its input, whole branches first and then leaves. The latency budget gives the figures.
     - clock report at the tree stage and on the final database; release run
   * - F2
     - Feeders split at the root, so a path between zones shares almost no clock path. Butterfly write-back from the middle channel to a write register in an outer strip then has (12.5 - 0.375 - 0.8 - 0.46 - 0.5 - 0.30) / 1.05 = 9.59 ns of logic, not 9.9.
     - moderate
     - None in the plan. Paths between zones existed with the feeders by column as well, and sign-off times every path at ss with 5% derate on the unshared clock path.
     - sign-off setup at ss in the release run
   * - F3
     - Four ``addr1`` bits of the reorder SRAM are on its south edge, and ``csb1`` and three ``addr1`` bits on its east edge at x = 2,380.5 um, 0.11 um inside the core, with no room for a buffer or register beside them.
     - moderate
     - None. Column 4 was flush with the core's east edge in the north slot too, and the router reached those pins in every run. The read is once in eight cycles.
     - sign-off setup and slew at the reorder SRAM's pins in the release run
   * - F4
     - The readout's 32 data bits still cross a row, from the inverse banks' read registers in the middle channel to ``din0`` in the south strip (1.4 to 1.7 mm), as they crossed the north row before.
     - moderate
     - The plan now says so. A mirrored reorder SRAM in the south slot would put ``din0`` beside the readout, but it breaks the rule that every read port faces the middle channel, and it was not tried.
     - crossing count on the placed database (Floorplan section); release run
   * - F5
     - The register port at the north-west corner sends STEP, the enables and the bin to the corrector in column 2, and coefficient load and readback too (about 105 nets, 0.7 to 2.5 mm), to save 11 to 24 nets to the NCO.
     - moderate
     - The port stays above column 2. Tried at the north-west corner, it pulled the NCO into the south-west corner, where the global route overflowed 55 tiles.
     - placement and global route study in the closure round's record
   * - F6
     - One clock gate per unit gates write registers in both outer strips (the write gates of both FFT engines and the corrector's port gate), so its gated net spans both rows.
     - moderate
     - Not fixed. Gate copies per zone were built in an earlier round together with feeders built as trees, and that tree doubled the skew (r19), so both were dropped. The gated net keeps a buffer per zone beside the gate.
     - clock report and the sign-off's clock pin slew in the release run, listed as open where they miss
   * - F7
     - The north slot of column 4 is left to logic with nothing assigned, so the placer may spread cells there, 3.8 mm from the root.
     - note
     - None. On the placed database the slot and the strip above it hold 1,017 cells, 98 of them flops, and at global route the latest sinks were elsewhere (the forward engine's twiddle issue and a coefficient SRAM's read clock).
     - clock report at global route and on the final database
   * - F8
     - The plan gives the west strip as about 330 um where the outline leaves 286 um, and it does not count the row crossings against the channels.
     - note
     - The Floorplan section gives 286 um and the crossing counts against the channels' tracks.
     - floorplan check on every placed database

Write port band round
---------------------

The write port bands (Floorplan section of the specification) were reviewed against the requirements and the changed plan alone, before the build that first carries them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The band moves detours rather than removing them. Nets with guides over three times their pin box fall from 138 to 53 below column 1, but rise from 40 to 132 in the west strip beside column 1, where the same bank's ``addr0``, ``csb0`` and ``web0`` pins face the strip (y = 286 to 429 um).
     - moderate
     - The plan now says where the detours went. Whether the paths that miss after the band run there is read from the release run's worst setup paths.
     - r23e's sign-off: setup at ss is met at +0.352 ns, with the worst path inside the NCO (``u_nco.offset[4]`` to ``u_nco.g_compress[3].a_re[0]``), and no electrical miss
   * - B2
     - The plan said that the placer may fill half of the band's sites. The placer blocks every other site and counts them as fixed area, so cells reach half of the placement density (0.20), not half of the sites.
     - note
     - The plan and the settings now give the limit as half of the placement density.
     - r23c's placed database (equal to r23e's): cells fill 10.2% of the band below column 1 and 2.4 to 5.6% of the others
   * - B3
     - The band's rectangle was not fixed by the text, and column 4's band ran 10 um past the core's east edge.
     - note
     - The band starts at the halo and runs 90 um into the strip, and it is clipped to the core.
     - r23c's floorplan database, read back: seven bands at y = 158.40 to 248.40 um (south row) and 1,356.78 to 1,446.78 um (north row), column 4's ending at the core's edge (x = 2,380.50 um)

