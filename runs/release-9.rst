Release run 9 and run hold-1: delay cells for hold, and a hold stage after the ECO
==================================================================================

Run release-9 is one ``make signoff`` in a fresh clone of commit 1bccb98, which frees the RVT delay cells for hold repair (runs/calibration-3.rst), with the locked files beside it and an empty build folder, at 8 threads. Its sign-off failed on one hold path and on the record of figures. Run hold-1 then ran the hold stage of commit 8e76b37 on release-9's ECO database, then the finish stage, the GDS, the sign-off command, ``signoff run --record`` and the project checks.

Stages of release-9
-------------------

=================  ==========  ============================  ========
stage              md5         same as                       minutes
=================  ==========  ============================  ========
synthesis netlist  d1fdb529    release-8                     \-
placed database    29d53aed    release-8, cal-3              \-
tree               d92e56ae    cal-4                         11.7
global route       bf0e1ce9    \-                            6.6
route              966db1f5    \-                            51.0
ECO                d821fb87    \-                            27.5
final database     3c05c377    \-                            4.8
=================  ==========  ============================  ========

From the clone to GDS took 1 h 56 min. The tree and global-route stages gave cal-4's figures: 1,158 and 283 hold buffers, all of them HB4xp67, against cal-3's 2,685 and 766. Detailed routing ended at 0 markers with -43.7 ps of setup and -3.5 ps of hold at FF (TNS -6.5 ps), against cal-3's -57.9 and -6.2 (TNS -20.8). Its peak was 23.7 GB.

The ECO swapped 59 cells to LVT, made 35 clock edits, gave two nets over their slew limit a BUFx6f (``place9394/A`` at 382.9 ps on the route stage's SPEF, as in cal-1e), removed 232 hold buffers in four rounds and added 123 in three (101, 18, 4). Its router took 24.0 minutes: the first pass 10.2 minutes to 1,210 markers, then 7.4 and 2.1 minutes to 147 and 0, with no DRT-1231 stop. The stage took 27.5 minutes (41.1 in cal-3) and ended at +12.4 ps of setup and -5.8 ps of hold at FF. The finish stage swapped 109 cells to LVT and ended at +20.6 ps and -3.6 ps.

Estimates against extraction on release-9's databases, which the fit did not see (scripts/estimate_spef.tcl, spef_ratio.py, clock_arrivals.tcl and compare_arrivals.py)::

    global route, signal nets over 50 um: 1348 nets, extracted/estimated capacitance 0.962, resistance 1.034
    placement,    signal nets over 50 um: 1348 nets, extracted/estimated capacitance 0.999, resistance 0.997
    tree stage:   routed - estimate: mean -15.2 ps, standard deviation 8.5 ps, -48.2 to 10.4 ps, correlation 0.436
    global route: routed - estimate: mean -63.4 ps, standard deviation 14.2 ps, -99.4 to -24.8 ps, correlation 0.096

The signal estimates stay within 0.9 to 1.1, and the clock arrival estimates miss the correlation of 0.9 at both stages and the 15 ps offset at global route, as in cal-3.

Sign-off of release-9
---------------------

The sign-off command failed two checks::

    FAIL  slack        32 of 36 items passed, 688 s
            fail hold/func/FF: -0.004108 ns (at least 0), scan_in[1] to u_sample_reader.buffer_a[1][33]$_DFFE_PP_/SI; 1 of 10976 endpoints miss, by 0.004108 ns in all
            fail hold/shift/FF: -0.004108 ns (at least 0), scan_in[1] to u_sample_reader.buffer_a[1][33]$_DFFE_PP_/SI; 1 of 10962 endpoints miss, by 0.004108 ns in all
    FAIL  record       14 of 15 items passed, 0 s
            fail cell_area_um2: 7431, recorded as 7665.5 (within 153)
    SIGNOFF FAIL teq (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The TT items failed on the same path by 1.9 ps. ``make signoff`` stopped there, so the project checks did not run. The endpoint's clock comes through gate ``_94999_``, to which the ECO's clock balance gave a delay buffer (``eco: gate _94999_ at -12.9 ps, 1 delay buffers``). The ECO judges hold before its edits have wires, so the new delay buffer counted with its own load only. The ECO's hold rounds ran with the scan ports held, and a trial of the ECO with them free (commit 8e76b37's rounds) made the same edits line for line, so the path was not under the margin before routing. The record check fails because the cell area fell by 3.1%, beyond the 2% that it allows against release-8's recorded figures, and the figures are recorded again below.

Run hold-1: the hold stage on release-9's ECO
---------------------------------------------

Commit 8e76b37 adds a hold stage after the ECO (flow/eco_hold.tcl, doc/floorplan.rst, section ECO). It reads the ECO's SPEF, on which every edit is routed and extracted, and buffers each endpoint under the 10 ps margin at SS or FF with the scan ports free, routing only the nets that it touches. The ECO's hold rounds, legalization, stripping and routing moved into flow/eco_repair.tcl, which both stages use. The ECO of commit 8e76b37, run again on release-9's route database up to its router, wrote the same 391 log lines as release-9's ECO, so release-9's ECO database stands for that commit's.

The stage found 14 endpoints in its first round and one in the second, added 15 buffers, and routed 25 nets, 10 of which lost their wires. Its router ran the first pass over every tile in 10 minutes to 574 markers and mended them in one pass, 18.4 minutes in all, and the stage took 20.3 minutes. Hold at FF went from -5.8 to +9.9 ps, with setup at +12.4 ps as before. The finish stage then swapped 109 cells and ended at +20.3 ps of setup.

Sign-off, record and checks of hold-1
-------------------------------------

The sign-off command passed every check on hold-1's final database, and ``signoff run signoff/teq.toml --record``, run beside it with its own output folder, wrote runs/signoff.csv, which still held release-8's figures. The plain run read its record check after the record run had written the file, so its record check compared with hold-1's own figures::

    PASS  slack        36 of 36 items passed, 1147 s
    PASS  clocks       16 of 16 items passed, 1507 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7432.1 wire_length_um=3.1278e+05 power_mw=94.008 period_ns=1.176 setup_slack_ns=0.020325 hold_slack_ns=0.009941 timed_endpoints=22130 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    record run: SIGNOFF PASS teq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/teq.toml --release -j 4`` on the same database, with the locked files and the committed runs/signoff.csv and signoff/pending beside it, passed too (about 50 minutes beside a detailed routing run)::

    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's worst hold path at FF runs from ``u_llr_store.address[0][2]`` to its SRAM's ``addr_in[2]`` (+9.941 ps), and its worst setup path at SS from ``u_interp_b.offset_in_use[0]`` to ``u_interp_b.g_lane[3].partial_early[12]`` (+20.325 ps), as run release-10's sign-off of the same database printed them (runs/release-10.rst). The IR drop is 1.08% on VDD and 1.24% on VSS. The project checks ran on the final database by their scripts::

    CHECK SETUP PASS: 20 entries on build/route/final.odb, exactly the 20 spare flops' CLK pins unclocked
    GATED SHARE PASS: 98.5% of 5092 flops behind a clock gate (5017 gated, 75 ungated), target 90%
    SLVT check: PASS
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions, from build/route/final.odb; 20 plain flops (20 spares) lie off the chains
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.1%, TT 5.8% (limit 15.0%)

The four-state reset check was not run, since the RTL and the synthesized netlist are release 1.1's. scripts/clock_report.tcl on the final SPEF, one corner a session::

    slow: clock clk      registers  4788  insertion min  648.0 mean  663.5 max  684.1 ps  skew   36.1 ps  port registers   75, worst  +20.2 ps (u_llr_store.beat_data[13]$_DFFE_PP_/CLK), 0 beyond 30 ps
    slow: clock axi_clk  registers   284  insertion min  659.0 mean  670.6 max  701.3 ps  skew   42.3 ps  port registers   63, worst  +30.7 ps (u_regfile.ar_valid_q$_DFF_P_/CLK), 5 beyond 30 ps
    slow: macros      14  insertion min  594.4 max  625.4 ps,  -69.2 to  -38.1 ps from the clk mean
    fast: clock clk      registers  4788  insertion min  366.1 mean  387.0 max  417.0 ps  skew   50.9 ps  port registers   75, worst  +30.0 ps (u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK), 0 beyond 30 ps
    fast: macros      14  insertion min  364.8 max  381.6 ps,  -22.2 to   -5.4 ps from the clk mean

===================================  ==================  ==================  ===========================
figure                               release-8           cal-3f              hold-1
===================================  ==================  ==================  ===========================
sign-off setup, hold                 +19.1, +1.0 ps      +20.1, +7.7 ps      +20.3, +9.9 ps
hold buffers, final                  4,488               3,005               1,347
cells, cell area (um2)               58,259, 7,665.5     56,578, 7,514.1     54,935, 7,432.1
power, standard cells, clock (mW)    94.58, 13.03, 4.91  94.01, 12.46, 4.38  94.01, 12.46, 4.42
clock network cells                  1,609               1,464               1,478
``clk`` skew at SS, FF               55.1 ps, \-         54.2, 45.3 ps       36.1, 50.9 ps
SRAM clocks ahead of the mean at SS  47.3 to 85.0 ps     51.0 to 74.6 ps     38.1 to 69.2 ps
``axi_clk`` port registers at SS     \-                  worst +29.2 ps      worst +30.7 ps, 5 beyond 30
idle standard-cell power SS, TT      8.9%, 6.6%          8.2%, 5.8%          8.1%, 5.8%
ECO and hold stage                   72.1 min            41.1 min            27.5 and 20.3 min
===================================  ==================  ==================  ===========================

The delay cells left the total power where cal-3f had it: the standard cells draw 12.46 mW in both, and the clock network 0.04 mW more in hold-1, with 14 more cells.

Hand-off views of hold-1
------------------------

The recipe of ``make views`` ran by hand on hold-1's final database, its sessions side by side, one corner a session as before. ``make check-views`` read every view with its tool, and ``make compare-model`` found the Liberty models within 2.3 ps of the flat routed netlist with its SPEF at SS, 1.7 ps at TT and 1.4 ps at FF, against the 5 ps tolerance::

    PASS check_views: 16 views in .../build/views read by OpenROAD, KLayout and sta
    PASS compare_model: largest difference 2.3 ps over SS, TT, FF, tolerance 5 ps, 0 figures beyond it

doc/integration.rst now gives these figures. The pin skew that the crossings allow is at least 42.7 ps at every corner (``axi_clk`` early at FF, against the hold of the AXI-to-core paths), above the 30 ps that the constraints promise.

Not run or unmet
----------------

Main is not signed off: hold-1 is the hold stage on release-9's ECO database, not a ``make signoff`` from a clean clone, and release 1.2 is not tagged. Five ``axi_clk`` port registers lie beyond 30 ps of their mean at SS (worst +30.7 ps), which the clock plan aims to keep within, since the ECO balances the ``clk`` registers only. The SRAM clocks sat 47.4 to 91.2 ps ahead of the ``clk`` mean on the route stage's SPEF (scripts/clock_report.tcl at SS), beyond the window's 85 ps edge, and the ECO's SRAM step, not the tree stage, brought them inside: it predicted the LLR pair 100.9 ps ahead after its earlier edits and gave that pair's line two delay buffers. The ``clk`` arrival estimates miss their correlation at both stages and their offset at global route (signoff/pending). The ECO and hold stages together take 47.8 minutes against the 20 aimed at for the ECO, since the hold stage's router builds every tile in its first pass for 15 buffers.
