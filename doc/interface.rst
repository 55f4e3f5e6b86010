Pelite-DDC interface
====================

The block has three functional interfaces: the ADC input and the demodulator output on ``clk_samp``, and the register port on ``clk_cfg``. The arithmetic behind the output and the frame schedule are given in the specification (Pelite-DDC specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_samp``
     - in
     - 1
     -
     - south, west end
     - sample clock, 80 MHz, from the ADC
   * - ``rst_samp_n``
     - in
     - 1
     - async
     - south, west end
     - reset of the ``clk_samp`` domain, active low
   * - ``adc_i``, ``adc_q``
     - in
     - 12 each
     - ``clk_samp``
     - south, west end
     - ADC samples, two's complement
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk_samp``
     - east
     - corrected samples at 10 MS/s, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk_samp``
     - east
     - high for one cycle with each output sample
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - register port clock, 40 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - reset of the register port, active low
   * - ``cfg_req``
     - in
     - 1
     - ``clk_cfg``
     - north
     - access request
   * - ``cfg_write``
     - in
     - 1
     - ``clk_cfg``
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - north
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - north
     - access done
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - north
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - tester
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     - tester
     - west
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - tester
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester
     - west
     - scan chain outputs

ADC input
---------

The ADC pair is sampled on every rising edge of ``clk_samp``, with 5.0 ns of input delay counted from the ``clk_samp`` pin. Sample numbering after a reset is given in the specification (Sample indexing). Samples presented while the ``clk_samp`` domain is in reset are ignored.

Output
------

Each output sample is presented for one cycle with ``out_valid`` high, and ``out_i`` and ``out_q`` hold their value until the next strobe. They carry no meaning while ``out_valid`` has not yet been high since the last reset. Once running, ``out_valid`` is high in exactly one cycle out of every eight, without a gap from one frame to the next, and the demodulator applies no backpressure. The strobe for ``d[m]`` is raised by ``clk_samp`` edge E + 4,397 + 8m, where E is the first edge that samples ``rst_samp_n`` high (the specification's Sample indexing). The first strobe after a reset, carrying ``d[160]`` of frame 1 after correction, is therefore raised by edge E + 5,677. ``out_valid`` is low while the ``clk_samp`` domain is in reset and until that first sample.

Register port
-------------

The port is a four-phase request and acknowledge on ``clk_cfg``:

1. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable.
2. The block raises ``cfg_ack`` once the access is done. ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The master drops ``cfg_req`` and may change the other inputs.
4. The block drops ``cfg_ack`` on the fourth or fifth ``clk_cfg`` edge after raising it, or on the first edge that sees ``cfg_req`` low if that is later. The next request is accepted only after that.

The access is carried into ``clk_samp``, where all registers live, and the acknowledge is carried back. The block accepts a request on the first ``clk_cfg`` edge that sees ``cfg_req`` and is at least the fifth edge to see ``rst_cfg_n`` high after its last assertion, however short, and the third to see ``rst_samp_n`` high. ``cfg_ack`` rises on the fifth ``clk_cfg`` edge after the accepting edge, or the sixth when a synchronizer resolves late. A COEF_RE read and a COEF_IM write with the staging flag set pass through the corrector, which adds four ``clk_samp`` cycles to a read and three to a write. They are acknowledged on the seventh edge, or the eighth when a synchronizer resolves late. A staged write can also come on the sixth edge when a ``clk_samp`` edge falls just after the accepting edge and ``clk_samp`` runs faster than twice ``clk_cfg``. Both may take longer while the coefficient memories are busy, never less. ``cfg_ack`` stays low while either domain is in reset. No register clears on read.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An address not listed reads 0 and ignores writes, and both are acknowledged. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x50444443
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0x00000003
     - bit 0 CORR_EN (apply the correction), bit 1 ADAPT_EN (update the coefficients)
   * - 0x02
     - NCO
     - RW
     - 0x00000000
     - bits 23:0 NCO word; bits 23:13 are the signed bin b
   * - 0x03
     - STEP
     - RW
     - 0x00000006
     - bits 4:0 STEP, the update step ``mu = 2^-STEP``
   * - 0x04
     - STATUS
     - R, W1C
     - 0x00000200
     - bit 0 PENDING, bit 1 CLEARING, bit 8 OVERRUN (sticky), bit 9 RESET_SEEN (sticky)
   * - 0x05
     - FRAME
     - R
     - 0x00000000
     - bits 15:0 input frame count, the F of the ADC sample being taken
   * - 0x08
     - COEF_ADDR
     - RW
     - 0x00000000
     - bits 7:0 bin k for coefficient access
   * - 0x09
     - COEF_RE
     - RW
     - 0x00000000
     - bits 23:0 real part of ``w[k]``; reads sign-extended to 32 bits
   * - 0x0A
     - COEF_IM
     - RW
     - 0x00000000
     - bits 23:0 imaginary part of ``w[k]``; reads sign-extended to 32 bits

CTRL, NCO and STEP read back the value last written. They take effect together at the next frame boundary (the specification's Configuration changes). PENDING is 1 from such a write until the values are in effect and any coefficient clear that they cause is done. CLEARING is 1 while the coefficient memories are being cleared, after a reset or a change of bin. OVERRUN is set when a frame's processing had not finished at its swap. RESET_SEEN is set by every reset of the ``clk_samp`` domain. A write of STATUS clears each sticky bit whose data bit is 1. FRAME counts frame boundaries since the ``clk_samp`` reset and wraps at 65,536.

Coefficient access
~~~~~~~~~~~~~~~~~~

A coefficient is 48 bits, so it takes two data accesses. The halves are joined so that no corrector pass sees or returns half a coefficient:

* A write of COEF_ADDR sets the bin and clears the staging flag.
* A write of COEF_RE puts the real part into a staging register and sets the staging flag.
* A write of COEF_IM with the staging flag set writes ``w[k]`` from the staged real part and the written imaginary part, into both memories in one cycle. The flag stays set, so a repeated COEF_IM write stores the same value. Without the flag the write is acknowledged and stores nothing.
* A read of COEF_RE reads both memories at COEF_ADDR, latches both halves in a register of its own, leaving the staged real part and the staging flag unchanged, and returns the real part.
* A read of COEF_IM returns the imaginary part latched by the last COEF_RE read, without a memory access.

COEF_ADDR does not advance by itself. A write of COEF_IM with the staging flag set and a read of COEF_RE wait while a corrector pass or a clear owns the coefficient memories, and are acknowledged once done. The longest wait is a pass followed by a clear, about 530 ``clk_samp`` cycles.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - coefficient write of bin k and a corrector pass of the same frame
     - The write waits for the pass. If it is done before the pass starts, the pass uses and updates the written value. If it waits, it lands after the pass and replaces that pass's update of bin k. The pass never sees the staged half alone.
   * - coefficient read of bin k during a pass
     - waits, and returns the value after the pass
   * - writes of NCO, STEP or CTRL during a frame
     - the last value written before the boundary sample 1536F applies to frame F; values of one boundary apply together, so no pass uses a mix of old and new values
   * - a write of NCO that changes the bin, and coefficient writes before PENDING falls
     - the coefficient writes may be erased by the clear that the new bin causes; load coefficients after PENDING reads 0
   * - a write of NCO that leaves the bin unchanged
     - no phase restart, no sign restart and no clear
   * - a write of STATUS and the setting of a sticky bit in the same cycle
     - the bit is set
   * - coefficient access during the clear after a reset
     - waits until the clear is done

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_cfg_n`` alone
     - The register port drops ``cfg_ack`` and forgets the access in progress. The ``clk_samp`` domain and every register keep running. An access that was in progress may or may not have been done. If it is done, it lands before any access accepted after the release. Repeating it leaves the same state, because no access depends on a count or clears on read.
   * - ``rst_samp_n`` alone
     - Every register returns to its reset value, the coefficient memories are cleared, the frame count restarts, ``out_valid`` falls, and RESET_SEEN is set. The register port first clears ``cfg_ack`` on a ``clk_cfg`` edge, then holds any pending request without an acknowledge until the ``clk_samp`` domain is out of reset, and then carries it out. The staging flag is cleared, so a COEF_IM write that follows stores nothing until COEF_RE is written again.
   * - both
     - everything returns to its reset value

The master may raise ``cfg_req`` at any time after ``rst_cfg_n`` rises, also while ``rst_samp_n`` is low. The request is accepted on the edge given under Register port and completes as usual. A request raised in the first cycle after ``rst_cfg_n`` rises, with ``rst_samp_n`` high, is accepted on the fifth edge that sees ``rst_cfg_n`` high. Apart from the two coefficient accesses under Register port, it is therefore acknowledged on the ninth edge after the first edge that sees ``rst_cfg_n`` high, or the tenth when a synchronizer resolves late.

``rst_samp_n`` must be held low for at least four ``clk_cfg`` cycles while ``rst_cfg_n`` is high, because its assertion reaches the ``clk_samp`` domain only after the register port has seen it. An assertion that begins while ``rst_cfg_n`` is low needs no minimum, and the two resets may be released in either order.

``clk_cfg`` may stop while no access is in progress. While it is stopped, ``rst_samp_n`` acts only together with ``rst_cfg_n``.
