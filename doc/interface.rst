Dushanbe-TEQ interface
======================

This note gives what is seen at the ports and registers of ``teq``, fully enough to verify the block from its pins. The arithmetic and the sector and pass rules are in the specification (doc/specification.rst).

Ports
-----

Every input and output is registered inside the block, with only its port buffer between pin and flop. The exceptions are ``eq_ready``, ``s_axi_rready`` and ``s_axi_bready``, which drive the load enable of their channel's output register through one gate level.

=================  =====  ======  =====  =========================================================================
port               dir    width   clock  meaning
=================  =====  ======  =====  =========================================================================
``clk``            in     1              core clock, 1.176 ns
``rst_n``          in     1       clk    core reset, active low, synchronous
``axi_clk``        in     1              register file clock, ``clk`` divided by two, rising edges aligned
``axi_rst_n``      in     1       axi    register file reset, active low, synchronous
``smp_data``       in     24      clk    samples: bits 5:0 ``x_A[2m]``, 11:6 ``x_A[2m+1]``, 17:12 ``x_B[2m]``, 23:18 ``x_B[2m+1]``
``smp_valid``      in     1       clk    sample cycle of a sector, no backpressure
``eq_data``        out    32      clk    equalized samples ``eq[4h+j]`` in bits ``8j+7`` to ``8j``
``eq_sector``      out    4       clk    sector start number modulo 16, counting dropped and short sectors
``eq_pass``        out    2       clk    pass number
``eq_final``       out    1       clk    last pass of the sector, no LLRs are returned for it
``eq_last``        out    1       clk    last beat of the pass
``eq_valid``       out    1       clk    beat valid
``eq_ready``       in     1       clk    beat taken when ``eq_valid`` and ``eq_ready`` are high at a rising edge
``llr_data``       in     16      clk    LLRs ``llr[4h+j]`` in bits ``4j+3`` to ``4j``, 4-bit signed
``llr_valid``      in     1       clk    LLR beat valid
``llr_ready``      out    1       clk    LLR beat taken when ``llr_valid`` and ``llr_ready`` are high
``s_axi_*``        both           axi    AXI4-Lite slave, 12-bit address, 32-bit data
``irq``            out    1       axi    interrupt, high while any enabled event is set
``scan_en``        in     1              scan shift enable, 0 in functional mode
``test_mode``      in     1              test mode, 0 in functional mode
``scan_in``        in     16             scan chain inputs
``scan_out``       out    16             scan chain outputs
=================  =====  ======  =====  =========================================================================

Samples are 6-bit signed. The port registers and reset pipelines add a fixed latency to the sample input. A sector is the run of ``smp_valid`` high that starts after a cycle with ``smp_valid`` low, or in the first cycle after the core reset ends.

``eq_valid`` stays high until the beat is taken, and the beat's fields don't change meanwhile. ``llr_ready`` is driven from a flop.

Sector starts are counted from 0 after a core reset, and every start while CTRL.ENABLE is set counts, including those that are dropped or turn out short. A taken sector's beats carry its start number as ``eq_sector``, so a number that never appears at the output marks a sector that was dropped or short.

An LLR beat is stored only for a pass that owes one. After a pass aborted by the watchdog, every beat still owed for its sector is taken and discarded before any beat is stored for a later sector: the rest of the stream the aborted pass was reading and, when its beats carried ``eq_final`` low, its own stream of ``L/4`` beats. An aborted pass still sends all of its beats, the last with ``eq_last``. A beat that arrives while nothing is owed is also taken and discarded.

The watchdog counts a cycle only when a pass waits on the LLR interlock and the decoder has taken every beat sent before that pass started. While ``eq_ready`` low keeps such an earlier beat at the output, the count holds its value, so that stall alone does not abort the pass. The specification gives the exact rule (Aborted passes).

The decoder must return LLR beat ``h`` of a pass within 9,200 cycles of taking equalized beat ``h`` for the block to run at full rate, and must be reset with ``rst_n``.

AXI4-Lite
---------

The slave has one outstanding read and one outstanding write. AW and W are accepted together: ``awready`` and ``wready`` rise together for one cycle, after ``awvalid`` and ``wvalid`` have both been seen high. ``arready`` is high for one cycle after ``arvalid`` has been seen high. ``bresp`` and ``rresp`` are always OKAY (0). ``awprot`` and ``arprot`` are ignored. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. A read of an unmapped address returns 0, and a write to it has no effect.

``wstrb`` selects bytes. A register bit is written only when its byte's strobe is set. A W1C bit is cleared only when its byte's strobe is set. A counter is cleared by a write with any strobe bit set.

For core-domain addresses (0x100 to 0x1FC), ``awready``, ``wready`` and ``arready`` stay low in every ``axi_clk`` cycle that begins after a ``clk`` edge at which ``rst_n`` is sampled low, until the core reset has ended in every core flop. The held access is then served normally. A write whose ready was already high completes at the next ``axi_clk`` edge, before the reset reaches any core flop. Its effect is that of any earlier write, because the core reset clears everything a core-domain write can change (events, counters and the reload request). AXI-domain registers are served during a core reset.

Outcomes where requests meet
----------------------------

* A read and a write to one register whose handshakes complete at the same ``axi_clk`` edge: the read returns the value before the write.
* A read whose handshake is at a later ``axi_clk`` edge than a write's sees the write, for AXI-domain and core-domain registers alike.
* A W1C clear and a new event of the same bit at one edge: the bit stays set.
* A counter clear and an increment at one edge: the counter becomes 1.
* A counter at 0xFFFF holds its value.
* Back-to-back writes to COMMAND each act once.
* Configuration written during a sector, MU, LLR_WATCHDOG and the INIT registers included, applies to the next sector that starts, and an AXI reset does not change the settings of a sector already taken. CTRL.PARITY_INVERT and IRQ_ENABLE act at once.
* A write to CTRL, SECTOR_LEN, PASSES, MU, LLR_WATCHDOG or an INIT register applies to a sector if its handshake edge comes at most 2 ``clk`` edges after the edge at which that sector's first sample is sampled at the port. For a COMMAND write the limit is 1 edge.
* An LLR word is always read by the pass that needs it before the next pass's LLRs overwrite it.
* An LLR word that has arrived but still waits in the return write buffer is not read. The pass reads it after its macro write, whatever the timing of ``llr_valid``.

Register map
------------

AXI-domain registers (reset by ``axi_rst_n``):

=======  ================  ======  ===========  =========================================================================
address  name              access  reset        fields
=======  ================  ======  ===========  =========================================================================
0x000    ID                RO      0x54455131   block identifier
0x004    CTRL              RW      0x0000000E   0 ENABLE, 1 ADAPT_TAPS, 2 ADAPT_GAIN, 3 ADAPT_SKEW, 8 PARITY_INVERT
0x008    SECTOR_LEN        RW      36800        15:0 sector length in channel bits
0x00C    PASSES            RW      2            2:0 passes per sector
0x010    MU                RW      0x00040404   3:0 TAPS, 11:8 GAIN, 19:16 SKEW (step shifts)
0x014    LLR_WATCHDOG      RW      20000        19:0 counted cycles that a pass may wait on the LLR interlock
0x018    IRQ_ENABLE        RW      0            5:0 one enable per EVENTS bit
0x020    INIT_GAIN         RW      0x00004040   7:0 reader A, 15:8 reader B (64 is 1.0)
0x024    INIT_DELAY_A      RW      0x4000       15:0 delay, 2 integer and 14 fractional bits
0x028    INIT_DELAY_B      RW      0x4000       15:0
0x030    INIT_TAPS_A0      RW      0x00000020   taps 0 to 3 of reader A, tap k in bits 8k+7 to 8k
0x034    INIT_TAPS_A1      RW      0            taps 4 to 7 of reader A
0x038    INIT_TAPS_B0      RW      0x00000020   taps 0 to 3 of reader B
0x03C    INIT_TAPS_B1      RW      0            taps 4 to 7 of reader B
=======  ================  ======  ===========  =========================================================================

Writes clamp. SECTOR_LEN stores ``min(max(v, 4), 36800)`` rounded down to a multiple of 4, with ``v`` the 16-bit value after the strobed bytes have been merged into the old one. PASSES stores ``min(max(v, 1), 4)`` with ``v`` the written bits 2:0. Taps at or above ``NUM_TAPS`` read as 0 and ignore writes. Unlisted bits read as 0.

Core-domain registers (reset by ``rst_n``):

=======  ================  ======  ===========  =========================================================================
address  name              access  reset        fields
=======  ================  ======  ===========  =========================================================================
0x100    STATUS            RO      0            1:0 slot 0 state, 3:2 slot 1 state (0 free, 1 filling, 2 full, 3 iterating), 4 pass running, 5 reload pending
0x104    EVENTS            W1C     0            0 DONE, 1 DROPPED, 2 SHORT, 3 TIMEOUT, 4 PARITY, 5 LONG
0x108    COMMAND           WO      0            0 RELOAD: request an INIT reload for the next sector that starts
0x110    COUNT_DONE        RO/C    0            15:0 sectors whose last beat was taken
0x114    COUNT_DROPPED     RO/C    0            15:0 sectors dropped for want of a slot
0x118    COUNT_SHORT       RO/C    0            15:0 short sectors
0x11C    COUNT_TIMEOUT     RO/C    0            15:0 passes aborted by the watchdog
0x120    COUNT_PARITY      RO/C    0            15:0 words read with a parity error
0x140    COEF_GAIN         RO      0x00004040   7:0 ``g_A``, 15:8 ``g_B``
0x144    COEF_DELAY_A      RO      0x4000       15:0 ``D_A``
0x148    COEF_DELAY_B      RO      0x4000       15:0 ``D_B``
0x150    COEF_TAPS_A0      RO      0x00000020   ``w_A[0..3]``
0x154    COEF_TAPS_A1      RO      0            ``w_A[4..7]``
0x158    COEF_TAPS_B0      RO      0x00000020   ``w_B[0..3]``
0x15C    COEF_TAPS_B1      RO      0            ``w_B[4..7]``
=======  ================  ======  ===========  =========================================================================

In STATUS, pass running is set from a pass's issue until the pass has drained, stalls included, and a slot is iterating until its last pass, or an aborted pass, has drained and is free from then on, although that pass's last beats may still wait at the output.

RO/C registers are cleared by a write. COMMAND reads as 0. The COEF registers show the live coefficient state (reset from the INIT registers' current values) and are read while no pass runs. Events:

* DONE: the last beat of a sector's last pass has been taken.
* DROPPED: a sector started while no slot was free.
* SHORT: the run of a taken sector ended before its sector length.
* TIMEOUT: a pass was aborted by the LLR watchdog. The pass still sends all of its beats, and its sector gets no further pass.
* PARITY: a sample or LLR word was read with a parity error.
* LONG: the run of a taken sector was longer than its sector length (the extra samples were ignored).

``irq`` is registered on ``axi_clk`` and is high while ``EVENTS & IRQ_ENABLE`` is not zero.
