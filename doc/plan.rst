Pelite-DDC specification
========================

Pelite-DDC is the receive-path front end of a satellite ground-terminal demodulator. It takes 12-bit I and Q from two ADCs at 80 MS/s, mixes the wanted channel to zero with an NCO, decimates by 8 to 10 MS/s, and removes the frequency-dependent I/Q image that the tuner and the second mixer leave. The correction is made per FFT bin on overlap-save frames of 256 points with 192 new samples each. The block is closed flat as one level, ``pelite_ddc``, on the sky130 hd cells less the excluded list, with seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` SRAMs.

What is seen at the ports and registers is specified in the interface notes (Pelite-DDC interface). This document gives the arithmetic, the frame schedule, the floorplan and the clocking. The bit-exact reference model in ``model/`` follows it, and the RTL matches the model bit for bit.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk_samp``
     - 12.5 ns
     - from the ADC; every data-path register and all seven SRAMs
   * - ``clk_cfg``
     - 25 ns
     - register port; asynchronous to ``clk_samp``

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - what is timed
   * - ``func``
     - ``constraints/func.sdc``
     - both clocks, ``scan_en`` and ``scan_mode`` held at 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - both clock ports at 20 MHz (50 ns) from one tester clock, timed as one synchronous pair; ``scan_en`` and ``scan_mode`` held at 1

Setup uncertainty is 375 ps and hold uncertainty 50 ps on every clock in every mode. On-chip variation is 5% early and late on cells and nets, and 10% on the SRAMs, which have a typical view only. Setup is closed at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95. The typical corner tt_025C_1v80 is used for power and IR drop.

Each clock has its own active-low reset. Only control state is reset: state machines, counters, valid flags and configuration. Data-path pipeline registers carry no reset, so they map to the smaller scan flop. The reset rules at the ports are given in the interface notes. Inside the block:

* ``rst_cfg_n`` resets the ``clk_cfg`` half of the register port through a ``reset_sync`` (asynchronous assertion, release after two ``clk_cfg`` edges).
* ``rst_samp_n`` is first synchronized into ``clk_cfg``. Once the ``clk_cfg`` side has seen it and cleared its acknowledge path, the internal ``clk_samp`` reset is asserted. When ``rst_cfg_n`` is low as well, the internal reset is asserted at once. The release always goes through a ``reset_sync`` in ``clk_samp``, two edges after ``rst_samp_n`` rises.
* In ``scan_mode`` both synchronized resets are bypassed by the raw reset pins.

Because the assertion of the ``clk_samp`` reset waits for ``clk_cfg`` while ``rst_cfg_n`` is high, ``rst_samp_n`` asserted alone has a minimum width and acts only while ``clk_cfg`` runs (interface notes, Resets).

Notation
--------

All arithmetic is on two's-complement integers and is exact until a stated rounding or saturation point.

* ``rne(v, n)`` divides ``v`` by ``2^n`` and rounds to the nearest integer, with ties to the even integer. For ``n = 0`` it returns ``v``.
* ``sat16(v)`` clips to [-32768, 32767], and ``sat24(v)`` to [-8388608, 8388607].
* A complex sample is a pair (re, im). In every 32-bit memory word the real part is in bits 31:16 and the imaginary part in bits 15:0.
* ``bitrev(a)`` reverses the eight bits of ``a``. ``parity(a)`` is the XOR of the eight bits of ``a``.
* ``nearest(v)`` is ``floor(v + 0.5)``.

Sample indexing
---------------

Let E be the first rising edge of ``clk_samp`` at which ``rst_samp_n`` is sampled high after a reset. The ADC pair present on ``adc_i`` and ``adc_q`` at edge E+2+n is ADC sample n, so sample 0 is the first one taken after the internal reset is released. The block counts samples from there on. Input frame F is ADC samples 1536F to 1536F+1535, and the sample 1536F is the frame boundary at which configuration takes effect.

NCO mixer
---------

The NCO word is 24 bits, a phase step in units of 2^-24 turn per ``clk_samp`` cycle. One FFT bin is 10 MHz / 256 = 39.0625 kHz, which is a word of 8,192. Only whole bins are supported. The signed bin is ``b = word[23:13]`` (-1024 to 1023). Bits 12:0 of the word are stored and read back, but the mixer ignores them, so a word with nonzero low bits tunes to the bin below it.

The mixer keeps an 11-bit phase ``p``. At the boundary sample ``n0`` where a new bin takes effect (and at sample 0 after reset) ``p`` is 0, and it then advances by ``b`` modulo 2048 per sample: ``p[n] = ((n - n0) * b) mod 2048``. The table values are

* ``C[p] = nearest(16384 * cos(2 * pi * p / 2048))``
* ``S[p] = nearest(16384 * sin(2 * pi * p / 2048))``

and the mixed sample is

* ``x_re[n] = rne(I[n] * C[p[n]] + Q[n] * S[p[n]], 11)``
* ``x_im[n] = rne(Q[n] * C[p[n]] - I[n] * S[p[n]], 11)``

where I and Q are the signed 12-bit ADC samples. This moves a tone at +b bins to zero with a gain of 8, so that ADC full scale lands at 2^14 and the largest magnitude (-2048, -2048) gives 23,170. No saturation is needed.

Decimator
---------

The decimator is a symmetric FIR of ``TAPS`` taps (32, 40, 48 or 56) that keeps every eighth output. The taps ``h[i]`` are 16-bit, with ``h[i] = h[TAPS-1-i]``. Each tap is a Kaiser-windowed sinc (cut-off 5 MHz, beta 6) scaled to a sum of 65,536 and rounded to the nearest integer, and the two centre taps take the remainder, so the taps sum to exactly 65,536. They are written by ``model/taps.py`` into ``rtl/decimator_taps.vh``.

``TAPS`` is 32, set from the first synthesis to bring the block nearest its planned size (see Size below). With 32 taps the response is within 0.95 dB up to 2.5 MHz and at least 19.6 dB down from 7.5 MHz, where 48 taps would give 0.19 dB and 33 dB. The demodulator's channel filter has to provide the rest of the alias rejection. Decimated sample m is

* ``d[m] = sat16(rne(sum over i of h[i] * x[8m + 7 - i], 16))``

for the real and imaginary parts alike. ``d[m]`` depends only on post-reset samples when ``m >= TAPS/8 - 1``.

Frames
------

FFT frame F holds the 256 decimated samples ``d[192F - 64]`` to ``d[192F + 191]`` at positions 0 to 255: 64 samples of overlap from frame F-1 and 192 new ones. Frame 0 holds samples from before the reset and is discarded. Frame 1 is the first good frame, since it starts at ``d[128]``.

Every frame carries the configuration that was in effect at the boundary sample 1536F: the bin b, the step size STEP and the enables CORR_EN and ADAPT_EN. It also carries ``f``, the number of frames since its bin took effect (0 for the first), and the sign ``s = -1`` when both b and f are odd, else ``s = +1``. A frame starts 1,536 ADC samples after the previous one, in which the NCO turns 0.75·b times. The image term carries twice the NCO phase and turns 1.5·b times, so for odd b its sign alternates from frame to frame. Without s a fixed coefficient would average to zero.

Forward FFT
-----------

The forward engine is a radix-2 decimation-in-frequency FFT, in place, with one butterfly per cycle. Frame position j sits at engine address j. Stage s (0 to 7) has span ``d = 128 >> s``, and every address a with ``a & d = 0`` forms a butterfly with ``a + d`` and twiddle index ``t = (a mod d) << s``. The twiddles are

* ``W_re[t] = nearest(16384 * cos(2 * pi * t / 256))``
* ``W_im[t] = -nearest(16384 * sin(2 * pi * t / 256))``

For operands ``u`` at a and ``v`` at ``a + d``, with ``e = u - v`` and the exact products ``P_re = e_re * W_re - e_im * W_im`` and ``P_im = e_re * W_im + e_im * W_re``, the write-back is

* address a: ``sat16(rne(u + v, 1))`` for each part
* address ``a + d``: ``sat16(rne(P, 15))`` for each part

Each stage halves, so the engine computes the DFT divided by 256. Round-half-to-even is used because round-half-up leaves a fixed offset of about 2+2j LSB in bin 0, which the unscaled inverse turns into a pattern that repeats every frame (a comb at the frame rate). The model study below measured it at 127 LSB at n = 0 and 3.8 LSB inside the kept window, against 0.3 LSB with round-half-to-even. After eight stages bin k is at address ``bitrev(k)``.

Corrector
---------

The corrector forms, for every bin k of a frame with bin b and sign s,

* the mirror ``m(k) = (-k - 2b) mod 256``, the image of bin k reflected about the tuner's zero frequency, which lies at bin -b after mixing;
* ``Y[k] = X[k]`` when CORR_EN is 0;
* otherwise ``Y[k] = sat16(X[k] + s * rne(Q[k], 22))`` for each part, where ``Q[k] = w[k] * conj(X[m(k)])`` exactly: ``Q_re = w_re * X_re[m] + w_im * X_im[m]`` and ``Q_im = w_im * X_re[m] - w_re * X_im[m]``.

The coefficient ``w[k]`` is a pair of signed 24-bit numbers with 22 fraction bits, so it holds magnitudes of 1 and above (up to 2 - 2^-22) and saturates there. Two bins are their own mirror, ``k = -b mod 256`` and ``k = (128 - b) mod 256``.

When CORR_EN and ADAPT_EN are both 1 and the frame is good, the coefficients are updated from the corrected bins. For each pair of mirror bins (k, m) with k not equal to m, with ``R = Y[k] * Y[m]`` exactly (``R_re = Y_re[k] * Y_re[m] - Y_im[k] * Y_im[m]``, ``R_im = Y_re[k] * Y_im[m] + Y_im[k] * Y_re[m]``) and the step

* ``D = -s * rne(R, STEP + 8)`` for each part,

both ``w[k]`` and ``w[m]`` become ``sat24(w + D)``. A bin that is its own mirror gets the step once, from ``R = Y[k] * Y[k]``. STEP is 0 to 31, so ``mu = 2^-STEP``, and the constant 8 relates the 16-bit bins and the 22 fraction bits of w (a product of two full-scale bins is 2^30). Every Y of a pass is computed from the coefficients as they were before the pass, and each pair is read and written once per pass, so an update made during frame F first applies to frame F+1. The pass order is free, since no two pairs share a bin.

The update adds the same step to ``w[k]`` and ``w[m]``, so ``w[k] - w[m]`` keeps its loaded value. A mismatch whose ideal coefficients differ across a pair, such as an I/Q timing skew, is corrected only in proportion to the power imbalance between the two bins. This follows from the update rule that the requirements set, and the image-rejection figures below state their stimulus for that reason.

Inverse FFT and output
----------------------

The corrector writes ``Y[k]`` at address k of the inverse engine, which has the same structure with conjugated twiddles (``W_im[t] = +nearest(16384 * sin(2 * pi * t / 256))``) and no scaling:

* address a: ``sat16(u + v)``
* address ``a + d``: ``sat16(rne(P, 14))``

Time sample n of the result is at address ``bitrev(n)``. The gain from the mixer output to the block output is one. Samples n = 32 to 223 are kept. They are the output samples ``d[192F - 32]`` to ``d[192F + 159]`` of frame F after correction, so consecutive frames join without a gap or an overlap. Keeping the middle of the frame protects correction responses of up to 32 samples on both sides. The blind update makes ``w`` even about bin -b, so its impulse response has equal taps at +L and -L, and a window of n = 64 to 255 would protect only positive lags.

The kept samples leave on ``out_i`` (real) and ``out_q`` (imaginary) in time order, one every eight cycles with ``out_valid``, without a gap from frame to frame. ``FIGURE frame_cycles`` in the testbench is the number of ``clk_samp`` cycles per 192 output samples, and the requirement is 1,536 or fewer.

Configuration changes
---------------------

NCO, STEP and CTRL are written to registers that the master can read back, and their values take effect together at the next frame boundary sample 1536F, so a change never splits a corrector pass. At a boundary where the bin b changes:

* the NCO phase restarts at 0 with the boundary sample;
* f restarts at 0 for frame F, so s restarts at +1;
* both coefficient memories are cleared to zero before the corrector pass of frame F, the first that uses the new bin.

The clear is needed because coefficients adapted for one bin are wrong for another, and the update cannot change ``w[k] - w[m]``, so adaptation would never remove the error. The phase restart keeps a reloaded coefficient set valid, since a phase-continuous NCO would leave the image with a sign that depends on the tuning history. A write that leaves b unchanged changes neither the phase, f nor the coefficients. STATUS.PENDING reads 1 from a write of NCO, STEP or CTRL until its values are in effect and any clear that it causes is done. Coefficients for a new bin are loaded after PENDING reads 0.

Memories
--------

All seven SRAMs are ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.5 um) behind the ``sram_256x32`` wrapper. Port 0 is used only for writes and port 1 only for reads. Read data appears after the falling edge, so every read port is registered directly into flops placed next to its pins, with no logic in between.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
   * - ``u_fft_fwd.u_bank0``, ``u_bank1``
     - frame words whose address a has parity 0 or 1; the SRAM address is the slot bit (working or filling frame) above ``a[6:0]``
   * - ``u_fft_inv.u_bank0``, ``u_bank1``
     - the same for the inverse engine
   * - ``u_corrector.u_coef_re``, ``u_coef_im``
     - ``w_re[k]`` and ``w_im[k]`` at address k, sign-extended to 32 bits
   * - ``u_reorder.u_ram``
     - the 192 kept output samples of a frame, sample n at address n - 32

A butterfly reads a and a+d, which always differ in parity and so sit in different banks. Each bank then does one read on port 1 and one write on port 0 in every cycle. Two decimated samples at an even position and the next one also differ in parity, so the decimator writes them as a pair, one word to each bank.

Frame schedule
--------------

Both engines swap slots on the same cycle, once every 1,536 cycles. The interval between two swaps is a period. The first swap after a reset comes on ``clk_samp`` edge E + 1,557 (see Sample indexing), 19 edges after the edge that takes sample 1,536. In period P the decimator fills frame P, the forward engine and the corrector process frame P-1, and the inverse engine and the readout process frame P-2.

.. list-table:: Forward engine, per period
   :header-rows: 1

   * - step
     - cycles
     - ports
   * - copy positions 192 to 255 of the working slot to positions 0 to 63 of the filling slot, two words per cycle
     - 32, plus the pipeline and decimator writes
     - port 1 reads, port 0 writes
   * - 8 stages of 128 butterflies
     - 1,024
     - both ports, both banks
   * - stage turn-around (pipeline drain)
     - up to 48
     -
   * - decimator writes to the filling slot, one pair every 16 cycles
     - about 72 lost butterfly cycles
     - port 0
   * - corrector reads the working slot, one bin per cycle
     - 256
     - port 1 only
   * - total
     - about 1,450 of 1,536
     -

The decimator has priority on port 0 of the forward banks in every phase, the copy included. Its pair waits in a one-pair holding register, and the engine drops the read that it would have issued 6 cycles earlier, so that the write slot is free.

.. list-table:: Inverse engine, per period
   :header-rows: 1

   * - step
     - cycles
   * - 8 stages of 128 butterflies and turn-around
     - 1,072
   * - read samples 32 to 223 out to the reorder buffer (port 1)
     - 192
   * - corrector writes Y to the filling slot (port 0, one word per cycle), in parallel with the readout
     - (256)
   * - total
     - about 1,280 of 1,536

A Verilator simulation of the whole block over 14 frames gave the following cycles, counted from each swap, the same in every period: forward engine busy until 1,134 (copy included, with the decimator's pairs), inverse engine busy until 1,032, readout from 1,034 to 1,225, corrector pass from 1,135 to 1,410 (275 cycles, since the two self-mirror bins take a two-cycle slot each and the pipeline drains), and 126 cycles spare before the next swap. The engines order their butterflies so that no read of a stage meets a write still in flight from the stage before, so neither needs a drain between stages.

The corrector starts no earlier than the inverse engine's last write-back, because both write port 0 of the inverse banks. An assertion in the RTL checks it. The readout reads address ``bitrev(n)`` for n = 32 to 223 and writes the reorder buffer at address n - 32, one word per cycle. The output stage reads word j at T0 + 8j, where T0 lies 1 to 198 cycles after the first readout write, so no word is read before it is written or overwritten before it is read. A butterfly takes at most 6 cycles from the SRAM capturing its read address to the SRAM capturing its write. The STATUS.OVERRUN bit records a frame whose forward processing or corrector pass had not finished at the swap.

Clock gating
------------

Registers that a unit loads only at times are clocked through a clock gate (``clock_gate``, one ``sdlclkp`` cell). A gate must pass no rising edge while its unit is idle. The table gives the times at which each unit may load, counted in ``clk_samp`` cycles from each swap as in the frame schedule. A gate may stay open for up to six cycles after the last cycle given, while its pipeline drains. Before the first swap after a reset, none of the units with a window of cycles is busy. While the ``clk_samp`` domain is in reset, only the active configuration and the coefficient clear may load.

.. list-table::
   :header-rows: 1

   * - gate
     - unit
     - may load
   * - ``u_fft_fwd.u_arithmetic_gate``
     - forward butterflies
     - cycles 0 to 1,134
   * - ``u_fft_fwd.u_operand_gate``
     - forward read data, for the engine and the corrector
     - cycles 0 to 1,410
   * - ``u_fft_fwd.u_write_gate``
     - forward write stage
     - cycles 0 to 1,134, and once in 16 cycles for a decimator pair
   * - ``u_fft_fwd.u_hold_gate``
     - decimator pair holding register
     - once in 16 cycles
   * - ``u_fft_inv.u_arithmetic_gate``
     - inverse butterflies
     - cycles 0 to 1,032
   * - ``u_fft_inv.u_operand_gate``
     - inverse read data, for the engine and the readout
     - cycles 0 to 1,225
   * - ``u_fft_inv.u_write_gate``
     - inverse write stage, for the engine and the corrector
     - cycles 0 to 1,410
   * - ``u_fft_inv.u_hold_gate``
     - corrector write holding register
     - cycles 1,135 to 1,410
   * - ``u_corrector.u_gate_pass``
     - corrector pass
     - cycles 1,135 to 1,410
   * - ``u_corrector.u_gate_port``
     - coefficient memory port
     - the pass, the clear after a reset or a change of bin, and a COEF_RE read or COEF_IM write
   * - ``u_corrector.u_gate_readback``
     - coefficient read data
     - a COEF_RE read
   * - ``u_reorder.u_capture_gate``
     - readout into the reorder buffer
     - cycles 1,034 to 1,225
   * - ``u_reorder.u_pin_gate``, ``u_out_gate``
     - output stage
     - once in 8 cycles
   * - ``u_decimator.u_output_gate``
     - decimator output
     - once in 8 cycles
   * - ``u_reg_port.u_port_gate`` (``clk_cfg``)
     - register port, ``clk_cfg`` side
     - an access, from the request until ``cfg_ack`` falls, and while ``rst_cfg_n`` is low
   * - ``u_reg_port.u_access_gate``
     - register port, ``clk_samp`` side
     - an access
   * - ``u_reg_port.u_nco_gate``
     - NCO register
     - an NCO write
   * - ``u_reg_port.u_staging_gate``
     - coefficient staging register
     - a COEF_RE write
   * - ``u_reg_port.u_latch_gate``
     - coefficient read latch
     - a COEF_RE read
   * - ``u_sequencer.u_active_gate``
     - configuration in effect
     - the frame boundary sample 1536F, and in reset
   * - ``u_sequencer.u_even_gate``, ``u_odd_gate``
     - decimated sample pairing
     - once in 16 cycles
   * - ``u_sequencer.u_context_gate``
     - frame context
     - the swap

An access lasts from the rise of ``cfg_req`` until ``cfg_ack`` falls. One that a reset of the register port cuts may still be carried out on the ``clk_samp`` side, after a wait of up to a pass and a clear. The clear after a change of bin comes before the pass of the first frame with the new bin, and a write close to a boundary may reach the frame after it.

Start-up
--------

After the internal ``clk_samp`` reset is released the coefficient memories are cleared to zero in 256 cycles, and the frames are discarded until frame 1, which holds only post-reset samples. A discarded frame updates no coefficient and produces no output, so no uninitialized SRAM word reaches an output or a coefficient. ``out_valid`` stays low until the first sample of frame 1.

Timing budgets
--------------

* A stage has about 9.9 ns of logic at ss after 375 ps of uncertainty, 5% derate, a clock-to-Q of 0.8 ns (sdfxtp_1), a setup of 0.46 ns and 0.3 ns of skew between gated and free branches. Clock-gate enables and paths into reset flops have about 9.5 ns. A full adder takes about 1.2 ns there, so every multiplier of 12 bits or wider is pipelined over two or three stages.
* SRAM read data is ready about 6.8 ns after the rising edge (typical view plus 10% derate), which leaves about 5 ns to a flop within 50 um of the pin.
* ``clk_samp`` insertion delay is at most 3.5 ns at ss, because the ADC launches with the clock that enters the block and every picosecond of insertion moves the capture edge later. We plan 3.0 ns for the 4.2 mm path to the north-east corner. Skew is at most 0.7 ns (0.5 ns planned). Both are measured over every sink, SRAM clock pins included.
* Static IR drop is at most 3% (54 mV) per rail, with 6 mW for each SRAM.

Clock latency budget
--------------------

The figures in this section were read on r21's final database at ss, on the final stage's SPEF with the clock report's measure (late rising arrival with the SDC's derates at every flop and SRAM clock pin), which gives 3.221 to 4.062 ns. The kit's max RC, which sign-off extracts and the clock report now reads, puts every figure about 4% later (3.335 to 4.233 ns, trunk 0.500 ns/mm).

.. list-table:: Stage delays at ss, r21
   :header-rows: 1

   * - stage
     - cells
     - delay (ns)
   * - port and root
     - clkbuf_4 port driver, clkbuf_16 root
     - 0.39
   * - trunk, root output to branch input
     - clkbuf_16 repeaters and feeder drivers on the double-width rule
     - 0.18 + 0.465 per mm (0.500 on the kit's max RC)
   * - tree builder, two levels
     - clkbuf_16
     - 0.66
   * - clock gate
     - sdlclkp_4
     - 0.32 to 0.52, 0.45 median
   * - gate root buffer
     - clkbuf_16 beside the gate
     - 0.25 to 0.66, 0.45 median
   * - SRAM clock buffer
     - clkbuf_16
     - 0.22 to 0.38
   * - balance buffer
     - clkbuf_4
     - 0.21 to 0.49, 0.23 median

The trunk figure is a fit over the 74 branch inputs that the feeders drive, up to 3.3 mm from the pin. Between repeaters it is 0.52 to 0.59 ns/mm at 0.8 mm spacing and 0.74 to 0.79 ns/mm at 0.46 mm, so closer repeaters cost more than they save. As routed the trunk carries 0.148 fF/um against the 0.215 fF/um of the placement estimate, which is close to the 0.45 ns/mm estimated in r11.

.. list-table:: Three sinks of r21 at ss, delay by stage (ns)
   :header-rows: 1

   * - stage
     - ``u_sequencer.active_step[0]``, latest flop
     - ``u_coef_re`` ``clk0``, latest SRAM pin
     - ``u_fft_fwd.operand1[13]``, earliest flop
   * - port and root
     - 0.389
     - 0.389
     - 0.388
   * - trunk
     - 0.994
     - 1.016
     - 0.699
   * - balance buffers
     - 1.057 (4)
     - 2.251 (9)
     - 0.693 (2)
   * - clock gate and gate root
     - 0.983
     -
     - 0.735
   * - tree builder
     - 0.638
     -
     - 0.705
   * - SRAM clock buffer and its wire
     -
     - 0.384
     -
   * - insertion
     - 4.062
     - 4.043
     - 3.221

Before balance delay a sink at Manhattan distance d from the ``clk_samp`` pin comes at about 1.23 ns + 0.465 ns/mm x d ungated, 1.68 ns + 0.465 ns/mm x d behind a gate, 2.13 ns + 0.465 ns/mm x d behind a gate and a gate root buffer, and 0.85 ns + 0.465 ns/mm x d at an SRAM clock pin (within 0.4 ns for 88% of r21's sinks). From the tree stage to the final database r21 moved from 3.309 to 4.021 ns (skew 0.712) to 3.221 to 4.062 ns (0.841). The trunk came 0.06 ns/mm faster once routed, so branches balanced against the slower estimate kept their padding while the branch that set the level came earlier, and one gate root buffer that drove its taps across the north row added 0.30 ns on the latest flop's path.

The budget for the farthest sink of a zone, on the kit's max RC, is 0.39 ns for the port and root, 0.18 ns + 0.50 ns/mm for the trunk, 0.66 ns for the tree builder, 0.45 ns for a gate, 0.45 ns for a gate root buffer and 0.15 ns of growth after the tree stage. Within 3.5 ns this allows 4.2 mm to an ungated sink, 3.3 mm to a gated one and 2.4 mm to one behind a gate root buffer. Every other sink is delayed to within 0.7 ns of the latest, so the registers beside the pin (1.23 ns) carry about 1.6 ns of balance delay.

.. list-table:: Farthest sinks by zone, budget on the kit's max RC
   :header-rows: 1

   * - zone
     - farthest distance (mm)
     - ungated (ns)
     - behind a gate (ns)
     - behind a gate root buffer (ns)
   * - west strip
     - 1.8
     - 2.28
     - 2.73
     - 3.18
   * - south strip, to the reorder SRAM's write side
     - 2.4
     - 2.58
     - 3.03
     - 3.48
   * - middle channel, east end
     - 2.9
     - 2.83
     - 3.28
     - 3.73
   * - north strip over column 3
     - 3.2
     - 2.98
     - 3.43
     - 3.88
   * - north-east slot
     - 3.7
     - 3.23
     - 3.68
     - 4.13

With the reorder SRAM in the south-east slot no ungated sink and no SRAM clock pin is outside the budget. Beyond it are the gated groups behind gate root buffers farther than 2.4 mm, of which the inverse engine's operand and arithmetic groups at the east end of the middle channel and over column 3 were the latest branches before balance in r21 and in the global-route study of this floorplan, and any gated flop that the placer puts in the north-east slot (98 flops there on the placed database). They set the level that every other branch is delayed to. A gate root buffer is there because a group larger than one tap, or spread over two zones, needs more drive than the gate's own.

Floorplan
---------

Utilization counts standard cells, taps and macros over the core. The SRAMs take 7 x 479.78 x 397.5 = 1.335 mm2. With about 0.48 mm2 of standard cells at 40,000 cells, 46% gives a core of about 3.95 mm2, which is 2,430 x 1,620 um at 3:2. The outline is set from the first synthesis and frozen with the RTL.

* West strip, planned at about 330 um and 286 um wide in the built outline, since column 4 is flush with the east edge and the strip takes what is left: the ADC capture registers at the south-west corner beside ``adc_*`` and ``clk_samp``, then the NCO mixer and the decimator.
* Four columns of SRAMs, 480 um wide with 50 to 60 um channels, in two rows with a 300 um channel between them and about 250 um of logic above and below, because every SRAM has pins on all four sides. Column 1 holds the forward banks, column 2 the coefficient SRAMs and column 3 the inverse banks. Column 4 holds the reorder SRAM in the south row, and its north slot is left to logic.
* Each engine's logic sits in the channels of its own column. The output stage sits at the east end of the middle channel, beside the reorder SRAM's read port. The register port pins and the ``clk_cfg`` logic sit on the north edge above column 2, next to the coefficient SRAMs.
* Pins: ADC bus and ``clk_samp`` at the west end of the south edge, outputs on the east edge beside the middle channel, register port on the north edge, test pins on the west edge.

Every SRAM is written through port 0 and read through port 1. Port 0's pins are on the macro's south edge (``din0``, ``wmask0``, ``clk0``, one ``addr0`` bit) and west edge (``addr0``, ``csb0``, ``web0``), and port 1's on the north edge (``dout1``, ``clk1``, one ``addr1`` bit), the east edge (``csb1``, three ``addr1`` bits) and the east end of the south edge (four ``addr1`` bits). The south row is R0 and the north row MX, so the read ports face the middle channel and the write ports face the outer strips. A net between the middle channel and an outer strip crosses a row, which blocks met1 to met4, through a 55 um column channel or round the macros. On the placed database of the plan below, 138 signal nets join the middle channel to the south strip and 146 to the north strip, counted east of the west strip (r21's floorplan: 109 and 219). The three channels of a row hold about 500 vertical tracks on met2 and met4 (0.46 and 0.92 um pitch over 55 um), so the crossings take about 30% of them, and the channels keep their width and stay free of cells.

The reorder SRAM in the north-east slot put its write registers and ``clk0``, the block's farthest sinks at 3.8 mm from the clock root, in the corner. In the south row they are 2.5 mm away, on the south strip, which the clock reaches along the south edge. The readout's 32 data bits still cross a row, from the inverse banks' read registers in the middle channel to ``din0`` in the south strip, as they crossed the north row before. The register port was also tried at the west end of the north edge, above the NCO. It pulled the NCO and the configuration registers into the south-west corner, and the global route overflowed there (55 tiles) with 0.8 pF nets, so the port stays above column 2.
Each SRAM's write port edge (the south edge in the south row, the north edge in the north row) has a band that starts at the halo and runs 90 um into the strip, as wide as the macro with its halo and clipped to the core. The global placer treats every other site of the band as blocked, so cells reach half of the placement density there (0.20 against 0.40). At the placement density alone the NCO's logic (about 34,000 um2 of cells) filled the south strip below column 1 at 35 to 60% right up to the forward bank's write port, and the global router detoured short nets there by up to 2.5 mm: 138 nets had guides over three times their pin box, against 84 or fewer in any other zone. With the band the count below column 1 falls to 53 and setup before the global-route repair goes from -2.157 to -1.115 ns. The detours move in part to the west strip beside column 1 (the decimator, y = 258 to 656 um), which takes 132 such nets against 40 before, where the same bank's ``addr0``, ``csb0`` and ``web0`` pins face the strip. A band with a quarter of the sites made the global route overflow. The blockages are soft, so repair buffers, clock buffers and the legalizer may use the band.

* Power: met1 rails, met4 vertical straps and met5 horizontal straps, which are the block's supply pins for the chip's met5. Over the SRAMs the met5 straps land on the SRAMs' met4 rings. Signals use met1 to met4 only.
* Clock: the root at the south-west corner drives one feeder for the front end and one for each column's share of each zone (south strip, middle channel, north strip). A feeder runs north up the west strip to its own strip or channel and then east along it, with repeaters where its load needs them, so no feeder crosses an SRAM row. Sinks are grouped by zone before they are split into taps by unit, so that no tap's net has sinks on both sides of a row. The tree builder builds below the taps. Each SRAM clock pin has a buffer of its own beside it, outside the halo on the pin's edge, fed from the zone that the pin faces. The branches differ in length, so after the tree is built every branch that is early against the latest gets delay buffers at its input, whole branches first and then single leaves, as the latency budget below sets out.

Placement and routing
---------------------

* SRAM registers. Every register that drives an SRAM input or takes its read data is placed before global placement at a free slot outside the halo, opposite its pin, and held there while the placer spreads the rest of the logic around it. It is released to the detailed placer afterwards. The read half cycle then has the wire to the next row of cells only, and the write nets stay short. ``flow/sram_registers.tcl`` finds these registers by their connections to the SRAM pins.
* SRAM input buffers. Every SRAM input that is not tied gets a buf_4 beside its pin. The buffers are not held against repair, because hold repair stops (RSZ-3009) when a held buffer is the only load that it could split off. A long net then ends on the buffer's gate (0.2475 um2) and not on the SRAM pin's (0.06 um2, the gate area that the flow gives the view), so the antenna ratio at the pin is about four times lower, and the pin's slew is the buffer's.
* Long wires. The placement, routing and ECO repairs buffer any signal wire longer than 600 um. buf_4 at ss_100C_1v60 adds about 4.2 ns of output slew per pF (its rise transition table between 0.09 and 0.33 pF), and a met2 or met3 signal wire as extracted carries about 0.2 fF/um, so a straight wire of 800 um with a 0.03 pF load gives 0.19 pF and about 0.8 ns. Detailed routing does not keep wires straight beside the SRAMs. In r15 the one signal net over the 1 ns limit ran 770 um between its pins and was routed 1,825 um around a coefficient SRAM, and its loads reached 1.07 ns at ss on a clkbuf_16 driver. At 600 um the same detour gives 0.65 to 0.83 ns, as the slew goes with the square of the length or with the length.
* ECO. After detailed routing the block is repaired on its extracted wires, with the kit's extraction rules for each corner (max at ss, nominal at tt, min at ff), as sign-off extracts. The shift session runs first and repairs slew, capacitance and fanout, then hold and removal under the shift constraints. It is a session of its own, because the functional constraints' false hold paths from the reset pins and between the clocks would hide the shift-mode removal checks at the ``clk_cfg`` reset synchronizer and the scan hop into ``clk_cfg``. The functional session follows and repairs slew, capacitance and fanout, then setup, then hold, so setup is repaired on the wires that the last route leaves. In r22 the functional session came first, and the shift session's route of the whole block moved the detours of the NCO's nets after the setup repair, so functional setup fell from +0.170 to -0.643 ns with no later repair. The design repair sizes its buffers on straight Steiner wires and does not see a detour round an SRAM, so each signal net that it leaves over the slew limit at ss on its extracted wires is then taken along its routed path. A buffer that stands across an SRAM from all its loads is moved to their side if its own input net stays shorter than the routed net, and any other net is split on its routed path by buf_4 to clkbuf_16 buffers, each sized by the routed wire that it drives. Drive-1 and drive-2 buffers are kept out of the design repair, because in r21 they were left driving long routed wires. Hold is repaired to 0.05 ns. Each session keeps unchanged cells in place and a site free beside each changed one, then routes the whole block again from its guides and runs up to two antenna rounds, which route incrementally. In r23e the sessions routed the changed nets incrementally instead. The first session's incremental route converged in 240 s, but it left 19 ``clk_samp`` feeder nets open, which sign-off found, and the second session's incremental route stopped with a connectivity error (DRT-0206). Those routes also moved clock arrivals at ff by up to 0.14 ns, which a hold margin of 0.2 ns (1,676 buffers) did not cover. ``ECO_MODES`` names the sessions (both by default). A repair whose route is not clean is rejected, and its input database goes on. The functional timing is extracted and reported again at the end.

Layout
------

The GDS is streamed from the final DEF with the kit's cell layouts. Two hd masters draw their nitride poly cut (NPC) less than 0.27 um inside a side edge: and2_0 on its left edge, set back 0.16 um from y = 1.345 to 1.9 um, and conb_1 on both edges, set back 0.255 um. Where the neighbour's NPC reaches the shared edge over the same height, the two shapes are closer than the NPC spacing of 0.27 um (npc.2), and the rule asks for such shapes to be merged. ``scripts/npc_edges.py`` finds these masters at build time in the kit's cell GDS, with cell boundaries from the merged cell LEF, and lists the masters that can meet each set-back edge (66 for and2_0, 5 for conb_1).

The GDS stage then merges them in the top cell. It sizes the merged NPC of the whole layout up by 0.135 um and down again, and adds only the difference, so every gap under 0.27 um is closed whichever cells abut, and no cell or placement changes. Magic's sky130A extraction reads NPC only to find high-resistance poly resistors, which also need the poly resistor layers, so LVS extracts the same devices. The tie cell keeps its one-site padding in placement.

Size
----

The first synthesis, at ``TAPS`` = 48, gave 45,918 cells. ``TAPS`` moves the size most, so it was set to the allowed value that brings the total nearest 40,000.

.. list-table:: Cells per unit at the first synthesis (``make synth``, ``TAPS`` = 48)
   :header-rows: 1

   * - unit
     - cells
   * - ``u_corrector``
     - 15,148
   * - ``u_decimator``
     - 8,698
   * - ``u_fft_fwd``
     - 7,895
   * - ``u_fft_inv``
     - 7,782
   * - ``u_nco``
     - 5,389
   * - ``u_reg_port``
     - 438
   * - ``u_sequencer``
     - 334
   * - ``u_reorder``
     - 238
   * - total
     - 45,918

The decimator alone, synthesized with the same recipe, has 6,428, 9,170, 8,606 and 11,455 cells at 32, 40, 48 and 56 taps, so 32 taps is the setting nearest 40,000. With it ``make synth`` gives 40,488 cells flat (319,105 um2 of standard cells), and the planned size of 40,000 stands. The units' counts before flattening add up to 43,604, because flattening merges logic across the unit boundaries. The corrector is the unit that grew against its estimate of 8,000 (15,150 cells): its two complex products are Booth arrays with kept prefix adders, because the mapper turns plain adders into ripple chains that miss the cycle.

RTL freeze
----------

The RTL is frozen at commit 53c95b4, the last change to ``rtl/`` and ``design.json``. The runs since (clock tree, routing, gate-level bench, equivalence, structure and crossings on the layout's netlists) have asked for no RTL change. A later change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - synthesized cells
     - 40,488 (40,481 standard cells and 7 SRAMs)
     - ``make synth``
   * - standard-cell area at synthesis
     - 319,105 um2
     - ``make synth``
   * - standard-cell area with scan flops, at the floorplan
     - 351,448 um2
     - ``make floorplan``
   * - macro area
     - 1,334,988 um2 (7 x 479.78 x 397.5 um)
     - SRAM LEF
   * - die
     - 2,390.84 x 1,600.32 um, 3,826,109 um2
     - ``make floorplan``
   * - core
     - 2,370.38 x 1,577.60 um, 3,739,511 um2
     - ``make floorplan``
   * - starting utilization
     - 46.1% (standard cells, taps and macros over the core)
     - ``make floorplan``

The die is 3:2 (1.494) and sized from the synthesized area at 46% starting utilization, rounded to the placement sites and rows.

Test
----

Full scan with eight chains balanced to within one flop, inserted after synthesis and stitched by placement. Each chain takes a band of the die's height and starts and ends at the west edge beside its pins, so its first and last flops, which count as port registers in the port skew, sit near the clock root and not beside a far SRAM. Chains stay inside one clock domain, except where one chain passes from ``clk_samp`` flops into the ``clk_cfg`` flops. That direction launches from the later tree (about 3 ns) into the earlier one (under 1 ns), so the hop has about 2 ns of hold margin. Both clocks are the same tester clock in ``shift``. The cell list excludes lockup latches. No chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their test enable.

Cell list
---------

``scripts/cell_list.py`` reads the installed hd Liberty at build time and excludes every cell with a series stack deeper than three (nand4, nor4, and4, or4, a41, o41, a2111 and o2111 forms), xor3, xnor3, mux4, every non-clock cell of drive 8 or more, every latch except the clock gates, and the lpflow and probe cells. The list feeds synthesis and every repair step, and an audit of each netlist written must find zero excluded cells.

The script takes a cell for a clock cell by its name (the clkbuf, clkinv, clkinvlp and clkdlybuf4s families) or, for the integrated clock gates, by Liberty's ``clock_gating_integrated_cell`` attribute, and keeps clock cells at every drive. The flow's signal repair uses clkbuf_8 and clkbuf_16 as repeaters on signal nets (the ``wire`` and ``max_length`` buffers of ``repair_design``, 239 of them in r21's final netlist), because buf_8, buf_12 and buf_16 are excluded and the long nets from a corner to the far end of the block need more drive than buf_6 gives. The audit reports them without failing, as clock cells outside the clock network, which it traces forward from ``clk_samp`` and ``clk_cfg`` through buffers, inverters and clock gates to the clock pins.

Verification
------------

The model in ``model/`` writes the testbench's vectors into ``tests/cases/`` and measures image rejection. The top-level testbench compares every output sample with the model and checks the strobe spacing. Its runs are a sustained workload of at least ten frames, each reset alone in mid-traffic and in mid-access, an access in the first cycle after each reset, register and coefficient access with loads while adaptation runs, NCO and STEP writes in every phase of the frame, an odd NCO bin, same-bank mirror pairs and a full-scale input at 45 degrees. The gated-clock check runs every testbench run again on the RTL, inside a wrapper that watches each gate and fails the run on an edge outside the rules of Clock gating. It is not run on the netlists.

Image rejection
---------------

``python3 model/image_rejection.py`` runs the bit-exact model with ``TAPS`` = 32 on a modelled frequency-dependent mismatch (M1: Q path against I path with a gain of 1.015, 1 degree of phase, a three-tap response with 0.025 at lag 4 and -0.015 at lag 11, and a skew of 0.05 sample), adapts at STEP 0 for 400 frames and measures the last 32. The figure is the worst tone's wanted power against the power at its mirror bin in the output. The skew rows are measured otherwise, because each of the equal tones sits in the other's mirror bin. Their only mismatch is the Q path delayed 0.1 sample. They adapt for the frames and at the STEP given in the table, then hold the coefficients (ADAPT_EN 0) and measure a probe tone at +40 bins, 1,600 LSB, over the last 24 of 32 frames. The run takes 17 s.

.. list-table::
   :header-rows: 1

   * - case
     - b
     - stimulus
     - before (dB)
     - after (dB)
   * - sign s, even bin
     - 20
     - tones at +7, +19, +31 bins, 640 LSB, M1
     - 35.5
     - 75.4
   * - sign s, odd bin
     - 21
     - the same
     - 35.5
     - 76.2
   * - s held at +1, odd bin
     - 21
     - the same
     - 35.5
     - 35.4
   * - sign s, even bin
     - 2
     - the same
     - 35.1
     - 78.8
   * - sign s, odd bin
     - 3
     - the same
     - 35.0
     - 86.1
   * - s held at +1, odd bin
     - 3
     - the same
     - 35.0
     - 34.8
   * - 0.1-sample skew, one-sided tone
     - 20
     - tone at +40 bins, 1600 LSB, 300 frames at STEP 0
     - 45.0
     - 78.8
   * - 0.1-sample skew, equal tones
     - 20
     - tones at +40 and -40+1/3 bins, 800 LSB each, 768 frames at STEP 4
     - 45.0
     - 48.0

Without the frame sign an odd bin is not corrected at all, and with it odd and even bins converge alike. The skew rows show the limit of the update rule: with equal power in both bins of a pair the coefficients cannot take the different values that a skew needs. Two tones locked exactly at mirror bins look like an image to the blind update and are cancelled (1.1 dB left), which is inherent in blind circularity restoration.

The same run checks the kept window with a mismatch that needs correction taps at lags +4 and -4. After 2,000 frames of adaptation the last four kept samples of each frame have a residual of -51.0 dB with n = 32 to 223, against -37.5 dB with n = 64 to 255, where negative lags are not protected. With a DC offset of 64 and -48 LSB the self-mirror coefficient stays below 0.27 after 1,000 frames, and one loaded at the rail of 2 - 2^-22 saturates for one frame and then recovers.

