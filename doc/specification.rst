Dushanbe-TEQ specification
==========================

Dushanbe-TEQ equalizes and aligns the two readers of a hard-disk sector and iterates with the LLR decoder. Samples from two readers (A and B) are captured into one of two slots while the block runs outer passes over the other slot. In every pass each reader is interpolated to its adapted delay and scaled by its adapted gain, the two readers are combined in a two-input FIR to the partial-response target, and four 8-bit equalized samples leave the block per cycle. From the second pass on, the extrinsic LLRs that the decoder returned for the previous pass give a reference signal, and gain, delay and taps adapt by LMS on one sample in four.

The block is one flat level, ``teq``, on ASAP7 with RVT and LVT cells only, at 850 MHz (``clk``, 1.176 ns) with a register file on ``axi_clk`` (2.352 ns, ``clk`` divided by two). Ports and registers are specified in the interface notes (doc/interface.rst), and the integration notes cover what the SoC must provide.

Notation
--------

Every quantity below is an integer. Signed values are two's complement.

* ``rnd(v, s)`` is ``floor((v + 2^(s-1)) / 2^s)``, rounding half up.
* ``v >>> s`` is ``floor(v / 2^s)``, an arithmetic shift.
* ``sat_b(v)`` clamps ``v`` to ``[-2^(b-1), 2^(b-1) - 1]``.
* ``clampu_b(v)`` clamps ``v`` to ``[0, 2^b - 1]``.
* ``T`` is ``NUM_TAPS``, the FIR taps per reader (planned 6, legal 4 to 8).
* ``L`` is the sector length in channel bits (SECTOR_LEN of the sector's own setting copy).
* ``r`` is a reader, A or B. ``n`` is a sample index within the sector, 0 to ``L - 1``.

Sectors and slots
-----------------

A sector is a run of ``smp_valid`` high. Each cycle of the run carries two samples of each reader, ``x_A[2m]``, ``x_A[2m+1]``, ``x_B[2m]`` and ``x_B[2m+1]`` in cycle ``m`` of the run (6-bit signed, bit fields in the interface notes). A run of at least ``L/2`` cycles gives a good sector: its first ``L/2`` cycles are stored and the rest of the run is ignored. A run that ends before ``L/2`` cycles is a short sector. It is discarded, its slot is freed, and the SHORT event is raised.

A sector is taken only when CTRL.ENABLE is set at its first cycle. A sector that starts while no slot is free is dropped and the DROPPED event is raised. A sector that starts while ENABLE is clear is ignored without an event.

Each slot keeps its own copy of the per-sector settings, taken at the first cycle of its fill:

* SECTOR_LEN and PASSES
* the three adaptation enables of CTRL
* MU and LLR_WATCHDOG
* the INIT registers (INIT_GAIN, INIT_DELAY_A, INIT_DELAY_B and the four INIT_TAPS registers)
* the pending coefficient reload request, which is cleared as it is copied.

A dropped sector takes no copy, so a pending reload waits for the next sector taken. A short sector has taken its copy, so its reload request is lost. The copy governs the fill, the passes, the tags and the LLR counts of that sector, the step sizes and the watchdog limit of its passes, and the values that a reload at its pass 0 loads. Configuration written during a sector therefore applies to the next sector that starts. CTRL.PARITY_INVERT and IRQ_ENABLE are the exceptions and act at once. An AXI reset alone leaves the copies as they are, so the sectors already taken finish with their own settings. When both slots are free, slot 0 is used.

Sector starts are numbered so that software can match the output to the sectors it sent. Every start seen while CTRL.ENABLE is set counts, whether the sector is taken, dropped for want of a free slot or later discarded as short. A start while ENABLE is clear does not count. The first counted start after a core reset is number 0, and numbers wrap modulo 16. A taken sector keeps its start number with its setting copy, and every beat of that sector carries it as ``eq_sector``. A dropped or short sector therefore leaves a gap in the numbers seen at the output.

Passes
------

Full slots are iterated in the order in which they were filled. A sector gets PASSES passes, ``p = 0`` to ``PASSES - 1``. Pass ``p`` sends ``L/4`` beats, beat ``h`` holding equalized samples ``4h`` to ``4h+3``. Every beat carries ``eq_sector``, ``eq_pass = p`` and ``eq_final = (p == PASSES - 1)``, and the last beat of the pass also carries ``eq_last``.

For every pass with ``eq_final`` low, the decoder returns ``L/4`` LLR beats, beat ``h`` holding the LLRs of samples ``4h`` to ``4h+3`` of that pass, in order. Pass ``p + 1`` reads them back as ``llr_prev[n]``.

* Pass ``p + 1`` is issued only after the last beat of pass ``p`` has entered the output FIFO and pass ``p`` has drained (see below). Only then does the LLR interlock apply.
* Within a pass, group ``h`` enters the pipeline only when the LLR word that holds ``llr_prev[4h]`` has been written into its macro (see LLR store). A group never waits for an LLR of a later word.
* If the pipeline waits on the interlock for more than LLR_WATCHDOG counted cycles, the pass is aborted (see Aborted passes below). It still sends all of its beats.
* The LLR store holds one pass. Pass ``p + 1`` of a sector writes its LLRs over those of pass ``p`` word by word, reading each word before it is overwritten.
* After the last group of a pass, the pipeline advances through at least 12 empty groups before the next pass's group 0, so every coefficient update of a pass is applied before the next pass starts.

With ``eq_ready`` high and the decoder returning LLR beat ``h`` within 9,200 cycles of taking equalized beat ``h``, a pass of a full-length sector takes at most 9,300 cycles. At the ports a pass is counted from the cycle after the previous pass's last beat was taken (for pass 0, the cycle after the sector's last sample or after the previous sector's last beat, whichever is later) to the cycle in which its own last beat is taken.

Aborted passes
~~~~~~~~~~~~~~

The watchdog counts the cycles in which the pipeline waits on the interlock, whether or not the output FIFO is also full, and the output holds no beat of an earlier pass, that is once the decoder has taken every beat sent before the waiting pass started. A beat taken at a rising edge is no longer held in the cycle after that edge. While a beat of an earlier pass waits at the output, the count holds its value, because the decoder owes no LLRs for beats that it has not taken. The count returns to zero after every cycle in which the pipeline does not wait. When the count passes LLR_WATCHDOG, the pass is aborted: the TIMEOUT event is raised and COUNT_TIMEOUT counts once. We call the group that was waiting ``g0``. The pass is not cut short, so the output stays aligned with the decoder:

* Groups before ``g0`` entered with their LLRs. They finish as usual, and their coefficient updates are applied, including those still in the pipeline when the watchdog fires.
* Group ``g0`` and every later group of the pass enter without the interlock, with ``ref_llr`` zero, and update none of the taps, gains and delays, whatever the slot's adaptation enables. The states ``C_h`` for ``h >= g0`` are therefore all equal to ``C_(g0-1)``.
* The pass sends its ``L/4`` beats with its usual tags, and its last beat carries ``eq_last``. When the aborted pass is the sector's last, that beat also raises DONE. A sector aborted in an earlier pass raises no DONE.
* No further pass of the sector is issued. The slot is freed when the aborted pass has drained, and the coefficient state it leaves carries over to the next sector.
* Every LLR beat still owed for the sector is taken and discarded before any LLR beat is stored for a later sector. These are the rest of the stream that the aborted pass was reading and, when the aborted pass has ``eq_final`` low, its own whole stream of ``L/4`` beats, which the decoder returns as for any such pass.

The block counts the beats to discard in a 16-bit register that stops at 65,535, which covers the debt of three aborted full-length sectors in a row. When more beats are owed, the count stays at 65,535: the first 65,535 beats returned are discarded, and the next ones are stored as the LLRs of the next pass that owes a stream, or discarded while none does. The decoder is then out of step until a core reset with its return side. A decoder that loses beats instead of returning them late must be reset the same way, since no count can tell which beats are missing.

Which group waits follows from the LLRs returned. If the decoder returns the first ``K`` beats of the stream that pass ``p`` reads (``K < L/4``) and then pauses, words 0 to ``floor(4K/9) - 1`` are written, and

``g0 = ceil(9 floor(4K/9) / 4)``

provided that the pause lasts for more than LLR_WATCHDOG counted cycles after pass ``p`` starts to wait. A pause that ends sooner only delays the pass.

Data path
---------

Pass pipeline
~~~~~~~~~~~~~

The pass pipeline (sample reader, interpolators, FIR, reference and LMS) advances as a whole or not at all. It advances in a cycle when the 16-beat output FIFO has room for every beat in flight and, for a group that needs one, the interlock LLR word has been written. A stall freezes every stage, so equalized samples and coefficients depend only on the samples, the LLRs and the configuration, never on the timing of ``eq_ready`` or ``llr_valid``. In the formulas below a step is an advancing cycle.

Group ``h`` of a pass (samples ``4h`` to ``4h+3``, lanes 0 to 3) enters the interpolator in step ``h`` of the pass. The steps of group ``h``:

=====  =========================================================================================
cycle  step
=====  =========================================================================================
1      window select by the integer offset, interpolator products compressed
2      interpolator sum and rounding (``u``)
3      gain product, rounding and saturation (``y``)
4      FIR Booth products and the first tree levels
5      rest of the FIR tree, final add, rounding, saturation (``eq``), partial sums ``q`` for lanes 3, 0 and 1
6      error against the prefetched reference, skew regressors ``q_r[n+1] - q_r[n-1]``
7      gradient products (taps, gains, delays)
8      accumulators and coefficient registers (the update of group ``h`` is applied)
9      delay to integer offset and phase, phase table lookup
10     broadcast registers, one copy beside each lane group
11     integer offset, phase, gain and taps of group ``h``'s update in use
=====  =========================================================================================

An update from group ``g`` is therefore in use 11 cycles after group ``g`` entered the interpolator, within the 12 that the loop allows. Because each coefficient is used at its own cycle, group ``h`` is computed with these coefficient states, where ``C_g`` is the state after the updates of groups 0 to ``g`` of the pass (``C_g`` for ``g < 0`` is the state at the start of the pass):

* integer offset and phase (from the delay ``D_r``): ``C_(h-10)``
* gain ``G_r``: ``C_(h-8)``
* taps ``W_r[k]``: ``C_(h-7)``

Samples and window
~~~~~~~~~~~~~~~~~~

``x_r[m]`` is the stored 6-bit sample for ``0 <= m < L`` and 0 for any other ``m``. The pipeline never reads past the sector's last word.

Interpolator
~~~~~~~~~~~~

Each reader has a delay register ``D_r``, 16 bits unsigned, in units of 1/16384 sample (2 integer and 14 fractional bits). Its integer offset is ``i_r = D_r[15:14]`` and its phase ``phi_r = D_r[13:9]`` (32 phases).

The interpolator is a 4-tap Lagrange fractional-delay filter. For phase ``phi`` and ``f = phi/32`` the coefficients (signed 8-bit, 64 is 1.0) are

* ``c[-1] = round(64 * (-f (f-1) (f-2) / 6))``
* ``c[0] = round(64 * ((f+1) (f-1) (f-2) / 2))``
* ``c[1] = round(64 * (-(f+1) f (f-2) / 2))``
* ``c[2] = round(64 * ((f+1) f (f-1) / 6))``

where ``round`` rounds half away from zero. The 32-entry table is listed in the appendix and is what the RTL holds. For lane sample ``n``:

``u_r[n] = rnd( sum_{k=-1..2} c_phi[k] * x_r[n - i - k], 4 )``

with ``i`` and ``phi`` of reader ``r`` from ``C_(h-10)``. ``u`` has 2 fractional bits and fits 9 bits signed for every table entry, so it is not saturated. Group ``h`` reads samples ``4h - 5`` to ``4h + 4``.

Gain
~~~~

Each reader has a gain register ``G_r``, 16 bits unsigned. Its gain in use is ``g_r = G_r[15:8]`` (unsigned, 64 is 1.0).

``y_r[n] = sat_8( rnd( g_r * u_r[n], 7 ) )``

``y`` has 1 fractional bit (a full-scale sample of 31 at unit gain gives 62). ``y_r[m] = 0`` for ``m < 0``, so the FIR history is clear at the start of every pass.

FIR
~~~

Each reader has taps ``W_r[k]``, ``k = 0`` to ``T - 1``, each a 22-bit signed accumulator. The tap in use is ``w_r[k] = W_r[k][21:14]`` (signed 8-bit, 64 is 1.0).

``P_r[n] = sum_{k=0..T-1} w_r[k] * y_r[n-k]``

``eq[n] = sat_8( rnd( P_A[n] + P_B[n], 6 ) )``

``q_r[n] = sat_8( rnd( P_r[n], 6 ) )``

``eq[n]`` is the equalized sample sent to the decoder. ``q_r`` is the per-reader partial result that the gain and delay gradients use, kept for lanes 3, 0 and 1.

Reference
~~~~~~~~~

The decoder returns 4-bit signed extrinsic LLRs, positive for a +1 symbol. A soft symbol is looked up from the previous pass's LLR:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
LLR    -8   -7   -6   -5   -4   -3   -2   -1   0    1    2    3    4    5    6    7
s      -15  -15  -14  -14  -12  -10  -7   -4   0    4    7    10   12   14   14   15
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

(``s = round(16 tanh(LLR/4))``, so 16 is a certain symbol.) ``s[m] = 0`` for ``m < 0``. The reference is the 3-tap partial-response target (1, 2, 1):

``ref[n] = s[n] + 2 s[n-1] + s[n-2]``

Error and LMS
~~~~~~~~~~~~~

Adaptation runs in passes ``p >= 1`` only (in an aborted pass, for groups before ``g0`` only), on lane 0 of every group (``n = 4h``), with one update per step:

``e = eq[n] - ref[n]`` (9 bits signed)

* Taps, when the slot's ADAPT_TAPS is set, for each ``r`` and ``k < T``:
  ``W_r[k] <- sat_22( W_r[k] - ((e * y_r[n-k]) >>> MU.TAPS) )``
* Gains, when ADAPT_GAIN is set:
  ``G_r <- clampu_16( G_r - ((e * q_r[n]) >>> MU.GAIN) )``
* Delays, when ADAPT_SKEW is set:
  ``D_r <- clampu_16( D_r + ((e * (q_r[n+1] - q_r[n-1])) >>> MU.SKEW) )`` with ``q_r[-1] = 0``

Both readers adapt with one error. All three right-hand sides use the values of ``y`` and ``q`` that group ``h`` produced, so they are exactly those that the pass sent. MU is the copy of the sector being iterated.

Coefficient state carries over from pass to pass and from sector to sector. When a slot's copy holds a reload request, its pass 0 starts from the INIT values of the same copy: ``G_r = INIT_GAIN.r << 8``, ``D_r = INIT_DELAY_r``, ``W_r[k] = INIT_TAPS.r[k] << 14``. Software can write the INIT registers for the next sector as soon as the current one has started, and neither a later write nor an AXI reset reaches a sector already taken. A core reset loads the coefficient state from the INIT registers themselves, as they are one ``clk`` edge after ``rst_n`` is first sampled high.

Memories
--------

Sample store
~~~~~~~~~~~~

Each reader has two slots of three 2048x39 macros. Sample word ``w`` of a reader's slot (``w = 0`` to 6,143) lies in macro ``w / 2048`` at address ``w mod 2048``. A word holds six samples, sample ``6w + j`` in bits ``6j + 5`` to ``6j``, and three even-parity bits: bit 36 over bits 11:0, bit 37 over 23:12 and bit 38 over 35:24. CTRL.PARITY_INVERT inverts the parity bits of every word written to either store while it is set. COUNT_PARITY counts every word read with a parity error, sample words of each reader and LLR words alike. The last word of a sector is padded with zeros.

A fill writes one word per reader every three cycles. A pass reads two words per reader in every three steps. It reads every word of the sector exactly once per reader and never reads past the sector's last word. A parity error on any read word sets the PARITY event. Writes and reads of one reader go to different slots, so they never meet on one macro.

LLR store
~~~~~~~~~

Two macros hold one pass of LLRs, word ``w`` (0 to 4,088) in macro ``w mod 2`` at address ``w / 2``. A word holds nine LLRs, ``llr[9w + j]`` in bits ``4j + 3`` to ``4j``, and three even-parity bits, one over each group of three LLRs (bits 11:0, 23:12, 35:24). The last word of a pass is padded with zeros. A word is complete once all of its LLRs have arrived (for the last word, at the pass's last LLR beat), and it then waits in the return write buffer until its macro write. Per macro the rate is at most two reads and two writes in nine cycles. Every pass after the first reads each word of the previous pass exactly once, except that an aborted pass reads no further word. When a read and a write want one macro in one cycle, the read goes first and the write waits in the buffer. A parity error on a read LLR word sets the PARITY event.

The read-ahead for the reference issues the read of a word only after that word's macro write has been done. A complete word that still waits in the write buffer does not count, so the interlock never lets a group use the word that the same address held before. The test is made when the read is issued, not when the group uses the word. Because every word is read after its write, the equalized output and the coefficients do not depend on the timing of ``llr_valid``.

Units
-----

==========================  ============================================================================================
unit                        job
==========================  ============================================================================================
``teq_sample_writer``       sample port registers, sector detection, six samples a word per reader, writes the free slot
``teq_sample_store``        the 12 sample macros with their address, data and enable registers and parity
``teq_sample_reader``       reads on advancing cycles, return buffers, the window of each group, bubbles between passes
``teq_interp`` (one each)   window select by integer offset, interpolator, gain, four lanes
``teq_fir``                 two-input FIR, four lanes, per-reader partial results for lanes 3, 0 and 1
``teq_llr_store``           the 2 LLR macros, return write buffer, read-ahead, interlock
``teq_reference``           soft symbols and reference for lane 0
``teq_lms``                 error, gradients, accumulators, coefficient registers, phase lookup, broadcast registers
``teq_output``              output FIFO, tags, ``eq_valid``/``eq_ready``, registered advance signal
``teq_sequencer``           slot states and setting copies, pass sequencing, LLR counts, watchdog, events, counters
``teq_setting_copy``        each slot's copy of MU, LLR_WATCHDOG and the INIT registers, read for the running pass
``teq_regfile``             AXI4-Lite slave and configuration registers on ``axi_clk``
==========================  ============================================================================================

The pass pipeline runs on ``pipe_clk``, the core clock behind the coarse gate whose enable is the registered advance signal, so every pipeline register moves exactly once per step. These signals cross between the memory side and the loop units, all registered on ``pipe_clk``:

=================  =====  =========================================================================================
signal             width  meaning
=================  =====  =========================================================================================
``grp_valid``      1      a group enters the interpolator in this step
``grp_last``       1      it is the last group of the pass
``win_a``          60     reader A samples ``x[4h-5]`` to ``x[4h+4]``, ``x[4h-5]`` in bits 5:0, zero outside the sector
``win_b``          60     reader B, the same
``ref_llr``        12     ``llr_prev[4h-2]`` in 3:0, ``llr_prev[4h-1]`` in 7:4, ``llr_prev[4h]`` in 11:8, zero below index 0
``ref_valid``      1      the group entered with its LLRs and may update the coefficients (low in pass 0 and from ``g0`` on)
``reload``         1      one step long: load the coefficient state from the slot's INIT copy
``eq_out_valid``   1      the equalized group of this step is valid (loop to output)
``eq_out_data``    32     its four samples, lane 0 in bits 7:0
``eq_out_last``    1      it is the last group of the pass
=================  =====  =========================================================================================

In a step without a group the window and ``ref_llr`` are all zero, so the drain steps clear the FIR and LMS history. ``reload`` comes at least 4 steps before group 0 of the pass, with no group in flight. The adaptation enables of the pass (already zero in pass 0), MU and the INIT values come from the running slot's copy and hold through the pass and its drain. ``eq_out_valid`` follows ``grp_valid`` by at most 6 steps, so the output unit advances only while the FIFO has room for 8 more beats.

Clocks and resets
-----------------

``axi_clk`` is ``clk`` divided by two with rising edges aligned. Every path between the domains is timed in one ``clk`` cycle, and no synchronizer is used. Writes from the register file to core-domain state (W1C, counter clears, the reload request) are carried as a toggle per write, which the core compares with its own copy.

Each reset input is registered at the port and distributed through ``teq_reset_pipe`` with a fixed number of stages. The sample input passes through the same number of stages, so a sector whose first sample meets the first rising edge of ``clk`` at which ``rst_n`` is sampled high is taken whole. Every clock-gate enable is forced on while its domain is in reset. A reset must last at least 8 cycles of its clock.

* A core reset alone empties the slots, drops the pass in flight, clears status, events, counters, the pipeline, the coefficient state (to the INIT registers' values) and the LLR return count, holds ``eq_valid`` and ``llr_ready`` low and ignores samples. Configuration keeps its values. The register file takes no core-domain access from the cycle in which the core reset is registered at the port until the reset has ended in every core flop (timing in the interface notes).
* An AXI reset alone returns configuration to its reset values (CTRL.ENABLE clears) and holds ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and ``irq`` low. The core finishes the sectors it holds with their own setting copies, then takes no new sector until ENABLE is set again. The core's toggle copies follow the register file's toggles without acting while either domain is in reset.
* An access in the first cycle after either reset ends is served normally.

Clock gating
------------

The pass pipeline runs on one coarse clock gate whose enable is the registered advance signal. Further coarse gates next to the root serve each unit and each macro group, and fine gates in the RTL or inferred by synthesis serve registers with enables. Only the sector detector, the sequencer's slot state, the reset pipelines and the register file's handshake run ungated. At least 90% of flops sit behind a gate. Idle (both clocks, no sector) must draw at most 15% of full-load standard-cell power.

Test
----

Full scan uses 16 chains, 15 on ``clk`` and one on ``axi_clk``. Every clock gate's test enable is ``scan_en``. While ``test_mode`` is high, no macro is enabled, so shift never disturbs a store.

Appendix: interpolator table
----------------------------

The table is generated by ``model/interp_table.py`` from the formula above and is held in ``teq_lms``, which looks up the phase in cycle 9.

.. include:: interp_table.rst
