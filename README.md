# Dushanbe-TEQ

Dushanbe-TEQ is the equalization and alignment engine of a two-reader HDD read channel. It captures each sector's 6-bit samples from two readers into one of two slots, and in every outer pass interpolates each reader to its adapted delay, scales it by its adapted gain and combines both in a two-input FIR to a (1, 2, 1) partial-response target, sending four 8-bit samples per cycle to the LDPC decoder. From the second pass on, the decoder's extrinsic LLRs give the reference for LMS adaptation of gain, delay and taps. It is one flat block, `teq`, on ASAP7 (RVT and LVT only) at 850 MHz, with 14 fakeram7_2048x39 macros, 4 FIR taps per reader and about 50,000 cells.

![routed teq](runs/teq_routed.png)

The picture is the final database of run release-11. Release 1.3's final database (runs axi-1, release-12 and release-13, the same bytes) differs from it by one clock buffer's input. It shows the 14 macros in seven facing pairs along the north edge, the datapath under the LLR pair in the middle, flops coloured by unit, clock cells black, and the small grey groups of spare cells in the pin channels and along the band. Release 1.2's is runs/teq_routed_release12.png and release 1.1's runs/teq_routed_release11.png.

## Status

RTL freeze is declared at commit 3421cf3. The outline follows from it: 49,119 cells at synthesis with 5,683 um2 of standard cells and 47,418 um2 of macros give a core of 98,336 um2 at the planned 54% starting utilization, so the die is 382.3 by 260.8 um (99,706 um2, aspect 1.47, core 380.14 by 258.64 um). From here on an RTL change needs a reason from a report, a review or a failing test.

Three RTL changes followed freeze, each with its reason: the sample reader's pull, step and first-group selects are registers decoded a cycle early, one kept copy per reader and three samples (release-1's worst setup paths ran from its phase register through a 148-load select); registers keep their RTL names through synthesis (sign-off's equivalence check found 88 merged and 19 unnamed registers); and the LLR watchdog holds its count while a beat of an earlier pass waits at the output (the held_output run failed before). Synthesis now gives 50,866 cells (sign-off's count) and 5,936 um2 of standard cells, on the same outline (54.3% starting utilization).

Main is release 1.3 (tag release-1.3): release 1.2 with the SRAM hold derate and the ECO's port step for both clocks. Both modes' constraints give the macros' hold checks the 10% that their typical-only Liberty calls for, so each macro input is timed against a 55 ps hold time where release 1.2 used the bare 50 ps (section SRAM hold derate below), and the ECO balances the `axi_clk` port registers as it does the `clk` ones (commit 217069a, runs/axi-1.rst). Run release-13 (runs/release-13.rst) is one `make signoff` in a fresh clone of commit 9f4d16f on the machine that was replaced before run release-13b, with the locked files beside it and an empty build folder, at 8 threads. It rebuilt every stage from synthesis to GDS in 2 h 57 min, with the bytes of run release-12 at every stage but the global-route database, whose route guides are release-12's file, and the sign-off command ended **SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**. `signoff run signoff/teq.toml --release` on the same database ended **SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults** as well, and `make checks` passed every project check. runs/signoff.csv, against which the record check compares, still holds run release-11's figures (setup +20.36 ps, hold +9.9 ps, 93.976 mW), within 0.1 ps and 0.01 mW of release-13's, so the record checks passed; the `--record` run on release-13's database was lost with its machine, and run release-13b, the same flow on the machine that replaced it, rebuilt release-13's databases byte for byte from synthesis to the final database, all but the global-route one, which is release-12's, in 5 h 7 min to GDS, and was stopped in its sign-off step for time. Recording release 1.3's own figures is open. The table gives release-13's figures. Those of the project's own scripts on the final SPEF (hold at the SRAM inputs, port registers, SRAM clocks) were measured on run axi-1's final database, which release-12 and release-13 repeated byte for byte.

Release 1.2 (tag release-1.2, run release-10) was signed off with the macros' hold checks at the bare 50 ps. The model's hold table is 50 ps throughout, so the 10% takes exactly 5.0 ps from every macro input's hold slack, and release 1.2's worst hold path, which ends at an SRAM address pin, would come to +4.9 ps at FF. That figure is computed from release-10's sign-off report and was not run on its database. Releases 1.1 (tag release-1.1) and 1.0 (tag release-1.0) were timed the same way. Their figures stand in the sections below. The block is one flat level, so its timing is the level's own flat timing. Each figure names its run (runs/README.rst lists them with their commits). Figures that rest on the typical-only SRAM model are marked as estimates.

| target | limit | measured | run |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | signed off: SIGNOFF PASS, 29 checks, and with the release bars | release-13 |
| core clock | 850 MHz (1.176 ns) at SS, 35 ps setup uncertainty | met in func and shift mode, +20.3 ps worst slack (+20.32, `u_interp_b.offset_in_use[0]` to `u_interp_b.g_lane[1].partial_early[11]`) | release-13 sign-off slack |
| AXI clock | 425 MHz (2.352 ns) | met; crossings carry 30 ps of pin skew on top of the uncertainty, and allow 42.3 ps at every corner | release-13 sign-off slack, `make compare-model` |
| hold at SS, TT, FF | 8 ps uncertainty | met in func and shift mode, +10.0 ps worst slack (+9.999, at FF, `u_sample_store.write_addr[6]` to `u_sample_store.g_macro[7].address[6]`) | release-13 sign-off slack |
| hold at the SRAM inputs | 8 ps uncertainty, the model's 50 ps hold time with 10% | estimate: +11.5 ps at FF (`u_sample_store.u_sram_b1_1.u_macro/wd_in[12]`), +104.6 ps at SS, against 55 ps; +16.5 ps at FF against the bare 50 ps | axi-1, scripts/macro_hold.tcl on the final SPEF |
| full-length pass | at most 9,300 cycles | 9,221 cycles (`FIGURE pass_cycles`, workload run) | release-13 sign-off bench |
| bench | 12 runs pass | 12 of 12 on RTL, 24 of 24 on the synthesized and routed netlists, each from four initial states | release-13 sign-off bench and gatesim |
| coverage | 90% lines and branches | 100% lines, 99.8% branches (473 of 474), 99.6% by the design's own bench alone, which binds at a release | release-13 sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 (one more equivalent), 20 of 20 control, 19 of 20 by the design's own bench alone; one survivor, itself equivalent (below) | release-13 sign-off mutants |
| size | about 50,000 cells | 50,866 cells at synthesis; 55,033 in the final database, 180 spare cells among them | release-13 sign-off size and placement |
| SLVT instances | 0 | 0 in the synthesized netlist, the routed DEF and the GDS | `make checks`, release-13 |
| flops behind clock gates | at least 90% | 98.5% of 5,092 flops on the routed database, the 20 spare flops counted ungated | `make checks`, release-13 |
| idle standard-cell power | at most 15% of full load | 8.2% at SS, 5.8% at TT on the routed database with extracted parasitics | `make checks`, release-13 |
| power | (no limit) | estimate: 94.0 mW on the workload at SS, 12.4 mW of it standard cells, macros counted at 3.5 mW each | release-13 sign-off power |
| static IR drop | at most 3% per rail | estimate: 1.08% on VDD, 1.24% on VSS at SS, fed at the M9 pins, macros counted at 3.5 mW each | release-13 sign-off ir |
| clock tree | port registers within 5% of the period, clock-pin slew 60 ps at TT | met, 16 of 16 items; the worst of 130 `clk` port registers 29.5 ps after its mean at FF (58.8 ps allowed), the worst of 98 `axi_clk` ones 25.2 ps at SS (117.6 ps allowed), clock-pin slew 33.0 ps at TT | release-13 sign-off clocks |
| port registers | within 30 ps of their clock's mean, by the clock plan | met: none beyond 30 ps; `clk` worst +16.2 ps at SS, +29.5 ps at FF; `axi_clk` worst +25.2 ps at SS (`irq`), +17.9 ps at FF | axi-1, scripts/clock_report.tcl with the corrected list |
| SRAM clocks | 60 +- 25 ps ahead of the `clk` mean at SS | estimate: 49.3 to 79.2 ps ahead at SS (6.2 to 41.0 ps at FF), brought inside by the ECO, not the tree stage, on signoff/pending | axi-1, `make clock-report` |
| DRC, LVS | no class beyond a stock block's | router 0 markers; the DRC deck's 258 rules on 211 of the die's 1,053 windows, 0 violations, with markers (69,234) only in the 17 rules that stock blocks break too; LVS passes (metal traced to the cells' pins, the kit has no LVS deck) | release-13 sign-off |
| scan | 16 chains shift | 16 of 16 chains of 284 to 320 flops (5,072) shift on the routed netlist; the 20 spare flops lie off the chains | `make checks`, release-13 |
| unclocked and unconstrained pins | only the 20 spare flops | exactly the 20 spare flops' clock pins, on the final database | `make checks` (check-setup), release-13 |
| outline | aspect 1:1 to 2:1, 54% starting utilization | 382.3 x 260.8 um (1.47), 54.0% at freeze | doc/floorplan.rst |

The closure flow behind these figures (doc/floorplan.rst): placement, tree and global-route estimates fitted per layer to extraction (`make fit-rc`); the SRAM clocks on lines of their own, planned 60 ps before the register mean; late port registers moved up the tree or given a copy of their gate; scan chains stitched by clock gate; the kit's RVT delay cells freed for hold repair only; setup repaired at global route to 10 ps; an ECO on the routed database with its SPEF that balances the `clk` tree and both clocks' port registers again, swaps cells to LVT, removes the hold buffers that no corner needs any more and adds those that routing needs; a hold stage that judges hold again on the ECO's extracted parasitics; and a finish stage that swaps cells to LVT for setup. Only the nets that an edit touches are routed again after detailed routing.

The hand-off views (`make views`: GDS, LEF, a Liberty model per corner, netlist, SPEF, SDC per mode) were written from release-13's final database in its clone, with one session a view. `make check-views` read all 16 with their tools, and `make compare-model` found the Liberty models within 2.3 ps of the flat routed netlist with its SPEF at SS, 1.7 ps at TT and 1.4 ps at FF (tolerance 5 ps). doc/integration.rst explains them, with these figures.

### SRAM hold derate

The constraints set the SRAM's 10% on its delays both ways and on its setup check, but not on its hold check, since OpenSTA derates a hold check by the early check factor and none was set. Hold at the macro inputs, which binds this block at FF, was therefore judged against the typical model's bare 50 ps at every corner. `set_timing_derate -early 1.10 -cell_check` on the macro cells in both modes now gives 55 ps (scripts/macro_hold.tcl prints "55.00 library hold time" on `u_llr_store.u_sram_0.u_macro/addr_in[2]`, and 50.00 with the derate set back to 1.0). No other instance has only a typical view. Every stage from the tree on repaired hold to the 55 ps in run release-11:

| figure | release 1.2 (run release-10) | run release-11 |
| --- | --- | --- |
| SRAM hold time at every corner | 50 ps (no check derate) | 55 ps |
| worst hold at FF, sign-off | +9.9 ps (+9.941), at an SRAM address pin; +4.9 ps with the 10%, computed | +9.9 ps (+9.903), flop to flop |
| worst hold at the SRAM inputs, FF (estimate) | +9.9 ps against 50 ps | +10.7 ps against 55 ps (+15.7 against 50) |
| hold buffers, final | 1,347 (467 at SRAM inputs) | 1,456 (580 at SRAM inputs) |
| setup at SS | +20.3 ps | +20.4 ps |
| cells, standard-cell area | 54,935, 7,432.1 um2 | 55,035, 7,438.9 um2 |
| power on the workload at SS (estimate) | 94.0 mW | 94.0 mW (93.98) |
| spare cells | 180 | the same 180, by name, cell, place and orientation |

The placed database, which places and fixes the spare cells, is release 1.2's bytes, and the final database holds every spare cell as placed.

### Release 1.2 against release 1.1

Release 1.2 recovers hold buffers, area and power on the same RTL, outline, macros, pins and spare cells: the placement stage, which places and fixes the 180 spare cells, gives release 1.1's database byte for byte, and release-10's final database holds every spare cell at the placed database's name, cell, place and orientation. Run release-9 (runs/release-9.rst), one `make signoff` from a fresh clone of commit 1bccb98, failed sign-off on one hold path (-4.1 ps at FF, behind a gate to which the ECO's clock balance had given a delay buffer) and on the record. Commit 8e76b37 added the hold stage, which buffers what hold still misses on the ECO's extracted parasitics; run hold-1 ran it on release-9's ECO database and passed sign-off, and release-10 built the same database from a clean clone. Clock figures are scripts/clock_report.tcl's on the final SPEF, one corner a session (`make clock-report`), hold buffers and the clock network scripts/count_cells.tcl's, both on release-10's databases.

| figure | target | release 1.1 (run release-8) | release 1.2 (run release-10) |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS, 29 checks, and with the release bars | PASS, 29 checks, and with the release bars |
| setup at SS | met, +20 ps aimed at | +19.1 ps | +20.3 ps (sign-off slack, +20.325) |
| hold at SS, TT, FF | met, +5 ps aimed at | +1.0 ps (+0.972, at FF, an SRAM write enable) | +9.9 ps (+9.941, at FF, an SRAM address) |
| hold buffers | at most 1,360 | 4,488 (3,245 tree, 704 global route, 539 ECO) | 1,347 (1,158 tree, 283 global route, 232 removed and 123 added in the ECO, 15 in the hold stage), met |
| `clk` skew at SS and FF | at most 80 ps | 55.1 ps SS | 36.1 ps SS, 50.9 ps FF |
| port registers within 30 ps of the mean | all | `clk` worst +26.3 ps | `clk` worst +20.2 ps SS, +30.0 ps FF; `axi_clk` worst +30.7 ps SS, 5 registers beyond 30 ps, missed; +21.9 ps FF |
| SRAM clocks 60 +- 25 ps ahead at SS | all 14 | 47.3 to 85.0 ps ahead | 38.1 to 69.2 ps ahead (5.4 to 22.2 at FF), held by the ECO, not the tree stage |
| clock network | below release 1.1 aimed at | 1,609 cells, 4.91 mW | 1,478 cells (104 gates, 1,374 buffers), 4.42 mW (sign-off power) |
| cells, standard-cell area | below release 1.1 aimed at | 58,259, 7,665.5 um2 | 54,935, 7,432.1 um2 |
| power on the workload at SS | below release 1.1 aimed at | 94.6 mW, 13.0 mW of it standard cells | 94.0 mW, 12.5 mW of it standard cells; IR drop 1.08% VDD, 1.24% VSS |
| idle standard-cell power | at most 15% | 8.9% SS, 6.6% TT | 8.1% SS, 5.8% TT |
| estimates, signal nets over 50 um | 0.9 to 1.1 of extraction | 0.77 C, 0.87 R at global route | 0.96 C, 1.03 R at global route, 1.00 and 1.00 in placement (release-9, whose route database release-10 repeated) |
| `clk` arrival estimates against routed | correlation 0.9, mean within 15 ps | 0.23 (tree stage), 0.31 (global route) | tree stage 0.44, -15.2 ps, spread 8.5 ps; global route 0.10, -63.4 ps, spread 14.2 ps (release-9); missed |
| ECO at 8 threads | 20 minutes aimed at | 72.1 min, 2 DRT-1231 rounds | 22.9 min and 18.0 min for the hold stage, no DRT-1231 round, missed |
| unclocked and unconstrained pins | only the 20 spare flops | not checked on the final database | `make check-setup` passes |
| flops behind clock gates, scan, SLVT | 90%, 16 chains, 0 | 98.5%, 16 of 16, 0 | 98.5%, 16 of 16, 0 |

The `axi_clk` port registers were not reported for release 1.1 (they are in cal-3f's report, worst +29.2 ps). The delay cells took the tree stage's hold buffers from 2,685 to 1,158 (cal-3 against cal-4), and the macro inputs, then timed against 50 ps of hold at every corner while the SRAM clocks lead by 5 to 22 ps at FF, took 467 buffers instead of 1,106 (scripts/hold_buffer_ends.tcl). Run cal-1e, the ECO of main before this work on cal-1's routed database, failed sign-off on one pin's slew (place9394/A, 351.7 ps at SS for 320), which the ECO now mends before its hold buffers.

### Release 1.1

Release 1.1 rebuilds the backend of the same RTL, outline, macros and pins from placement, with spare cells for a metal-only ECO, the clock tree planned by gate level (doc/floorplan.rst, section Clock tree plan, reviewed in doc/design_review.rst rows T1 to T9), the route stage reading its constraints again on its own parasitics, router counts that fail when they cannot be read, an ECO that routes only the nets its edits touch, and a second balance of the tree at the ECO on the route stage's SPEF (doc/floorplan.rst, section Clock balance at the ECO, reviewed in rows U1 to U8). Run release-6 (runs/release-6.rst) built the first form and failed sign-off on port-register skew at SS, which the ECO balance of run release-7 (runs/release-7.rst) took out.

Run release-8 (runs/release-8.rst) is one `make signoff` in a fresh clone of commit 1eb4b0d with the locked files beside it, on a new machine at 8 threads. It rebuilt every stage from synthesis to GDS in 2 h 56 min, with the same bytes as release-7 at every stage, and the sign-off command ended **SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**. `make checks` passed, 3 h 36 min in all. `signoff run signoff/teq.toml --release` on the same database ended **SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults** as well. The figures below are release-8's, with release 1.0's beside them where release 1.1 set out to improve them. The commits after 1eb4b0d up to the tag change only documents, runs/signoff.csv and a report script that the flow does not run (scripts/boundary_pins.tcl).

| figure | target | release 1.0 | release 1.1 (run release-8) |
| --- | --- | --- | --- |
| sign-off | SIGNOFF PASS | PASS (release-5) | PASS, 29 checks, and with the release bars |
| setup at SS | met, +20 ps aimed at | +6.9 ps | +19.1 ps (sign-off slack, +19.061), aim missed by 0.9 ps |
| hold at SS, TT, FF | met | +7.9 ps | +1.0 ps (+0.972, at FF, an SRAM write enable) |
| `clk` skew at SS, extracted | at most 80 ps | 279.7 ps (route stage rebuilt) | 55.1 ps |
| port registers within 30 ps of the mean | all | 18 beyond | none beyond, worst +26.3 ps |
| SRAM clocks 60 +- 25 ps ahead | all 14 | 44.9 to 108.4 ps ahead | all 14 inside, 47.3 to 85.0 ps ahead |
| hold buffers | at most 1,360 | 3,390 (2,521 tree, 670 global route, 199 ECO) | 4,488 (3,245, 704, 539), missed |
| clock network | (no limit) | 1,252 cells, 423 dummy loads, 4.56 mW on the workload at SS | 1,609 cells, 421 dummy loads, 4.91 mW (sign-off power) |
| idle standard-cell power | at most 15% | 8.1% SS, 5.7% TT | 8.9% SS, 6.6% TT |
| flops behind clock gates | at least 90% | 98.9% of 5,072 | 98.5% of 5,092, the 20 spare flops counted ungated |
| scan | 16 chains shift | 16 of 16 | 16 of 16 (284 to 320 flops), the 20 spare flops off the chains |
| SLVT instances | 0 | 0 | 0 in the synthesized netlist, the routed DEF and the GDS |
| ECO stage | 20 minutes aimed at | 60.7 min, whole block routed again | 72.1 min, 54 clock edits, 368 nets stripped, 2 DRT-1231 rounds, missed |
| cells, area | about 50,000 at synthesis | 56,644, 7,494.0 um2 | 58,259 with 180 spares, 7,665.5 um2 |
| power, IR drop | 3% per rail | 93.4 mW, 0.83% VDD, 0.97% VSS | 94.6 mW, 1.03% VDD, 1.19% VSS |
| DRC, LVS, routing | no class beyond a stock block's | pass | pass (router 0 markers) |

Release 1.0's clock, hold-buffer and clock-power figures come from its route stage rebuilt from the same placement and timed with that stage's SPEF at SS alone. The other release 1.0 figures are release-5's, as in the table above. Clock figures are scripts/clock_report.tcl's on the final database with its SPEF, one corner a session (run release-7a, whose final database release-8 repeated byte for byte). The hold-buffer target stands on signoff/pending. The hand-off views were written from release-8's final database in its clone: `make check-views` read all 16, and `make compare-model` found the Liberty models within 2.7 ps of the flat routed netlist with its SPEF at SS, 2.0 ps at TT and 1.6 ps at FF (tolerance 5 ps). doc/integration.rst gives release-8's figures at tag release-1.1, and release-10's at tag release-1.2.

### Release 1.0

Release 1.0 (tag release-1.0, commit d3e419e) stays signed off at its tag, with the figures of this table. One `make signoff` from a clean clone of that commit (run release-5, runs/release-5.rst) rebuilt every stage from synthesis to GDS (2 h 54 min on this machine at 8 threads), then ran the sign-off command, which ended **SIGNOFF PASS teq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults** (the clone had no locked limits beside it), and passed the project checks, 3 h 45 min in all. `signoff run signoff/teq.toml --release` on the same database, with the locked limits in place, ended **SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults**. signoff/pending was empty for it. Every figure of that run equals run release-4's, whose database had been built stage by stage after the last closure change: the routed stages read their SPEF before the constraints, so that the port budgets count from the same register as in sign-off (runs/release-4.rst). The synthesized netlist, placed database, chain list and clock-tree database were the same bytes as release-4's, and the final layout picture the same as the committed one. The block is one flat level, so its timing is the level's own flat timing. Each figure below names its run (runs/README.rst lists them with their commits).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 35 ps setup uncertainty | met in func and shift mode, +6.9 ps worst slack | release-5 sign-off slack |
| AXI clock | 425 MHz (2.352 ns) | met; crossings carry 30 ps of pin skew on top of the uncertainty, and allow 37.9 ps at FF | release-5 sign-off slack, `make compare-model` |
| hold at SS, TT, FF | 8 ps uncertainty | met in func and shift mode, +7.9 ps worst slack (at FF, `s_axi_rdata[14]`) | release-5 sign-off slack |
| full-length pass | at most 9,300 cycles | 9,221 cycles (`FIGURE pass_cycles`, workload run) | release-5 sign-off bench |
| bench | 12 runs pass | 12 of 12 on RTL, 24 of 24 on the synthesized and routed netlists; the directed runs held_output, watchdog_copy, discard_limit and long_backpressure passed on RTL in the same run's coverage check (a release run counts the design's own bench alone) | release-5 sign-off bench, gatesim and coverage |
| coverage | 90% lines and branches | 100% lines, 99.6% branches | release-5 sign-off coverage |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 (one more equivalent), 19 of 20 control in the release's own bench; one survivor, itself equivalent (below) | release-5 sign-off mutants |
| size | about 50,000 cells | 50,880 cells at synthesis; 56,644 in the final database | release-5 |
| SLVT instances | 0 | 0 in the synthesized netlist, the routed DEF and the GDS | `make checks`, release-5 |
| flops behind clock gates | at least 90% | 98.9% of 5,072 flops on the routed database | `make checks`, release-5 |
| idle standard-cell power | at most 15% of full load | 8.1% at SS, 5.7% at TT on the routed database with extracted parasitics | `make checks`, release-5 |
| power | (no limit) | 93.4 mW on the workload at SS, macros counted at 3.5 mW each | release-5 sign-off power |
| static IR drop | at most 3% per rail | 0.83% on VDD, 0.97% on VSS at SS, fed at the M9 pins | release-5 sign-off ir |
| clock tree | port registers within 5% of the period, clock-pin slew 60 ps at TT | met, 16 of 16 items; the worst port register 45.1 ps after the `clk` mean at FF (58.8 ps allowed), clock-pin slew 41.0 ps at TT | release-5 sign-off clocks |
| DRC, LVS | no class beyond a stock block's | router 0 markers; DRC deck on 211 of 1,053 windows with markers only in the 16 rules that stock blocks break too; LVS passes (metal traced to the cells' pins, the kit has no LVS deck) | release-5 sign-off |
| scan | 16 chains shift | 16 of 16 chains of 284 to 320 flops (5,072) shift on the routed netlist | `make checks`, release-5 |
| outline | aspect 1:1 to 2:1, 54% starting utilization | 382.3 x 260.8 um (1.47), 54.0% at freeze | doc/floorplan.rst |

The closure flow behind these figures: the SRAM clocks come from lines of their own, planned to arrive 60 ps before the register mean; late port registers get a buffer of their own higher in the tree, or behind a clock gate a copy of the gate; scan chains are stitched by clock gate; setup is repaired at global route to 10 ps and the `clk`/`axi_clk` crossings' hold against 20 ps more uncertainty; a last repair with the test ports free mends the `scan_en` tree; and the ECO stage swaps cells to LVT and adds hold buffers on the routed database, timed with its SPEF read before the constraints. Hold buffers after the tree fell from 4,576 (release-1) to 2,521, and routed setup from -55.4 ps to -3.7 ps before the ECO (runs/release-4.rst, runs/release-3.rst, runs/release-2.rst, runs/closure-1.rst).

The hand-off views (`make views`: GDS, LEF, a Liberty model per corner, netlist, SPEF, SDC per mode) were written from release-5's final database in its clean clone. `make check-views` read all 16 with their tools, and `make compare-model` found the Liberty models within 1.9 ps of the flat routed netlist with its SPEF at SS, TT and FF (tolerance 5 ps), as for release-4. doc/integration.rst explains them, with release-4's figures, which release-5 repeated.

## Known weaknesses

- The ECO stage (flow/eco.tcl) edits the routed database with clock edits, LVT swaps, drive buffers, hold buffer removal and hold buffers instead of calling repair_timing, which stopped in the global router on a routed database read from disk in run release-1. It strips only the nets that its edits touch, and the nets whose kept wires end on their own pin at a worker boundary, and steps the detailed router through one incremental pass on 14-gcell tiles, an empty pass and passes that mend markers. The router has no option that limits a pass to a region or to a list of nets, so the incremental pass still builds every tile (10.2 minutes in run release-9). The stage took 27.4 minutes in run release-12 and 34.1 in run release-13, at 8 threads with nothing else running, and 55.2 in run release-13b on the slower machine that replaced release-13's, against the 20 it aims at, and the hold stage that follows it took 23.4, 25.7 and 48.2 minutes more for 8 buffers, most of it in the same first pass. This target is missed, on signoff/pending.
- CI aims at 20 minutes. On commit 9f4d16f it took 17.6 minutes (6 passed, 0 failed) in a clean clone with the locked files beside it and an empty HOME, beside the synthesis and placement of a full run, and on commit cc44315 30.6 minutes (6 passed, 0 failed), over the aim, the same way on the machine that replaced it, with its placement beside the full run's placement and tree stage. Earlier commits took 14.0 to 19.6 minutes alone or beside one flow stage, and up to 36.3 minutes beside a detailed routing run (commit 1bccb98).
- The clock tree is balanced twice: at the tree stage on placement estimates, and at the ECO on the route stage's SPEF. The ECO's edits are predicted, not measured, since their new nets have no parasitics until they are routed, and the ECO's hold rounds see those nets without wire: in run release-9 one of its 35 edits left a path 4.1 ps short of hold at FF in sign-off. The hold stage after the ECO now judges hold again on the routed and extracted edits (8 buffers and +9.9 ps at FF in run release-11), but the clock balance itself is still not measured after its edits. Balancing on global-route parasitics, before detailed routing, would let the steps measure again after each edit, but the global-route estimate of the `clk` arrivals is 63.6 ps late on average with a spread of 14.5 ps and a correlation of 0.08 with the routed ones, and the tree stage's 15.2 ps late with a spread of 8.7 ps and a correlation of 0.43 (release-11's databases, against the 0.9 and 15 ps aimed at, missed, on signoff/pending), because one set of layer values serves clock and signal nets alike and the clock nets, spaced twice as wide, extract lower.
- The tree is balanced at SS, and the design review's rows T1, T2 and T4 show how it parts at FF, where hold is judged. The SRAM clocks, 49.4 to 79.5 ps ahead of the register mean at SS in run release-11, lead by only 6.4 to 41.1 ps at FF (estimates on the typical-only SRAM model), so each macro input still needs delay for its 55 ps of hold there (580 of release-11's 1,456 hold buffers). The hold repairs use the kit's HB4xp67 delay cells, about 120 ps each at SS, so a path that gets one loses that much setup slack at SS; release-9's worst setup path at global route was such a crossing, 1.5 ps short before the ECO's swaps. The ECO's recovery removes a buffer only where the worst hold path through its chain keeps 15 ps at SS and FF with the scan ports free. It also joins nets onto their drivers after the ECO's LVT swaps, and the finish stage's swaps then restore setup.
- The port-register lists that the tree stage, the ECO and scripts/clock_report.tcl build miss every register that drives an output (55 `clk` and 35 `axi_clk` ones, `irq` among them), because they take a path's startpoint, which there is the flop's QN pin. So the flow never moves those registers, and the clock report's port and crossing figures leave them out. With the clock pin of the startpoint's cell, as sign-off counts them, run axi-1 has none beyond 30 ps (worst `axi_clk` +25.2 ps, `irq`, at SS). With the fix the tree stage wrote the same database in a trial, so it needs the ECO and the stages after it again, and it waits for the next layout run (Design review, section ECO clock balance review, U11).
- The ECO's port step moves a late port register's own leaf buffer up a level where no leaf near the mean is in reach, as for the five `axi_clk` registers on `clkleaf_3` in run axi-1. Such a move is predicted without its new wire and load, so it is held to 50 um and one move a leaf. In axi-1 it was predicted at -32.4 ps and gave -29.1 ps at SS, and the new load made the other branch of the same net 3.5 ps later.
- The SRAM clocks are held in their window by the ECO, not by the tree stage alone. On the route stage's SPEF the macros sat 45.6 to 97.4 ps ahead of the `clk` mean at SS in run release-11 (47.4 to 91.2 ps in release-9), beyond the window's 85 ps edge. The ECO's clock edits, which move the registers and with them the mean, brought all 14 inside: the ECO predicted 60.5 to 82.1 ps and its SRAM step added no delay buffer, and the final database has 49.4 to 79.5 ps (49.3 to 79.2 ps in run axi-1). These figures are estimates on the typical-only SRAM model, whose clock pin load they carry.
- One mutant survives the bench: `u_sample_reader.g_select[7].take_later` stuck at 1, one of the kept select copies. Sign-off's own proof does not finish in its time, but the mutant is equivalent. `make mutant-proof`, which CI does not run, proves it on the reader alone by k-induction at depth 6 (13 s in run mutant-proof), and the same set-up gives counterexamples for copy 6 (the design review's closure finding C8). The control survivor of release-2, `group_index[12]` stuck at 0, is caught by the long_backpressure run, which sits in the directed bench, so a release, which counts the design's own bench alone, still sees 95.0% control (19 of 20, runs/mutants-1.rst).
- After more than 65,535 owed LLR beats the decoder stays out of step until a core reset, as the specification states; the discard_limit run checks that behaviour, not a recovery.
- The kit's fakeram7_2048x39 model ORs each write into the old word. Our own simulations use a copy with a plain write, and sign-off corrects the model itself.
- The scan shift check simulates the kit's cell models with a 10 ps clock-to-output added to every flop, because without delays a flop behind more clock buffers than its feeder took new data in the same edge. The check therefore shows that the chains are connected as listed; hold in shift mode is sign-off's.
- The idle-power check drives the `clk` net with an ideal clock, because Verilator's SAIF misses the testbench's clock edges. Gated and buffered clocks are taken from the simulation.
- The congestion picture (runs/teq_congestion.png, `make congestion`) counts global-route guides, which are wider than the wires, so its figures are an upper bound.

## Building

```
make            # platform, synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS, views
make place      # through detailed placement
make views      # GDS, LEF, Liberty per corner (with earliest-arrival twins), netlist, SPEF per corner, SDC per mode, in build/views
make check-views     # every view present and read by its tool
make compare-model   # the Liberty model against the routed netlist with its SPEF, by interface
make eco        # clock balance, LVT swaps, hold buffer recovery and hold buffers on the routed database
make hold       # hold buffers on the ECO's extracted parasitics, the stage before finish
make signoff    # the whole flow, then the sign-off command and the project checks
make ci         # what CI runs (the test command)
make cases      # regenerate the bench cases from the reference model
make picture    # layout picture of a database (PICTURE_DB=...)
make congestion # global-route demand picture from the router's guides
make mutant-proof  # equivalence proof of the surviving mutant, outside CI
```

`make ci` runs `signoff lock`, `signoff run signoff/teq.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the SLVT count, the floorplan and scan check, and `signoff run --early` on the placed database. It prints `N passed, N failed`.

Every stage restarts only when the content of its inputs changes, and each saves a database under `build/` (a link to a folder outside the checkout is fine).

## Tools

`signoff` (the installed sign-off command, required), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with NumPy for the model. `make mutant-proof` also needs SymbiYosys (`sby`) and the Yices 2 solver (`yices-smt2`). The ASAP7 platform is built into `build/platform` from the installed kit by `scripts/make_platform.sh`, with the RVT and LVT libraries only.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `teq.sv` is the top |
| `tb/` | the self-checking top-level testbench, twelve runs and four directed runs |
| `model/` | bit-accurate reference model, channel model, case generator |
| `tests/cases/` | generated bench cases; `tests/*.sv` harnesses of the project checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis script and the OpenROAD stages |
| `scripts/` | platform set-up, CI, and the project checks (see `scripts/README.md`) |
| `formal/` | the sample reader's two-reader miter and its SymbiYosys set-up for `make mutant-proof` |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | runs table, run records and layout pictures |
