Design review
=============

The architecture plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding below gives the failing case they showed, its severity, the fix that is now part of the specification, and the bench run (``+test=NAME``) or flow run that covers it. The status of each covering run is in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``eq_ready`` reaching only a port flop, beat n is taken twice, or lost when ready drops for one cycle. ``s_axi_rready`` and ``s_axi_bready`` give two responses the same way.
     - serious
     - The three ready inputs of sending channels drive their output register's load enable through one gate level (551 ps and 1,377 ps of budget).
     - backpressure
   * - R2
     - One setting copy at sector start lands inside the previous sector's passes: a new SECTOR_LEN cuts the running sector short, or the next sector is discarded as short.
     - serious
     - A setting copy per slot, taken when its fill starts. A coefficient reload acts at that sector's pass 0.
     - settings
   * - R3
     - A two-flop reset synchronizer drops one or two samples of a sector that starts right after reset, so the sector is discarded as short.
     - serious
     - Resets are synchronous inputs, registered and distributed by a fixed pipeline, with the sample input delayed by the same depth.
     - core_reset
   * - R4
     - During a core reset alone, a tap reload written over AXI gets OKAY but is lost, and a counter read returns 0.
     - serious
     - The register file holds ``awready``, ``wready`` and ``arready`` low for core-domain addresses from the first ``axi_clk`` cycle after ``rst_n`` is registered low until the core reset ends (see S5).
     - core_reset
   * - R5
     - Synchronous reset never reaches flops behind closed clock gates, so ``eq_valid`` and FIFO pointers stay unknown after power-up.
     - serious
     - Every gate enable is forced on while its domain is in reset, and a reset lasts at least 8 cycles.
     - core_reset, four-state reset simulation
   * - R6
     - After a core reset the decoder's held beats shift every later sector's LLRs, and a decoder that returns one beat short hangs the block.
     - serious
     - The decoder's return side is reset with ``rst_n``. A programmable LLR watchdog aborts the pass and raises TIMEOUT. The rest of the pass is sent unadapted, the LLR beats still owed for the sector are discarded, and the slot is freed once the pass has drained (see S1).
     - watchdog, core_reset
   * - R7
     - Pass 1's first reference read happens while pass 0's last groups are still in the gated pipeline, so the interlock freezes the pipeline and the decoder never gets pass 0's last beats.
     - serious
     - Pass p+1 is issued only after pass p's last beat has entered the output FIFO and the pipeline has drained. The interlock applies only within a pass.
     - workload
   * - R8
     - During a stall the macro keeps running, so a one-cycle ``eq_ready`` drop loses one word and reads another twice.
     - serious
     - Reads issue only on advancing cycles, and the word read is caught in a two-word return buffer on the store's clock.
     - backpressure
   * - R9
     - Gain and skew gradients had no datapath, because the FIR merged both readers' products.
     - serious
     - Per-reader partial results for lanes 3, 0 and 1, a skew regressor ``q_r[n+1] - q_r[n-1]`` and a gain regressor ``q_r[n]``.
     - adapt
   * - R10
     - 49 Booth rows per lane take about 990 ps at SS, over the 960 ps left in one stage.
     - serious
     - The FIR tree is split over cycles 4 and 5, and the stage budget uses the kit's scan flop figures.
     - placed timing at SS (runs/)
   * - R11
     - The integer skew changed one register before the phase, so one group was interpolated a whole sample off.
     - minor
     - The integer offset and the phase are derived together and select the window in interpolator cycle 1.
     - adapt
   * - R12
     - ``eq_last`` alone cannot tell the decoder whether to return LLRs.
     - minor
     - ``eq_final`` marks a sector's last pass.
     - passes, workload
   * - R13
     - The decoder's turnaround was not budgeted.
     - minor
     - The interface notes require LLR beat h within 9,200 cycles of equalized beat h for full rate.
     - workload
   * - R14
     - Back-to-back AXI writes to one strobe merge.
     - minor
     - One toggle per write, re-seeded without acting during either reset.
     - registers
   * - R15
     - An illegal SECTOR_LEN overruns a slot.
     - minor
     - Writes clamp to a multiple of 4 from 4 to 36,800.
     - registers
   * - R16
     - Reads past a sector's end raise false parity errors.
     - minor
     - Reads stop at the last word and the window is zero outside the sector.
     - sector_errors, parity
   * - R17
     - The IR figure mixed corners.
     - minor
     - Power and IR are judged at SS (3% is 18.9 mV).
     - sign-off power corner (signoff/teq.limits.toml)
   * - R18
     - Stock synthesis infers no clock gates, and an inferred gate with its test enable tied low breaks shift.
     - minor
     - Fine gates in RTL or inferred by our synthesis script, with the test enable joined to ``scan_en``.
     - scan stage of the flow, scan shift simulation
   * - R19
     - With about 450 flops on ``axi_clk``, 16 equal chains would mix clocks.
     - minor
     - 15 chains on ``clk`` and one on ``axi_clk``.
     - floorplan and scan check in CI

Second review
-------------

A second reading of the plan against the requirements found six more cases. Each was turned into a directed bench check or a constraint and run on the design as it stood (commit d4769f7) before anything was changed. The table gives the case, what that first run showed, and what covers it now.

.. list-table::
   :header-rows: 1
   :widths: 5 38 20 22 15

   * - ID
     - failing case
     - on the design as it stood
     - fix
     - covered by
   * - S1
     - A decoder pauses past LLR_WATCHDOG in the middle of a stream and later returns the beats it still owes. They were stored as the next sector's LLRs, shifting every later sector, and the aborted pass ended without ``eq_last``.
     - failed
     - From the group that waited on, the pass is sent with zero reference and no adaptation, so it ends with ``eq_last``. Every LLR beat still owed for the sector is discarded before any beat is stored for a later sector. A decoder that loses beats needs a core reset.
     - watchdog
   * - S2
     - Nothing inside the block joins the ``clk`` and ``axi_clk`` trees, so any skew between the two pins at the SoC eats the 8 ps hold uncertainty of the crossings unseen.
     - not checked by timing
     - The integration notes bound the pin skew to 30 ps either way at every corner, and both modes add it to the uncertainty between the clocks (65 ps setup, 38 ps hold).
     - sign-off slack in both modes
   * - S3
     - An LLR word counted as returned while its macro write still waited behind a read, so the read-ahead could fetch the previous sector's word with good parity.
     - passed: the read-ahead already counted a word only once its write had left the buffer
     - None needed. The rule is now written in the specification.
     - backpressure
   * - S4
     - A slot copied the reload request but not the INIT values, MU or the watchdog limit, so a write meant for the next sector, or an AXI reset, changed the values of a sector already filling.
     - failed
     - Each slot also copies INIT_GAIN, INIT_DELAY, INIT_TAPS, MU and LLR_WATCHDOG at fill start, and the running pass uses its slot's copies.
     - settings, axi_reset
   * - S5
     - An AXI write to a core-domain address whose handshake completes as the core reset begins is acknowledged while its command toggle is ignored.
     - failed in 4 of 12 timings of ``rst_n`` (1 to 4 ``clk`` cycles after the address) and ``wvalid`` (0 to 2 ``axi_clk`` cycles after it): the handshake came after ``rst_n`` was registered low, because the register file saw only the last reset stage
     - The register file holds the core-domain handshakes from the cycle after ``rst_n`` is registered low.
     - core_reset
   * - S6
     - ``eq_sector`` counted good sectors only, so after a dropped or short sector the controller's own start count and the tags disagreed.
     - failed
     - ``eq_sector`` is the sector start number modulo 16, counting every start while enabled, from 0 after a core reset.
     - sector_errors

Closure findings
----------------

Reading run release-1's reports and layout found C1 to C6, the mutants report of run release-2 found C7 and C8, and run release-3's sign-off found C9. Each has the run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 20 22 15

   * - ID
     - failing case
     - on the design as it stood
     - fix
     - covered by
   * - C1
     - A decoder holds ``eq_ready`` low for longer than LLR_WATCHDOG while the last beats of a non-final pass wait at the output. The watchdog counted those cycles and aborted the next pass, although the decoder owed no LLRs for beats it had not taken.
     - failed (held_output: COUNT_TIMEOUT 1 after a 607-cycle hold, LLR_WATCHDOG 300)
     - The watchdog holds its count while a beat of an earlier pass waits at the output.
     - held_output
   * - C2
     - More than 65,535 LLR beats are owed after aborted passes. The specification did not say what the saturated discard count does with the beats beyond it.
     - untested
     - The specification states it: the count stays at 65,535, and later beats are stored for the next pass that owes a stream until a core reset.
     - discard_limit
   * - C3
     - An AXI reset returns LLR_WATCHDOG to 20,000 while a slot filled with a smaller limit is in its passes. No run could show which limit the slot used.
     - passed once observable: the slot keeps its copy
     - None needed; the run now makes the copy observable.
     - watchdog_copy
   * - C4
     - Synthesis merged reader B's store registers into reader A's, recoded the writer's mode register and moved registers into memory read ports, so 511 registers differed from the RTL in sign-off's equivalence check.
     - failed (sign-off rtl, run release-1)
     - Kept registers, no state recoding, no read-port register moves in synthesis.
     - sign-off rtl, run release-2
   * - C5
     - The sample reader's phase register drove a 148-load select through a buffer tree into the read queue, 55 ps short of the cycle at SS.
     - failed (sign-off slack, run release-1)
     - The selects are registers decoded a cycle early, one kept copy per reader and three samples.
     - sign-off slack, run release-2 (no path from the phase register misses; the worst setup path, -9.3 ps, now runs from the registered advance into the new copies)
   * - C6
     - Chain 15's scan ports were budgeted against ``clk`` while the chain shifts on ``axi_clk``, so the pin skew sat in their hold uncertainty.
     - failed (hold -43.0 ps at FF, run release-1)
     - Both ports are budgeted against ``axi_clk`` in the functional constraints.
     - sign-off slack, run release-2
   * - C7
     - A pipeline stall must keep the sample reader's group number. No run stalled the pipeline while the number had bit 12 set (groups 4,096 to 8,191), so a number that lost bit 12 in a stall went unseen, and sign-off's control mutant 94 (``group_index[12]`` read as 0 when the number holds) survived.
     - passed once observable
     - None needed in the design. The long_backpressure run plays workload sector 0 at full length with ``eq_ready`` random and checks that the pipeline stalls within every 1,024 beats of both passes.
     - long_backpressure (mutant 94 caught, run mutants-1)
   * - C8
     - Copy 7 of the sample reader's later-take select (``g_select[7].take_later``, reader B, queue samples 9 to 11) stuck at 1 survived as mutant 0.
     - cannot be observed (below)
     - None. The mutant is equivalent, and sign-off's own proof did not finish in its time.
     - the argument below, ``make mutant-proof`` (run mutant-proof)
   * - C9
     - The port budgets count from the clock pin of the register nearest the mean arrival, picked when the SDC is read. The ECO and finish stages read the SDC before their SPEF, so their pick rested on pin loads alone, and the ECO's hold loop passed ``eq_ready`` to ``eq_valid`` at +8.3 ps where sign-off found -14.7 ps.
     - failed (sign-off slack, run release-3)
     - The routed stages read their SPEF before the constraints (``flow/routed_stage.tcl``).
     - sign-off slack, run release-4 (hold +7.9 ps)

C8 cannot be seen at any port. The reader's queue holds at most 12 samples, and a word of 6 samples joins only when the queue count plus 6 is at most 12 plus the samples that the step takes (0 in a prefetch step, 5 at group 0, 4 after it). Copy 7 adds joined samples 13 to 15 into samples 9 to 11 of reader B, and of the steps that write the queue it is meant to be low only in prefetch steps and at group 0. Those joined samples can hold data only when a word joins at a count of 8 or more:

* In a prefetch step a word joins only at a count of 6 or less.
* A pass starts at a count of 0 and prefetch adds whole words, so group 0 sees a count of 0, 6 or 12, and 12 lets no word join.
* Group 0 is entered only from prefetch, because the group number never passes the pass's last group while the pass length holds, which it does from pass start to the end of the drain.

So the stuck copy adds only zeros. ``make mutant-proof`` proves this on the reader alone with SymbiYosys and Yices, outside CI. Its miter instantiates the reader twice from the RTL on the same inputs, and the proof script sticks the select copy of the second reader at 1 as it reads the design. The pipeline clock is taken as the core clock enabled by ``advance``. Both readers start from the same state in a reset cycle without a step, and the pass length holds from the cycle after pass start to the end of the drain. The points above are asserted as invariants, together with equal state in both readers apart from the mutated select. The target fails unless copy 7 is proved and copy 6, which does change the queue, ends in a counterexample.

In run mutant-proof, k-induction at depth 6 proved copy 7 in 13 s. The same set-up with copy 6 failed in 16 s, because the two queues differed at step 5, after words had joined in prefetch at counts 0 and 6. Without the invariants, a bounded check of copy 6 found ``win_b`` differing at step 10, after groups 0 and 1.

Clock tree review
-----------------

The clock tree plan by gate level (Floorplan, power grid and clocking, section Clock tree plan) was checked case by case against the trees it builds. The figures come from run release-6a's tree-stage database after its repair, and, for hold before that repair, from the trial tree v12, the same tree stage built on release 1.0's placement. Both were timed on placement estimates with one corner loaded, SS by the late arrival that the tree stage judges and FF by the midpoint that scripts/clock_report.tcl takes at a corner alone. Release 1.0's figures are from its tree-stage database rebuilt from the same placement, as in the clock tree plan's table. The findings form a series of their own, T1 to T9. Run release-6a is the first build of the plan (commit 0966ff0), stopped after global route once T6 to T8 were found; run release-6 is the build with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A free or root-level gated register against the LLR store's tree. The free registers and the fine gates on the root sit behind 22 to 24 BUFx12 delay buffers, the LLR store's registers behind 2 and the long wire of T6. At SS they are balanced (-10.2, -12.3 and +7.5 ps from the ``clk`` mean). At FF the chains keep 0.579 of their SS delay and the LLR store's tree 0.538, so they part (+13.8, +10.4 and -13.1 ps). From the LLR store to a free register the mean skew goes from -17.7 ps at SS to +26.9 ps at FF. The scan link from ``u_llr_store.stream_beats[1]`` to ``count_parity[1]`` goes from -14.3 to +27.2 ps, with -40.4 ps of hold at FF before repair.
     - minor
     - Hold repair covers it, with 2,425 buffers after the tree against release 1.0's 2,521. The trims should judge each branch at FF as well and aim at the middle of its two offsets.
     - run release-6a (before repair, trial tree v12)
   * - T2
     - The SRAM lead window at both corners. At SS the seven lines land inside it (59.5 to 74.0 ps ahead). The sample lines, with 6 to 9 delay buffers and 5 or 6 BUFx16f, keep 0.59 to 0.60 of their SS delay at FF against 0.559 for the register mean, so at FF the twelve sample macros are only 3.7 to 9.5 ps ahead (the LLR pair 42 ps). Before repair 398 of 728 macro inputs missed hold at FF (worst -12.9 ps), where SS shows +58.2 ps. A pair that ends at the window's late edge instead of 60 ps ahead comes about 15 ps later at FF, after the register mean, and its inputs lose as much hold. Setup does not bind, with 586.7 ps at the inputs and 180.7 ps from the outputs at SS, which such a pair cuts by 25 ps.
     - minor
     - Release-6a's repair put 50 hold buffers on 55 macro inputs (release 1.0 76 on 76). The window should be set at FF, where hold is judged. 60 ps ahead at FF takes about four delay buffers off each sample line (about 160 ps ahead at SS), which the input setup slack and the outputs' 138.4 ps of hold at FF both cover.
     - run release-6a (before repair, trial tree v12)
   * - T3
     - A shift link between two gated trees. The chain order leaves 109 of 5,056 links between trees. Before repair, 16 of them missed hold at FF (worst -49.8 ps, ``u_llr_store.buffer_data[3][1]`` to ``u_sample_store.return_slot``, +3.5 ps of skew at SS and +24.4 ps at FF), against 14 of the 4,947 links within one tree (worst -6.8 ps). Five of the six worst start in the LLR store (T1).
     - minor
     - None needed. After the tree's repair the worst link holds +4.9 ps at FF. An order that leaves each tree for one that is earlier at FF would spare those buffers.
     - trial tree v12, run release-6a
   * - T4
     - The ``axi_clk`` crossings. The AXI chain of BUFx12 at the clock's root brings the crossing registers to +9.3 ps of the ``clk`` ones at SS, but it scales like the free branch, so at FF they are +26.4 ps apart. Pair by pair, an ``axi_clk`` capture comes -8.9 to +40.9 ps after its ``clk`` launch at SS and +12.6 to +42.6 ps at FF (release 1.0's tree -46.3 to +20.1 ps at FF). The worst pair, ``rst_n_core_next`` to ``s_axi_arready``, carries those 42.6 ps on top of the 38 ps of hold uncertainty. Before repair, hold from ``clk`` to ``axi_clk`` reached -67.4 ps at FF (``coef_taps_a[31]`` to ``s_axi_rdata[31]``).
     - minor
     - After repair the crossings hold +10.1 ps at FF and that pair +29.6 ps. The AXI chain should stop where the larger of its SS and FF differences is least, here about one BUFx12 shorter.
     - run release-6a (before repair, trial tree v12)
   * - T5
     - A port register behind a gate. Release-6a moved seven registers (``read_macro[0]``, ``read_macro[1]``, ``read_pending`` and four ``write_enable`` of the sample store), all onto BUFx4 buffers inside the sample store's gated tree. No gate was copied, and 5,017 of 5,072 flops stay behind gates (98.9%, as in release 1.0). The worst gating check at SS after repair is +10.8 ps (``status[1]`` to ``clone_1__95021_``).
     - none found
     - None. A copy's clock pin is fed from above its gate, so its enable has that much less time, and neither tree made one.
     - run release-6a (the gate copy not covered)
   * - T6
     - A coarse gate fixed at the root drives a long wire. The LLR store's gate, an ICGx1 at (183, 1) um, drives ``u_llr_store.store_clk`` 142 um north to ``clkbuf_0_u_llr_store.store_clk`` at (187, 143) um, besides the SRAM line's first buffer and a delay buffer. After the tree's repair their inputs see 466 to 478 ps of slew at SS, against the Liberty limit of 320 ps, and the repair at global route left the net as it was. Left placed in release 1.0, the gate sat 4 um from that buffer, which saw 87 ps.
     - serious
     - A BUFx12 beside each fixed coarse gate drives its tree and its SRAM lines (commit 400590a).
     - run release-6a; fix in run release-6
   * - T7
     - Leaf buffers on a distant net. ``clknet_1_1_0_store_clk_regs``, driven by one BUFx12 at (139, 193) um, feeds twelve loads from x = 23 to 301 um, among them the leaf buffers ``clkleaf_30``, ``clkleaf_32`` and ``clkleaf_33`` of the channel-top registers, 164 to 222 um away, and four port buffers at the west end. After repair their inputs see 305 to 319 ps of slew at SS and the port buffers' 260 to 274 ps, against the limit of 320 ps (228 ps at FF in the trial tree), and the repair at global route left the net as it was. The 30 um clusters keep long wires off the clock pins (42.1 ps worst at SS) but move them to the leaf buffers' inputs.
     - serious
     - Clock wires over 60 um are buffered after the leaf clusters and ahead of the balance steps, which absorb the delay (commit 400590a). The leaf balance still raises a leaf to any net one level up.
     - run release-6a; fix in run release-6
   * - T8
     - Moves that undo each other. The port step moves each register on the arrivals measured before any move, and later moves load the same nets. ``read_macro[0]`` was logged from +47.2 to +27.0 ps and ended at +64.7 ps. The port buffers on ``clknet_1_1_0_store_clk_regs`` slowed its stage from 75 to 91 ps, which took the sample store's ``access`` registers from +43.0 ps in the trial tree to +65.8 ps. 24 registers end 36 to 66 ps after the mean, and the tree stage's skew is 89.8 ps against the plan's 80 ps.
     - serious
     - After its moves the step measures all registers again and repeats, up to three passes, for the registers not yet moved (commit 400590a). A register that a later move pushes out again stays where it is.
     - run release-6a; fix in run release-6
   * - T9
     - Insertion and clock cost. The ``clk`` mean rose from 750.0 ps in release 1.0's tree stage to 846.8 ps at SS, with 303 delay buffers against 171 and 265.7 um2 of clock buffers against 241.5 um2. Fixed in a row, the coarse gates still see their clock between 257 and 479 ps at SS (release 1.0 274 to 474), so they are not one level below the root. Skew at SS fell from 276.3 to 89.8 ps on the same measure, while hold buffers after the tree fell only from 2,521 to 2,425.
     - minor
     - None for this release. The chains are what balances the shallow branches at SS. The gain shows in SS skew and not in hold buffers, so the trims should be judged at FF (T1) before more delay is added.
     - run release-6a

In run release-6, with the fixes of commit 400590a, the worst clock-net input slew of the tree stage was 178 ps at SS and no register clock pin saw more than 85 ps (T6, T7). The port step moved 17 registers, then 4, then none, and left one port register beyond 30 ps on placement estimates (T8). On the routed block's extracted parasitics the tree came apart again by the wire share of its branches, to 133.2 ps of skew at SS with 6 port registers beyond 30 ps, which none of the rows above foresaw (runs/release-6.rst).

ECO clock balance review
------------------------

The ECO stage balances the ``clk`` tree again on the route stage's SPEF (Floorplan, power grid and clocking, section Clock balance at the ECO). Its first form, commit 252374d, was checked case by case on run release-6's route database and SPEF, with the clock edits, hold buffers and legalization of that commit applied and nothing routed yet (trial eco-2 in runs/release-7.rst). Arrivals after the edits were judged on the SPEF plus the change that placement estimates (``set_wire_rc -clock -layer M5``) give between the two databases. The estimate overstates routed clock wire, 47.0 ps of wire delay on ``clknet_0_clk_regs`` against 25.2 ps in the SPEF, so each such figure is also given with the estimate's change scaled by 0.55. Offsets are from the ``clk`` register mean, at SS by the late arrival unless FF is named.

Rows U9 to U11 check the later port step for ``axi_clk`` (commit 217069a) in the same way, on release-11's route database and on the ECO and final databases of run axi-1, whose figures come from their SPEF.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A late cell moved up to the net above its feeding buffer was predicted to gain that buffer's delay alone, without its new wire and the load it adds to that net. Ten cells went onto ``clknet_0_clk_regs``, which grew from 4 to 14 loads and from 212 to 319 um, with ``clkleaf_0`` 147.8 um from its driver. The 26 raised leaves were predicted 32.6 ps earlier on average and the estimate gives 11.1 ps. ``u_llr_store.store_enable``, the register that fails sign-off's port skew, was predicted 21.9 ps late, so the port step left it, and the estimate puts it 78.6 ps late (53.1 ps scaled). The predicted skew of 46.5 ps is 100.3 ps on the estimate (73.1 ps scaled), against 140.3 ps before.
     - serious
     - A late gate or leaf now only loses a delay buffer that feeds it alone. The tree builder's delay chains are trimmed first, which takes the free registers behind ``delaybuf_215_clk`` two buffers earlier, and a late port register moves only to a leaf whose driver is within 30 um (commit 4425005).
     - trial eco-2; fix in runs release-7a and release-7
   * - U2
     - The hold rounds that follow time the edited clock nets with the new pins outside the SPEF's networks, so a new pin arrives with its driver and adds no load. At FF the 37 free registers' clocks were seen 20.1 to 56.8 ps early. The session showed no hold endpoint under 0 ps at FF (worst +8.5 ps), and with each register's clock corrected by the estimate 10 endpoints fall under 0 (2 scaled), the worst ``u_sample_reader.phase[0]`` to ``u_llr_store.store_enable`` at -29.3 ps (-3.8 ps scaled). No hold repair follows the ECO's routing.
     - serious
     - Most of the error came from the long new wires of U1, which commit 4425005 no longer makes. Its edits put a delay buffer beside the pin it feeds or take one out of a chain, and a port register's new wire is at most 30 um. The ECO's own SPEF decides: the finish stage reports hold on it, and sign-off checks it. In run release-9 sign-off then failed on one path behind an edited gate (-4.1 ps at FF), so a hold stage now follows the ECO and buffers what hold misses on the ECO's SPEF (commit 8e76b37).
     - trial eco-2; runs release-7a and release-7; release-9 and hold-1 (15 buffers, hold at FF from -5.8 to +9.9 ps), release-10 (the same from a clean clone)
   * - U3
     - The delay step is the mean input-to-output delay of the tree's 399 delay buffers, 24.7 ps. A new buffer gives about 22 ps at its registers, since the driver it relieves gets faster, so a gate with one buffer lands 0.9 to 2.7 ps short and a delayed leaf up to 7.8 ps short.
     - minor
     - None. The counts are rounded to whole buffers of about 25 ps, so an error of this size changes no count.
     - trial eco-2
   * - U4
     - The SRAM clocks are judged at SS alone. Four sample macros (``a0_0``, ``a1_0``, ``b0_2``, ``b1_2``) got a delay buffer each, from 73 to 75 ps ahead to 47 to 50 ps ahead at SS, and from 21 to 22.5 ps to 6.5 to 8.4 ps ahead at FF. Their inputs had 10.0 to 10.6 ps of hold in the session, about 6.5 ps on the estimate, and all 152 macro inputs under 10 ps are on these four macros. The LLR pair, whose gate got one buffer, went from 98 to 80 ps ahead at SS and from 47 to 35 ps at FF.
     - minor
     - The SRAM step now acts only outside the window of 60 +- 25 ps (commit 4425005). The same two pairs still get one buffer each there, since the other steps of that commit leave them 92 to 94 ps ahead, and the hold rounds see their inputs. Judging the window at FF (row T2) is left for the next release.
     - trial eco-2
   * - U5
     - The balance moves ``clk`` registers and never ``axi_clk``. The ``clk`` crossing registers came 5.6 ps earlier, so the ``axi_clk`` ones sit 59.6 ps after them at SS (54.0 before) and 42.2 ps at FF (39.1 before), which the hold of ``clk`` to ``axi_clk`` paths must cover.
     - minor
     - None. The ECO's hold rounds cover those paths, and the AXI chain is left as the tree stage built it.
     - trial eco-2
   * - U6
     - Shift links between gated trees. Of 85 such links, the worst capture-minus-launch skew at FF fell from 50.9 to 27.4 ps and those above 20 ps from 8 to 3. Two links got worse by U1's load, ``events[5]`` to ``u_sample_writer.valid_pipe[0][1]`` from -4.4 to +27.4 ps.
     - minor
     - Covered by the fix of U1.
     - trial eco-2
   * - U7
     - A port register behind a gate. No port register moved, and all 5,072 registers kept their nearest gate. A move up the tree always passes a buffer, so it cannot cross a gate.
     - none found
     - None.
     - trial eco-2
   * - U8
     - Code traps: register names with brackets, destroyed nets looked up again, a gate edited before its parent, touched nets never stripped, new cells left unlegalized. All 4,788 ``clk`` registers were predicted, the 13 removed delay buffers' nets were skipped when stripping, gates go in order of measured input arrival, all 52 nets that changed pins were touched, and all 29 clock buffers and 464 hold buffers moved in legalization (at most 3.2 um). The worst clock-cell input slew on the estimate rose from 178.1 to 210.6 ps at SS, under the 320 ps limit.
     - none found
     - None. An early port register's delay buffers were not recorded for later predictions, which nothing read. Commit 4425005 records them.
     - trial eco-2
   * - U9
     - The port step balanced ``clk`` alone. On release-11's route SPEF five ``axi_clk`` port registers on ``clkleaf_3`` sat 29.4 to 29.8 ps after their mean, and no ungated leaf within 30 um lay near the mean, so moving registers between leaves could not reach them (+30.9 ps and 5 beyond 30 ps in the final database).
     - minor
     - The port step also runs for ``axi_clk`` on its own mean, and a late port register's leaf buffer moves up a level where no leaf is in reach (commit 217069a). ``clkleaf_3`` went onto ``clknet_0_axi_clk_regs``, predicted -32.4 ps; on the ECO's SPEF its registers came 29.1 ps earlier at SS and 15.6 ps at FF. The net's other branch came 3.5 ps later, and ``axi_clk`` skew fell only from 42.2 to 41.6 ps.
     - run axi-1
   * - U10
     - The raise as first written had no distance limit and could repeat. On release-11's route database ``clkleaf_13`` (``clk``, +30.9 ps on placement estimates) would go 175.1 um onto ``clknet_0_clk_regs``, predicted -77.7 ps against -40.7 ps on the estimate, with 35 registers 3.25 ps later. With ``clkleaf_3``'s registers made 50 ps later, the leaf was raised five times and its record kept only the last change. A raise past a driver that feeds the leaf alone would leave that driver without a load. Not triggered in run axi-1.
     - serious
     - A leaf moves once, only within 50 um of its new driver and only where its old driver keeps other loads, and its change adds to what is recorded (commit 217069a). Run axi-1b repeats axi-1's ECO with these limits and makes the same edit.
     - constructed cases on release-11's route database; run axi-1b
   * - U11
     - ``port_registers`` (scripts/clock_report.tcl) takes a path's startpoint, which for a path to an output is the flop's QN pin, so registers that drive outputs are never port registers. The tree stage's and the ECO's lists and the clock report miss 55 ``clk`` and 35 ``axi_clk`` such registers (``irq``, ``s_axi_arready`` and ``s_axi_awready`` among them), and ``crossing_registers`` finds no launch register, so the crossings line averages capture registers only.
     - minor
     - Open. Taking the clock pin of the startpoint's cell lists 130 ``clk`` and 98 ``axi_clk`` port registers. On run axi-1's final SPEF all lie within 30 ps of their mean (worst +16.2 ps ``clk`` and +25.2 ps ``axi_clk``, ``irq``, at SS; +29.5 and +17.9 ps at FF), so no target is missed. With the fix, the tree stage moved the same 24 registers and wrote the same database byte for byte (a trial at 4 threads on release-11's placement), so it needs the ECO and the stages after it again, and waits for the next layout run.
     - run axi-1, the corrected list in a session of its own
