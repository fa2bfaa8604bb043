Run axi-1: the axi_clk port registers at the ECO
================================================

Release-11 left five ``axi_clk`` port registers more than 30 ps after their mean at SS (worst +30.9 ps), against the 30 ps that the clock plan keeps port registers to. The ECO's port step measured and moved ``clk`` registers only. On release-11's route database and SPEF all five (``s_axi_bvalid``, ``s_axi_rvalid`` and the regfile's ``ar_valid_q``, ``aw_valid_q`` and ``w_valid_q``) hang on one port-register leaf buffer of the tree stage, ``clkleaf_3``, at +29.4 to +29.8 ps. Every ungated ``axi_clk`` leaf was late as well (``clkleaf_10``, ``_9``, ``_2``, ``_8`` and ``_3`` at +19.4 to +29.6 ps), and the leaves near the mean all sit behind clock gates, so moving the registers to another leaf could not help.

Commit 217069a runs the port step for ``axi_clk`` against its own register mean, and lets a late port register with no leaf in reach move its own leaf buffer up one level, from its driver's output to that driver's input. Its first form had no limit on that move. A check of the change case by case on release-11's route database found that it could repeat a move and, for ``clk``, reach 175 um (Design review, section ECO clock balance review, rows U9 to U11). The commit adds the limits: one move a leaf, within 50 um of the new driver, and only where the old driver keeps other loads.

Run axi-1 is the first form on release-11's route database, in a copy of release-11's clone (route database 88ff0042), with ``make gds`` at 8 threads. The ECO, hold and finish stages ran again. The sign-off command, ``make checks``, ``make clock-report``, scripts/macro_hold.tcl and scripts/count_cells.tcl followed on its final database. Run axi-1b ran ``make eco`` with commit 217069a's flow/eco.tcl on the same route database. It made the same edit and wrote the same ECO database byte for byte, so axi-1's later stages are what the committed flow builds. Neither run is a ``make signoff`` from a clean clone. Synthesis, placement, the tree, global route and detailed routing are release-11's bytes.

Stages
------

=============  ==========  ========
stage          md5         minutes
=============  ==========  ========
ECO            a295bdbc    33.3
hold stage     bfe9acfd    30.4
final          dd3f20ed    6.1
=============  ==========  ========

These times are longer than release-11's 24.3, 21.9 and 5.3 minutes. Up to three other OpenROAD sessions of 2 threads shared the machine, and the difference was not traced further. Axi-1b's ECO took 33.5 minutes beside the sign-off command and the project checks.

The ECO's port step::

    eco: axi_clk register mean 713.2 ps at SS
    eco: axi_clk port register s_axi_bvalid$_SDFFE_PN0P_/CLK at +29.4 ps, its leaf buffer clkleaf_3 moved up a level, -32.4 ps
    eco: 1 port registers moved

``clkleaf_3`` now hangs on ``clknet_0_axi_clk_regs``, 41.3 um from its new driver. On the ECO's SPEF its seven registers came 29.1 ps earlier at SS and 15.6 ps earlier at FF. The new load made the other branch of that net 3.5 ps later. The rest of the ECO made release-11's 30 ``clk`` clock edits and 56 LVT swaps, and removed 254 hold buffers and added 198 (251 and 197 in release-11). The hold stage added 8 buffers and the finish stage swapped 111 cells to LVT.

Sign-off
--------

``signoff run signoff/teq.toml`` on the final database, with the locked files beside the copy::

    ERROR lock         1 of 2 items passed, 0 s
            error run: there are two lists of open items, tb/pending and signoff/pending; keep one
    PASS  slack        36 of 36 items passed, 973 s
    PASS  clocks       16 of 16 items passed, 1337 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL teq (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +20.32 ps at SS (``u_interp_b.offset_in_use[0]`` to ``u_interp_b.g_lane[1].partial_early[11]``) and hold +10.00 ps at FF (``u_sample_store.write_addr[6]`` to ``u_sample_store.g_macro[7].address[6]``). Sign-off's port-skew items count 130 ``clk`` and 98 ``axi_clk`` port registers, and the worst ``axi_clk`` one is ``irq`` at +25.2 ps at SS. The record check passed within 2% of release-11's figures, so runs/signoff.csv stays release-11's.

Clock tree and SRAM inputs
--------------------------

``make clock-report`` on the final SPEF, one corner a session::

    slow: clock clk      registers  4788  insertion min  650.1 mean  665.7 max  700.1 ps  skew   50.0 ps  port registers   75, worst  +16.2 ps, 0 beyond 30 ps
    slow: clock axi_clk  registers   284  insertion min  659.4 mean  669.7 max  700.9 ps  skew   41.6 ps  port registers   63, worst  +24.2 ps (axi_reset_port$_DFF_P_/CLK), 0 beyond 30 ps
    slow: macros      14  insertion min  586.5 max  616.4 ps,  -79.2 to  -49.3 ps from the clk mean
    fast: clock clk      registers  4788  insertion min  370.2 mean  388.1 max  417.6 ps  skew   47.4 ps  port registers   75, worst  +29.5 ps, 0 beyond 30 ps
    fast: clock axi_clk  registers   284  insertion min  393.6 mean  399.5 max  420.7 ps  skew   27.1 ps  port registers   63, worst  +17.9 ps (axi_reset_port$_DFF_P_/CLK), 0 beyond 30 ps
    fast: macros      14  insertion min  347.1 max  382.0 ps,  -41.0 to   -6.2 ps from the clk mean

The report's port-register list misses every register that drives an output, because it takes a path's startpoint, which there is the flop's QN pin (row U11). The same report with the clock pin of the startpoint's cell, in a session of its own, lists 130 ``clk`` and 98 ``axi_clk`` port registers, as sign-off does, and finds none beyond 30 ps: ``clk`` worst +16.2 ps at SS and +29.5 ps at FF, ``axi_clk`` worst +25.2 ps (``irq``) at SS and +17.9 ps at FF. The five registers on ``clkleaf_3`` sit at +3.5 to +3.9 ps at SS. The flow's own lists still miss these registers. With the fix, a trial of the tree stage at 4 threads on release-11's placement moved the same 24 registers and wrote the same database (c4d9bd00), so the fix needs the ECO and the stages after it again, and waits for the next layout run.

scripts/macro_hold.tcl on the final SPEF: the worst macro input has +11.5 ps at FF against 55 ps (``u_sample_store.u_sram_b1_1.u_macro/wd_in[12]``, +16.5 ps against the bare 50 ps) and +104.6 ps at SS, with the tool's "55.00 library hold time". scripts/count_cells.tcl: 1,454 hold buffers (1,248 from repair, 206 from the ECO stages) and 1,468 clock cells. The SRAM figures rest on the typical-only model and are estimates.

Project checks
--------------

``make checks`` on the final database::

    SLVT check: PASS (netlist, routed DEF, GDS)
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the rtl
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the synth
    GATED SHARE PASS: 98.5% of 5092 flops behind a clock gate (5017 gated, 75 ungated), target 90%
    CHECK SETUP PASS: 20 entries on .../build/route/final.odb, exactly the 20 spare flops' CLK pins unclocked
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.2%, TT 5.8% (limit 15.0%)
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions

Hand-off views
--------------

The recipe of ``make views`` ran on the final database in the copy, its first six sessions side by side and the three Liberty models after them, one corner a session::

    PASS check_views: 16 views in .../build/views read by OpenROAD, KLayout and sta
    PASS compare_model: largest difference 2.3 ps over SS, TT, FF, tolerance 5 ps, 0 figures beyond it

The largest differences were 2.3 ps at SS, 1.7 ps at TT and 1.4 ps at FF. The crossings allow 42.3 ps of pin skew at every corner (``axi_clk`` early at FF, 42.6 ps in release-11). doc/integration.rst gives these figures.

Before and after
----------------

=========================================  ===================  ===================
figure                                     release-11           axi-1
=========================================  ===================  ===================
``axi_clk`` port registers beyond 30 ps    5 (worst +30.9)      0 (worst +24.2)
the same, all 98 counted                   not measured         0 (worst +25.2)
``axi_clk`` skew at SS                     42.2 ps              41.6 ps
setup at SS                                +20.36 ps            +20.32 ps
hold at FF, sign-off                       +9.90 ps             +10.00 ps
SRAM inputs at FF (estimate)               +10.7 ps             +11.5 ps
hold buffers                               1,456                1,454
cells, cell area                           55,035, 7,438.9 um2  55,033, 7,438.7 um2
power on the workload at SS                93.98 mW             93.97 mW
SRAM clocks ahead at SS (estimate)         49.4 to 79.5 ps      49.3 to 79.2 ps
=========================================  ===================  ===================

Not run or unmet
----------------

The block is not signed off, because the lock check stops on the locked files' two lists of open items. ``signoff run --release`` and ``--record`` were not run. The SRAM window is still reached by the ECO's clock edits rather than the tree stage, and the ECO and hold stages stay over the 20 minutes aimed at. The four-state reset check ran on the RTL and the synthesized netlist, not on the routed netlist.
