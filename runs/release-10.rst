Release run 10: release 1.2 from a clean clone
==============================================

Run release-10 is one ``make signoff`` in a fresh clone of commit 26e3771 on a new machine, with the locked files beside it and an empty build folder, at 8 threads. Commit 26e3771 runs the flow of commit 8e76b37, with which run hold-1 passed sign-off (runs/release-9.rst): the commits between them change documents, runs/, signoff/pending and scripts/hold_buffer_ends.tcl, a report script that the flow does not run. The run was followed in the same clone by ``signoff run --release``, ``signoff run --record``, ``make clock-report``, scripts/count_cells.tcl on each stage's database, the layout picture and the hand-off views.

Stages
------

Every stage gave the bytes of runs release-9 and hold-1 but the global-route database, so the flow repeats at 8 threads on a new machine as well:

=================  ==========  ============================  ========
stage              md5         same as                       minutes
=================  ==========  ============================  ========
synthesis netlist  d1fdb529    release-8, release-9          \-
placed database    29d53aed    release-8, release-9          \-
tree               d92e56ae    cal-4, release-9              10.0
global route       c2ac7a08    \-                            5.5
route              966db1f5    release-9                     47.6
ECO                d821fb87    release-9                     22.9
hold stage         1c8c282c    hold-1                        18.0
final database     1fdb7a38    hold-1                        4.1
=================  ==========  ============================  ========

From the clone to GDS took 2 h 0 min. The global-route database is not release-9's bytes (bf0e1ce9), while its route guides are the same file as release-9's (md5 9095d1da), and the routed database built on them is release-9's. The cause of the difference was not traced.

The ECO made release-9's edits: 35 clock edits, 59 LVT swaps, 2 drive buffers, 232 hold buffers removed and 123 added, and 498 nets routed again, 345 of which lost their wires. Its router took 20.0 minutes, the first pass 9.5 of them over every tile, with 1232/1232/147/1/0 markers after each pass and no DRT-1231 stop. The hold stage found 14 and 1 endpoints, added 15 buffers and routed 25 nets, 10 of which lost their wires, in 16.4 router minutes (574/574/0, the first pass 9.9 minutes). Each stage's figures are release-9's and hold-1's::

    figures: cts    setup_wns_ps=-0.7   hold_wns_ps=10.0  cells=54720  cell_area_um2=7409.1  minutes=10.0
    figures: grt    setup_wns_ps=-1.5   hold_wns_ps=9.7   cells=55005  cell_area_um2=7440.3  minutes=5.5
    figures: route  setup_wns_ps=-43.7  hold_wns_ps=-3.5  cells=55005  cell_area_um2=7440.3  minutes=47.6  drc=0
    figures: eco    setup_wns_ps=12.4   hold_wns_ps=-5.8  cells=54920  cell_area_um2=7431.0  minutes=22.9  drc=0  lvt=59  clock_edits=35
    figures: hold   setup_wns_ps=12.4   hold_wns_ps=9.9   cells=54935  cell_area_um2=7432.1  minutes=18.0  drc=0  hold_buffers=15
    figures: final  setup_wns_ps=20.3   hold_wns_ps=9.9   cells=54935  cell_area_um2=7432.1  minutes=4.1   lvt=109

The lines are shortened from the stage logs. The estimates against extraction were measured on release-9's databases (runs/release-9.rst), whose tree and routed databases this run repeated byte for byte, and were not measured again.

Sign-off
--------

The sign-off command, which ``make signoff`` runs after the GDS, passed every check::

    PASS  slack        36 of 36 items passed, 546 s
    PASS  clocks       16 of 16 items passed, 702 s
    PASS  ir           2 of 2 items passed, 953 s
    PASS  routing      6 of 6 items passed, 1237 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7432.1 wire_length_um=3.1278e+05 power_mw=94.008 period_ns=1.176 setup_slack_ns=0.020325 hold_slack_ns=0.009941 timed_endpoints=22130 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals hold-1's, and the record check compared them with runs/signoff.csv, which holds hold-1's. The worst paths, from the items of sign-off's report::

    setup/func/SS  0.020325 ns, u_interp_b.offset_in_use[0]$_DFF_P_/QN to u_interp_b.g_lane[3].partial_early[12]$_SDFF_PN0_/D
    hold/func/SS   0.020048 ns, pass_start$_SDFF_PN0_/QN to u_llr_store.read_base[14]$_SDFFE_PP0P_/D
    hold/func/TT   0.016644 ns, u_sample_writer.pack_a[2]$_DFFE_PP_/QN to u_sample_writer.pack_a[0]$_DFFE_PP_/SI
    hold/func/FF   0.009941 ns, u_llr_store.address[0][2]$_DFFE_PP_/QN to u_llr_store.u_sram_0.u_macro/addr_in[2]
    port_skew/func/SS/axi_clk  0.030693 ns (at most 0.1176), u_regfile.ar_valid_q$_DFF_P_/CLK
    port_skew/func/SS/clk      0.020185 ns (at most 0.0588), u_llr_store.beat_data[13]$_DFFE_PP_/CLK
    port_skew/func/FF/clk      0.029994 ns (at most 0.0588), u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK
    slew/func/TT               32.977 ps (at most 60)
    drop/VDD  1.0832 % (at most 3)
    drop/VSS  1.2402 % (at most 3)

Coverage was 100% of 1,057 lines and 473 of 474 branches (99.6% by the design's own bench alone), and 29 of 30 mutants were caught (one more proved equivalent by sign-off), 20 of 20 control mutants. The survivor is the select copy that ``make mutant-proof`` proves equivalent, which this run did not repeat. The DRC deck ran its 258 rules on 211 of the die's 1,053 windows with 0 violations and 69,251 markers in the 16 rules that stock blocks break too. Shift mode gave the same hold figures. Sign-off took 21 minutes.

Project checks
--------------

``make checks``, which ``make signoff`` runs next, passed every project check, and ``make signoff`` ended with exit status 0 after 2 h 31 min::

    .../build/flow/synth.v: 0 SLVT of 50880 instances
    .../build/route/final.def: 0 SLVT of 1357248 instances
    .../build/route/final.gds: 0 SLVT of 1955352 instances
    SLVT check: PASS
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the rtl (16384 unknown data bit-cycles on eq_data, s_axi_rdata and scan_out, not judged)
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the synth (16384 unknown data bit-cycles on eq_data, s_axi_rdata and scan_out, not judged)
    GATED SHARE PASS: 98.5% of 5092 flops behind a clock gate (5017 gated, 75 ungated), target 90%
    CHECK SETUP PASS: 20 entries on .../build/route/final.odb, exactly the 20 spare flops' CLK pins unclocked
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.1%, TT 5.8% (limit 15.0%)
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions, from .../final.odb; 20 plain flops (20 spares) lie off the chains

Release bars and record
-----------------------

``signoff run signoff/teq.toml --release -j 4`` on the same database, with the locked files and the committed runs/signoff.csv and signoff/pending beside the clone, passed as well (35 minutes, beside the hand-off views)::

    PASS  coverage     3 of 3 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 1832 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars, coverage and mutants count the design's own bench alone: 99.6% of branches and 19 of 20 control mutants, the survivor ``u_sample_reader.group_index[12]`` stuck at 0, which the directed long_backpressure run catches (runs/mutants-1.rst).

``signoff run signoff/teq.toml --record -j 6`` then ran in the clone with its own output folder and wrote runs/signoff.csv again, byte for byte the committed file, since release-10's figures are hold-1's (26 minutes)::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS teq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clock tree and cell counts
--------------------------

scripts/clock_report.tcl on the final SPEF, one corner a session (``make clock-report``)::

    slow: clock clk      registers  4788  insertion min  648.0 mean  663.5 max  684.1 ps  skew   36.1 ps  port registers   75, worst  +20.2 ps (u_llr_store.beat_data[13]$_DFFE_PP_/CLK), 0 beyond 30 ps
    slow: clock axi_clk  registers   284  insertion min  659.0 mean  670.6 max  701.3 ps  skew   42.3 ps  port registers   63, worst  +30.7 ps (u_regfile.ar_valid_q$_DFF_P_/CLK), 5 beyond 30 ps
    slow: macros      14  insertion min  594.4 max  625.4 ps,  -69.2 to  -38.1 ps from the clk mean
    fast: clock clk      registers  4788  insertion min  366.1 mean  387.0 max  417.0 ps  skew   50.9 ps  port registers   75, worst  +30.0 ps (u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK), 0 beyond 30 ps
    fast: clock axi_clk  registers   284  insertion min  393.5 mean  400.1 max  421.9 ps  skew   28.4 ps  port registers   63, worst  +21.9 ps (u_regfile.ar_valid_q$_DFF_P_/CLK), 0 beyond 30 ps
    fast: macros      14  insertion min  364.8 max  381.6 ps,  -22.2 to   -5.4 ps from the clk mean

scripts/count_cells.tcl on each stage's database:

==============  ============  =============  ==============  ===========
stage           hold buffers  of them ECO's  clock network   dummy loads
==============  ============  =============  ==============  ===========
tree            1,158         0              1,456           403
global route    1,441         0              1,456           403
route           1,441         0              1,456           403
ECO             1,332         123            1,478           403
hold stage      1,347         138            1,478           403
final database  1,347         138            1,478           403
==============  ============  =============  ==============  ===========

The ECO removed 232 of the 1,441 hold buffers that the repairs before routing had put in, and added 123, and the hold stage 15. The clock network is 104 gates and 1,374 buffers in the final database, 22 more than before the ECO, whose 35 clock edits added and removed delay buffers. The 180 spare cells have, in the final database, exactly the names, cells, places, orientations and FIRM status that they have in the placed database, which is release-8's bytes. The layout picture of the final database (``make picture``) is the committed runs/teq_routed_release12.png, byte for byte.

Against release 1.1
-------------------

======================================  ===================  ====================================
figure                                  release-8            release-10
======================================  ===================  ====================================
sign-off                                PASS, release bars   PASS, release bars
setup at SS                             +19.1 ps             +20.3 ps
hold, worst corner (FF)                 +1.0 ps              +9.9 ps
hold buffers, final                     4,488                1,347
cells, cell area                        58,259, 7,665.5 um2  54,935, 7,432.1 um2
power on the workload at SS             94.58 mW             94.01 mW
standard cells, clock network           13.03, 4.91 mW       12.46, 4.42 mW
clock network cells                     1,609                1,478
``clk`` skew at SS, FF                  55.1 ps, \-          36.1, 50.9 ps
SRAM clocks ahead of the mean at SS     47.3 to 85.0 ps      38.1 to 69.2 ps
idle standard-cell power SS, TT         8.9%, 6.6%           8.1%, 5.8%
IR drop VDD, VSS                        1.03%, 1.19%         1.08%, 1.24%
ECO, hold stage at 8 threads            72.1 min, \-         22.9, 18.0 min
======================================  ===================  ====================================

Hand-off views
--------------

The recipe of ``make views`` ran on the final database in the clone, its first six sessions side by side and the three Liberty models after them, one corner a session as before. ``make check-views`` read every view with its tool, and ``make compare-model`` found the Liberty models within 2.3 ps of the flat routed netlist with its SPEF at SS, 1.7 ps at TT and 1.4 ps at FF, against the 5 ps tolerance::

    PASS check_views: 16 views in .../build/views read by OpenROAD, KLayout and sta
    PASS compare_model: largest difference 2.3 ps over SS, TT, FF, tolerance 5 ps, 0 figures beyond it

The view GDS and SPEF are the final database's files. The crossings allow at least 42.7 ps of pin skew at every corner (``axi_clk`` early at FF), above the 30 ps that the constraints promise, as in hold-1. doc/integration.rst gives these figures.

Not run or unmet
----------------

Three targets of the release stay missed, with their best figures in the README and a row each in signoff/pending (axi_clk_port_registers, clock_arrivals, eco_time), and the SRAM window is held by the ECO rather than the tree stage (sram_clock_window). Five ``axi_clk`` port registers lie beyond 30 ps of their mean at SS (worst +30.7 ps), where the clock plan aims at 30, since the ECO balances the ``clk`` registers only; sign-off's clock check, which allows 5% of the period, passes. The ``clk`` arrival estimates miss their correlation of 0.9 at the tree stage and at global route, and their mean offset at global route (signoff/pending, measured on release-9's databases). The ECO took 22.9 minutes against the 20 aimed at, and the hold stage 18.0 more, most of both in the router's first pass over every tile. The SRAM clocks are brought into their window by the ECO, not by the tree stage, as in release-9. The four-state reset check ran on the RTL and the synthesized netlist, not on the routed netlist.
