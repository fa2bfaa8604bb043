Release run 11: the SRAM hold derate from a clean clone
=======================================================

The constraints of both modes set the SRAM's 10% on its delays (``-early 0.90`` and ``-late 1.10 -cell_delay``) and on its setup check (``-late 1.10 -cell_check``), but set no early check derate. OpenSTA derates a hold check by the early check factor, so every macro input's hold was timed against the typical model's bare 50 ps at every corner, and release 1.2 was signed off so. Commit a6ace64 adds ``set_timing_derate -early 1.10 -cell_check`` on the macro cells in func.sdc and shift.sdc. No other instance has only a typical view: the standard cells are read at SS and FF.

Run release-11 is one ``make signoff`` in a fresh clone of commit a6ace64 on this machine, with the locked files beside it and an empty build folder, at 8 threads. It was followed in the same clone by ``make checks``, ``signoff run --release``, ``signoff run --record``, scripts/macro_hold.tcl, ``make clock-report``, scripts/count_cells.tcl on each stage's database, the layout picture and the hand-off views.

The derate in the tool's lines
------------------------------

scripts/macro_hold.tcl on the final database and SPEF at FF, once with the constraints as read and once with the macros' check derate set back to 1.0. The pin shown is the one that ended release 1.2's worst hold path::

    macro_hold: fast constraints as read: 728 macro inputs timed, worst 10.697 ps at u_sample_store.u_sram_b1_2.u_macro/wd_in[11], 0 under 10 ps
       3.05  450.31 v u_llr_store.u_sram_0.u_macro/addr_in[2] (fakeram7_2048x39)
     370.32  370.32   clock network delay (propagated)
       8.00  378.32   clock uncertainty
     -25.40  352.92   clock reconvergence pessimism
             352.92 ^ u_llr_store.u_sram_0.u_macro/clk (fakeram7_2048x39)
      55.00  407.92   library hold time
              42.39   slack (MET)
    macro_hold: fast bare hold time (check derate 1.0): 728 macro inputs timed, worst 15.697 ps at u_sample_store.u_sram_b1_2.u_macro/wd_in[11], 0 under 10 ps
      50.00  402.92   library hold time
              47.39   slack (MET)

At SS the worst macro input has +104.2 ps against 55 ps. The model's hold table is 0.050 ns at every slew, so the 10% takes exactly 5.0 ps from every macro input at every corner. Release 1.2's worst hold path, +9.941 ps at FF from ``u_llr_store.address[0][2]`` to ``addr_in[2]`` of that macro, was also the block's worst, so with the derate release 1.2 would have had +4.9 ps there and no macro input below it. That is computed from release-10's sign-off report, since release 1.2's database was not built again on this machine.

Stages
------

=================  ==========  ============================  ========
stage              md5         same as                       minutes
=================  ==========  ============================  ========
synthesis netlist  d1fdb529    release-8 to release-10       \-
placed database    29d53aed    release-8 to release-10       \-
tree               c4d9bd00    \-                            10.7
global route       6dc0d573    \-                            5.8
route              88ff0042    \-                            60.7
ECO                8cac75bc    \-                            24.3
hold stage         8f36ccd1    \-                            21.9
final database     efc48e39    \-                            5.3
=================  ==========  ============================  ========

From the clone to GDS took 2 h 23 min. Synthesis reads the constraints for its clock period only, and placement repairs setup, so both gave release 1.2's bytes. The tree stage's hold repairs are the first to see the 55 ps. Detailed routing took 60.7 minutes against release-10's 47.6 on the same number of threads, and was not looked into. The figures of each stage::

    figures: cts    setup_wns_ps=-0.7   hold_wns_ps=10.0  cells=54767  cell_area_um2=7413.9  minutes=10.7
    figures: grt    setup_wns_ps=-1.5   hold_wns_ps=9.9   cells=55067  cell_area_um2=7446.5  minutes=5.8
    figures: route  setup_wns_ps=-37.1  hold_wns_ps=-3.1  cells=55067  cell_area_um2=7446.5  minutes=60.7  drc=0
    figures: eco    setup_wns_ps=-7.1   hold_wns_ps=-1.6  cells=55027  cell_area_um2=7438.4  minutes=24.3  drc=0  lvt=56  clock_edits=30  drive_buffers=2  hold_removed=251  hold_buffers=197
    figures: hold   setup_wns_ps=-7.0   hold_wns_ps=9.9   cells=55035  cell_area_um2=7438.9  minutes=21.9  drc=0  hold_buffers=8
    figures: final  setup_wns_ps=20.4   hold_wns_ps=9.9   cells=55035  cell_area_um2=7438.9  minutes=5.3   lvt=108

The ECO's router took 20.8 minutes (1212/1212/140/0 markers after each pass, 397 nets stripped, no DRT-1231 round), and the hold stage's 20.2 for 8 buffers (545/545/2/2/0). The ECO ended 7.1 ps short of setup at SS, where release-10's ended 12.4 ps over, and the finish stage's 108 LVT swaps took the block to +20.4 ps.

Sign-off
--------

The sign-off command, which ``make signoff`` runs after the GDS, passed every check of the design and failed the lock::

    ERROR lock         1 of 2 items passed, 0 s
            error run: there are two lists of open items, tb/pending and signoff/pending; keep one
    PASS  slack        36 of 36 items passed, 829 s
    PASS  clocks       16 of 16 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  routing      6 of 6 items passed, 1497 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7438.9 wire_length_um=3.1266e+05 power_mw=93.976 period_ns=1.176 setup_slack_ns=0.020358 hold_slack_ns=0.009903 timed_endpoints=22130 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL teq (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

The locked files hold two lists of open items, tb/pending and signoff/pending, and the command stops its lock check on that whatever the project holds. The project keeps signoff/pending. Its locked row (sram_hold_derate) names the miss that this run closes and is taken out, and its four project rows (clock_arrivals, axi_clk_port_registers, sram_clock_window, eco_time) carry this run's figures, although the locked list holds none of them. The locked tb/pending, whose one row is keyed ``*``, would leave every item of every check open, and was not copied. A pending row for the lock is refused (``signoff/pending: teq:lock: the lock can't be left open``). In a copy of the locked files without tb/pending, tried outside the project, ``signoff lock`` found every locked file unchanged, and passed with signoff/pending empty; with the four project rows it fails them as rows beyond the locked list. ``make signoff`` stopped after the command, so ``make checks`` was run on its own.

The worst paths, from the items of sign-off's report::

    setup/func/SS  0.020358 ns, u_interp_b.offset_in_use[0]$_DFF_P_/QN to u_interp_b.g_lane[1].partial_early[11]$_SDFF_PN0_/D
    hold/func/SS   0.022356 ns, pass_len[4]$_SDFFE_PN0P_/QN to u_llr_store.beats_left[2]$_DFFE_PP_/D
    hold/func/TT   0.016875 ns, u_sample_writer.pack_a[2]$_DFFE_PP_/QN to u_sample_writer.pack_a[0]$_DFFE_PP_/SI
    hold/func/FF   0.009903 ns, u_sample_store.write_addr[6]$_DFFE_PP_/QN to u_sample_store.g_macro[7].address[6]$_DFFE_PP_/D
    port_skew/func/SS/axi_clk  0.030861 ns (at most 0.1176), u_regfile.ar_valid_q$_DFF_P_/CLK
    port_skew/func/SS/clk      0.016494 ns (at most 0.0588), u_llr_store.beat_data[13]$_DFFE_PP_/CLK
    port_skew/func/FF/clk      0.02941 ns (at most 0.0588), u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK
    slew/func/TT               33.062 ps (at most 60)
    drop/VDD  1.0817 % (at most 3)
    drop/VSS  1.2386 % (at most 3)

Sign-off notes that paths touching fakeram7_2048x39, and power and IR drop, are estimates. Coverage was 100% of 1,057 lines and 473 of 474 branches (99.6% by the design's own bench alone), and 29 of 30 mutants were caught (one more proved equivalent), 20 of 20 control mutants. The DRC deck ran its 258 rules on 211 of the die's 1,053 windows with 0 violations and 69,298 markers in 17 rules that stock blocks break too, where release-10's were 69,251 in 16. Sign-off took 25 minutes.

Project checks
--------------

``make checks`` passed every project check::

    .../build/flow/synth.v: 0 SLVT of 50880 instances
    .../build/route/final.def: 0 SLVT of 1357204 instances
    .../build/route/final.gds: 0 SLVT of 1955955 instances
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the rtl (16384 unknown data bit-cycles on eq_data, s_axi_rdata and scan_out, not judged)
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the synth (16384 unknown data bit-cycles on eq_data, s_axi_rdata and scan_out, not judged)
    GATED SHARE PASS: 98.5% of 5092 flops behind a clock gate (5017 gated, 75 ungated), target 90%
    CHECK SETUP PASS: 20 entries on .../build/route/final.odb, exactly the 20 spare flops' CLK pins unclocked
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.2%, TT 5.8% (limit 15.0%)
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions, from .../final.odb; 20 plain flops (20 spares) lie off the chains

Release bars and record
-----------------------

``signoff run signoff/teq.toml --release -j 4`` on the same database, with the locked files and the committed runs/signoff.csv beside the clone, passed every check but the lock again (41 minutes, beside the hand-off views)::

    ERROR lock         1 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  mutants      2 of 2 items passed, 1972 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL teq (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars, coverage and mutants count the design's own bench alone: 100% of lines, 472 of 474 branches (99.6%), 29 of 30 mutants and 19 of 20 control mutants, the survivors ``u_sample_reader.g_select[7].take_later`` stuck at 1, which ``make mutant-proof`` proves equivalent, and ``u_sample_reader.group_index[12]`` stuck at 0, which the directed long_backpressure run catches (runs/mutants-1.rst). The record check compared the figures with release-10's runs/signoff.csv and passed.

``signoff run signoff/teq.toml --record -j 6`` then ran in the clone with its own output folder and wrote runs/signoff.csv, which is committed with this record (35 minutes). Its figures differ from release-10's in cell area (7,438.93 um2), hold slack (0.009903 ns), power (93.9756 mW), setup slack (0.020358 ns) and wire length (312,664 um)::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL teq (not signed off): 27 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock tree, hold buffers and spare cells
----------------------------------------

scripts/clock_report.tcl on the final SPEF, one corner a session::

    slow: clock clk      registers  4788  insertion min  649.9 mean  665.8 max  700.2 ps  skew   50.3 ps  port registers   75, worst  +16.5 ps, 0 beyond 30 ps
    slow: clock axi_clk  registers   284  insertion min  659.0 mean  670.3 max  701.1 ps  skew   42.2 ps  port registers   63, worst  +30.9 ps (u_regfile.ar_valid_q$_DFF_P_/CLK), 5 beyond 30 ps
    slow: macros      14  insertion min  586.3 max  616.5 ps,  -79.5 to  -49.4 ps from the clk mean
    fast: clock clk      registers  4788  insertion min  370.2 mean  388.2 max  417.6 ps  skew   47.5 ps  port registers   75, worst  +29.4 ps, 0 beyond 30 ps
    fast: clock axi_clk  registers   284  insertion min  393.6 mean  399.9 max  421.8 ps  skew   28.3 ps  port registers   63, worst  +22.0 ps, 0 beyond 30 ps
    fast: macros      14  insertion min  347.1 max  381.8 ps,  -41.1 to   -6.4 ps from the clk mean

On the route stage's SPEF the macros sat 45.6 to 97.4 ps ahead of the mean at SS. The ECO predicted 60.5 to 82.1 ps after its 30 clock edits and added no SRAM delay buffer. The SRAM figures rest on the typical-only model and are estimates.

scripts/count_cells.tcl on each stage's database, and scripts/hold_buffer_ends.tcl on the final one for the buffers that delay a macro input:

==============  ============  =============  ==============  ===========
stage           hold buffers  of them ECO's  clock network   dummy loads
==============  ============  =============  ==============  ===========
tree            1,205         0              1,456           403
global route    1,502         0              1,456           403
route           1,502         0              1,456           403
ECO             1,448         197            1,468           403
hold stage      1,456         205            1,468           403
final database  1,456         205            1,468           403
==============  ============  =============  ==============  ===========

The ECO removed 251 hold buffers and added 197, and the hold stage 8. Of the 1,456 final hold buffers, 580 reach a macro input (440 data, 87 address, 11 write enable, 2 chip enable and 40 shared with a scan input), against 467 in release-10. The 180 spare cells have, in the final database, exactly the names, cells, places, orientations and placement status that they have in the placed database, which is release 1.2's bytes (the two lists of a one-off odb query were equal, md5 df6d7b78).

Before and after
----------------

======================================  ===================  ===================
figure                                  release-10           release-11
======================================  ===================  ===================
SRAM hold time                          50 ps                55 ps
sign-off                                PASS                 FAIL on the lock only
setup at SS                             +20.3 ps             +20.4 ps
hold at FF, sign-off                    +9.9 ps (SRAM pin)   +9.9 ps (flop)
hold at FF, SRAM inputs (estimate)      +9.9 ps              +10.7 ps
hold buffers, final                     1,347                1,456
of them at SRAM inputs                  467                  580
cells, cell area                        54,935, 7,432.1 um2  55,035, 7,438.9 um2
power on the workload at SS             94.01 mW             93.98 mW
standard cells                          12.46 mW             12.42 mW
``clk`` skew at SS, FF                  36.1, 50.9 ps        50.3, 47.5 ps
SRAM clocks ahead at SS (estimate)      38.1 to 69.2 ps      49.4 to 79.5 ps
idle standard-cell power SS, TT         8.1%, 5.8%           8.2%, 5.8%
IR drop VDD, VSS                        1.08%, 1.24%         1.08%, 1.24%
ECO, hold stage at 8 threads            22.9, 18.0 min       24.3, 21.9 min
======================================  ===================  ===================

Clock arrival estimates
-----------------------

Measured after the run on its tree, global-route and route databases (scripts/clock_arrivals.tcl, then scripts/compare_arrivals.py against the route stage's SPEF). The tree stage's estimate is the placement one with the tree's clock wire value, and the global-route one reads the fitted layer values (RC_FILE=flow/estimate_rc.tcl)::

    tree stage:   routed - estimate: mean -15.2 ps, standard deviation 8.7 ps, -48.2 to 9.0 ps, correlation 0.427
    global route: routed - estimate: mean -63.6 ps, standard deviation 14.5 ps, -106.3 to -25.4 ps, correlation 0.075

Both miss the correlation of 0.9, and global route misses the 15 ps offset, within a few tenths of release-9's figures. At the platform's layer values the global-route estimate was 109.2 ps late.

Hand-off views
--------------

The recipe of ``make views`` ran on the final database in the clone, its first six sessions side by side and the three Liberty models after them, one corner a session. ``make check-views`` read every view with its tool, and ``make compare-model`` found the Liberty models within 2.3 ps of the flat routed netlist with its SPEF at SS, 1.7 ps at TT and 1.4 ps at FF, against the 5 ps tolerance::

    PASS check_views: 16 views in .../build/views read by OpenROAD, KLayout and sta
    PASS compare_model: largest difference 2.3 ps over SS, TT, FF, tolerance 5 ps, 0 figures beyond it

The crossings allow 42.6 ps of pin skew at every corner (``axi_clk`` early at FF). doc/integration.rst gives these figures.

Not run or unmet
----------------

The block is not signed off, because the lock check stops on the locked files' two lists of open items. Every other check passed, with the derate. Each missed project target below has its row in signoff/pending. The SRAM window is reached by the ECO's clock edits, not by the tree stage. Five ``axi_clk`` port registers lie beyond 30 ps of their mean at SS (worst +30.9 ps) where the clock plan aims at 30, and the ECO and the hold stage took 24.3 and 21.9 minutes against the 20 aimed at for the ECO. Release 1.2's database was not rebuilt, so its figures with the derate are computed, not run. The four-state reset check ran on the RTL and the synthesized netlist, not on the routed netlist. Why detailed routing took 13 minutes longer than in release-10 was not traced.
