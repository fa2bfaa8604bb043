Release run 7: the clock tree balanced again at the ECO
======================================================

Run release-6 left the routed tree 133.2 ps apart at SS and one port register 69.9 ps after the ``clk`` mean, which failed sign-off's port skew (58.8 ps allowed). The tree stage had met its targets on placement estimates, and the estimate overstates the routed clock wires, so branches made of wire came out early and branches made of delay buffers late. The ECO stage now balances the tree once more on the route stage's SPEF, before its hold buffers (doc/floorplan.rst, section Clock balance at the ECO). Nothing before the ECO changed: the tree stage's procs moved to flow/clock_edit.tcl, and the tree stage built from release-6's placement gave the same database (md5 f9c92783).

Trial eco-2
-----------

The first form of the balance (commit 252374d) ran on release-6's route database and SPEF up to its routing. It measured the tree's 399 delay buffers at 24.7 ps each, delayed 13 gates and 13 leaf nets, moved 21 gates and 26 leaf buffers up to the net above their feeding buffer, and predicted 46.5 ps of skew with no port register beyond 25 ps::

    eco: after the gate balance, clk registers predicted at 732.6 to 841.9 ps, mean 773.0, skew 109.3 ps
    eco: 13 leaf nets delayed, 26 raised
    eco: after the leaf balance, clk registers predicted at 748.3 to 794.8 ps, mean 772.9, skew 46.5 ps
    eco: 75 clock edits, 65 clock nets to route again
    eco: round 0, 315 hold endpoints, 312 buffers

The review of that database (doc/design_review.rst, section ECO clock balance review) showed that the moves up the tree were predicted from the skipped buffer alone: ten cells went onto ``clknet_0_clk_regs``, which grew from 212 to 319 um, and ``u_llr_store.store_enable`` would have stayed 53 to 79 ps late (U1). The hold rounds saw those new pins with no wire (U2). The stage was stopped in its detailed route. Commit 4425005 trims the tree builder's delay chains first, lets a late gate or leaf lose only a delay buffer that feeds it alone, and moves a late port register only to a leaf within 30 um.

ECO of commit 4425005 on release-6's route database (release-7a)
-----------------------------------------------------------------

The ECO and finish stages of commit 4425005 ran on release-6's route database and SPEF at 8 threads, in a folder of their own, followed by the GDS, the clock report one corner a session, and ``signoff run --only clocks,slack``. The balance made 54 edits: ten delay chains lost 11 buffers and five gained 7, five gates got a delay buffer and nine lost the one that fed them alone, 22 leaf nets got delay buffers and one lost its feeder, no port register moved, and the two sample pairs that came 92 to 94 ps ahead got a buffer each::

    eco: chain from delaybuf_215_clk, 25 buffers, registers at +43.3 ps, -2 buffers
    eco: after the chain balance, clk registers predicted at 701.6 to 813.4 ps, mean 772.5, skew 111.9 ps
    eco: after the gate balance, clk registers predicted at 723.9 to 815.6 ps, mean 776.4, skew 91.7 ps
    eco: 22 leaf nets delayed, 1 without their delay buffer
    eco: after the leaf balance, clk registers predicted at 755.0 to 815.6 ps, mean 776.8, skew 60.6 ps
    eco: 54 clock edits, 53 clock nets to route again
    eco: round 0, 382 hold endpoints, 382 buffers
    eco: round 1, 150 hold endpoints, 150 buffers
    eco: round 2, 7 hold endpoints, 7 buffers
    eco: 943 nets to route again, 366 of them lose their wires

The router stopped twice on DRT-1231, on the same two ``scan_en`` pins as in release-6, about 7 and 14.5 minutes into its incremental pass, and the third round routed to 0 markers (1440/295/8/5/5/0). The router took 67.9 minutes and the stage 69.8. The clock report of the final database on its SPEF::

    slow: clock clk      registers  4788  insertion min  704.8 mean  728.8 max  759.9 ps  skew   55.1 ps  port registers   75, worst  +26.3 ps (u_llr_store.beats_left[11]$_DFFE_PP_/CLK), 0 beyond 30 ps
    slow: clock axi_clk  registers   284  insertion min  770.1 mean  781.6 max  811.5 ps  skew   41.3 ps  port registers   63, worst  +29.6 ps (u_regfile.ar_valid_q$_DFF_P_/CLK), 0 beyond 30 ps
    slow: macros      14  insertion min  643.7 max  681.5 ps,  -85.0 to  -47.3 ps from the clk mean
    fast: clock clk      registers  4788  insertion min  409.7 mean  427.9 max  449.9 ps  skew   40.1 ps  port registers   75, worst  +21.9 ps (u_llr_store.store_enable$_DFF_P_/CLK), 0 beyond 30 ps
    fast: macros      14  insertion min  388.4 max  420.2 ps,  -39.4 to   -7.6 ps from the clk mean

Sign-off's clocks and slack checks on that database both passed::

    PASS  slack        36 of 36 items passed, 355 s
    PASS  clocks       16 of 16 items passed, 658 s
    figures: period_ns=1.176 setup_slack_ns=0.019061 hold_slack_ns=0.000972

Setup rose from +7.2 to +19.1 ps, because the worst paths of release-6 ran from the late delay-chain branches to the early wire branches. Hold came down from +8.8 to +1.0 ps at FF, on ``u_sample_store.g_macro[0].write_enable`` to the write enable of ``u_sample_store.u_sram_a0_0``, a macro whose clock got one of the ECO's delay buffers. The hold rounds saw that buffer's net without wire (U2, U4), which took most of the 10 ps margin.

The worst setup path at SS now runs from ``rst_n_axi`` to ``count_parity[2]`` (+19.1 ps), and the stall broadcast of ``advance`` is not among the worst paths either, so the RTL keeps its single ``advance`` register.

Hold buffers and clock cells
----------------------------

Counted by scripts/count_cells.tcl on the final database of release-7a.

==================  ============  ==========  ==========
stage               release 1.0   release-6   release-7a
==================  ============  ==========  ==========
tree                2,521         3,245       3,245
global route        670           704         704
ECO, added          199           968         539
final, in all       3,390         4,917       4,488
clock network       1,252 cells   1,591       1,609
dummy loads         423           421         421
==================  ============  ==========  ==========

The ECO's hold buffers fell from 968 to 539 with the skew, but the 3,949 that the tree and global-route stages inserted against the unbalanced tree stay in the database, so the target of at most 1,360 is missed. The clock network gained 29 delay buffers and lost 11.

DRT-1231 stops
--------------

Both stops of the ECO's router come from the route stage's database, not from the ECO's edits. In each of the two nets a kept M2 wire ends, with no extension, exactly on a worker boundary of the first detailed-route pass (x = 179.550 um and 155.610 um, multiples of the 3.99 um worker size at offset 0), and the end lies on the flop's own SE pin while its access point lies across that boundary. The ECO's incremental pass reads every kept net again in every worker, finds that pin inside one worker with no access point there, and stops. No cell within 3 um of either pin was new or moved, and pin access itself found a point for every pin in all three rounds (``#stdCellPinNoAp = 0``). A scan of the route database for kept wires that end on their own pin on such a boundary finds these two nets and no others, at 7 s a run. Stripping the nets it finds along with the touched ones would spare the two rounds, about 26 minutes of the 69.8. That change is not in this release and has not been run with the router.

Release build (release-7)
-------------------------

One ``make signoff`` ran in a clone of the repository made at commit 252374d, with the locked files beside it. The clone was fast-forwarded to commit 4425005, which changes flow/eco.tcl alone, while its tree stage ran, so every stage that reads that file ran at 4425005. The stages gave the same bytes as the earlier builds: synthesis d1fdb529, placement 29d53aed (release-6's), tree f9c92783 and route b77d457f (release-6's), ECO 6799dce1 and final database 244223b5 (release-7a's). The ECO took 71.6 minutes, the router 69.7. The sign-off command on that database::

    PASS  slack, electrical, drc, lvs, routing, ir, power, equiv, bench, gatesim, mutants, coverage, record (and 15 more)
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/func/SS/clk: nothing fails under the pending row teq:clocks:port_skew/func/SS/clk: remove the row
    SIGNOFF FAIL teq (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Every clock item passed, and the one failure is the pending row that release-6 needed. The row is removed from signoff/pending after the run. Sign-off's figures on this database: setup +19.061 ps, hold +0.972 ps, 94.58 mW on the workload at SS (4.91 mW of it clock), IR drop 1.19% on the worse rail. Because the command failed, ``make signoff`` stopped before ``make checks``, so the gated share, idle ratio, SLVT count and scan shift were not run on release 1.1's database. A ``signoff run --release`` in the same clone had failed clocks on the same pending row and was still running its other checks when this record was written. Not run: the sign-off command with the row removed, ``--record``, ``make checks``, ``make views``, ``make check-views`` and ``make compare-model``.
