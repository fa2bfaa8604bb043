Release run 4: the ECO on sign-off's port budgets
=================================================

Release-3's routed database with the ECO, finish and GDS stages run again at commit ab66c9f, in release-3's clone and build folder, at 8 threads. Synthesis, floorplan, grid, scan, placement, tree and route kept their release-3 databases, since their inputs are unchanged by content (tree at commit d5fb623, route at commit a029a4a, runs/release-3.rst).

Cause
-----

Release-3's whole sign-off run failed slack on hold from input ports alone: ``eq_ready`` to ``eq_valid`` by -14.7 ps at SS, TT and FF, and at FF also four ``llr_data`` bits into ``u_llr_store.beat_data``. The flow's own hold on the same final database read +8.3 ps at FF.

The port budgets in ``constraints/func.sdc`` count from ``at_mean_arrival``, which gives the input and output delays the clock pin of the register nearest the mean clock arrival as ``-reference_pin``. That register is picked once, when the SDC is read. The ECO and finish stages read the database and the SDC first and the SPEF after it, so their pick was made on pin loads alone. Sign-off reads its SPEF first. The same final database, timed at SS and FF with the flow's own SPEF in both orders:

==============  ==============================================  =======  =======
order           reference register of ``clk``                   hold FF  hold SS
==============  ==============================================  =======  =======
SDC, then SPEF  ``u_sample_store.g_macro[0].access``            +8.3     +25.9
SPEF, then SDC  ``u_lms.tap_gradient_a[2][11]``                 -14.8    -18.8
==============  ==============================================  =======  =======

With the FF libraries alone and the SPEF first, the flow's timing picked sign-off's register (``u_lms.tap_state_b[3][0]``) and gave its figure exactly, -14.7225 ps from ``eq_ready``. So the cause was the order of reading, not the corners, which release-3's record had named as the first candidate. Every endpoint under 10 ps had at least 236 ps of setup slack at SS, so the ECO's 60 ps setup guard would not have held any of them back.

Fix
---

``flow/routed_stage.tcl`` loads a routed stage with its SPEF ahead of the constraints, and the ECO and finish stages use it (commit ab66c9f). The ECO's hold loop then found 162, 31 and 6 endpoints under 10 ps in three rounds, where release-3's found 139, 18 and 3. The tree and route stages pick the register on estimated parasitics (they read the constraints again after the placement estimate and after global route), and the route stage's first hold repair still times with the pick made before any parasitics were read. They were left as they are, because changing them rebuilds both stages, and the ECO now judges hold on the register that sign-off uses.

Figures
-------

Setup at SS and hold at FF, func mode, in ps, from the flow's own timing on extracted parasitics.

==============  =========  =========  =========  ===========================================================
stage           setup WNS  setup TNS  hold WNS   other
==============  =========  =========  =========  ===========================================================
detailed route  -3.7       -6.0       -15.3      release-3's database; hold now on the routed reference register
ECO             +6.9       0.0        +7.9       28 cells to LVT, 199 hold buffers; the block routed again, 0 markers (123 minutes, 133 for the stage)
final           +6.9       0.0        +7.9       no cell needed LVT in the finish stage; 56,644 cells, 7,494 um2, 56.3%
==============  =========  =========  =========  ===========================================================

The worst hold endpoint after the ECO is ``s_axi_rdata[14]`` (+7.9 ps at FF), a ``clk`` to ``axi_clk`` crossing with its 38 ps of hold uncertainty. The detailed router's passes left 11,947, 1,262, 728, 16 and 0 markers. The final clock report on extracted parasitics::

    clock clk      registers  4788  insertion min  434.5 mean  513.0 max  661.0 ps  skew  226.5 ps  port registers   75, worst  +40.0 ps (core_reset_port$_DFF_P_/CLK), 17 beyond 30 ps
    clock axi_clk  registers   284  insertion min  535.6 mean  543.5 max  550.0 ps  skew   14.4 ps  port registers   63, worst   -3.5 ps (u_regfile.aw_addr_q[3]$_DFFE_PP_/CLK), 0 beyond 30 ps
    macros      14  insertion min  434.1 max  483.9 ps,  -78.9 to  -29.1 ps from the clk mean

Sign-off
--------

Sign-off's slack check alone (``signoff run signoff/teq.toml --only slack --record``, commit ab66c9f) passed every timing item and failed only on the pending row, which no longer had a miss under it::

    FAIL  slack        36 of 37 items passed, 735 s
            fail pending/*: nothing fails under the pending row teq:slack: remove the row
    figures: period_ns=1.176 setup_slack_ns=0.006867 hold_slack_ns=0.007948

The row was removed and the three figures written to runs/signoff.csv (commit 93f8795).

The release run followed on the same database (``signoff run signoff/teq.toml --release``, commit 93f8795, 12 jobs, 2,804 s to its last check). Among its lines::

    PASS  slack        36 of 36 items passed, 1435 s
    PASS  drc          3 of 3 items passed, 1806 s
    PASS  clocks       16 of 16 items passed, 1960 s
    PASS  ir           2 of 2 items passed, 1997 s
    PASS  routing      6 of 6 items passed, 2804 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7494 wire_length_um=3.1331e+05 power_mw=93.446 period_ns=1.176 setup_slack_ns=0.006867 hold_slack_ns=0.007948 timed_endpoints=22144 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst hold path in sign-off is the ``clk`` to ``axi_clk`` crossing into ``s_axi_rdata[14]`` (+7.9 ps at FF), and the worst port register ``core_reset_port`` at 45.1 ps after the ``clk`` mean at FF (58.8 ps allowed). The other checks' figures moved by less than 0.1% from release-3's (power 93.45 mW, IR drop 0.83% on VDD and 0.97% on VSS).

Project checks and views
------------------------

On the same database, ``make checks`` passed: SLVT 0 in the synthesized netlist, the routed DEF and the GDS, four-state reset on RTL and netlist, gated share 98.9% of 5,072 flops, idle power 8.1% at SS and 5.7% at TT, scan shift of all 16 chains. ``make views``, ``make check-views`` (16 views read) and ``make compare-model`` passed, the largest difference between model and netlist 1.9 ps at SS, 1.2 ps at TT and 0.9 ps at FF. The netlist side of the comparison meets hold at every input, the least 9.6 ps at FF (resets), and the crossings allow ``axi_clk`` to be 37.9 ps late or 67.3 ps early at FF.

Not run: ``make signoff`` from a clean checkout. The stages before the ECO were built in release-3's clone and, before placement, copied from release-2's clean-clone build, with inputs equal by content. A clean clone at commit 40ff2b3, taken through placement by ``.ci/run``, gave the same synthesized netlist (md5 d1fdb529), placed database (md5 7d2231db) and scan chain list (md5 be602400) as this run's build folder. The same clone then ran the tree stage, whose database was again identical (md5 4595c64c), and global route, whose figures were the same (setup +4.4 ps, hold -0.9 ps, 56,445 cells, 7,479.5 um2) but whose database differed in its bytes (md5 d98beefa against 32f605cc); the cause of that difference was not looked into. Detailed routing, the ECO and the finish stage were not rebuilt from a clean clone. The directed bench (held_output, watchdog_copy, discard_limit, long_backpressure) is not part of a release run and was not run again.
