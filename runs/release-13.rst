Release run 13: release 1.3 from a clean clone
==============================================

Run release-13 is one ``make signoff`` in a fresh clone of commit 9f4d16f, on the machine that was replaced before run release-13b, with the locked files beside it and an empty build folder, at 8 threads. The RTL, constraints and flow are those of run release-12 (commit c5933d9). The commits between them change documents, runs/, signoff/pending and CI. The locked files now hold one list of open items, tb/pending, so the lock check runs to its end. The run was followed in the same clone by ``signoff run --release``, ``signoff run --record`` and the hand-off views.

Stages
------

=================  ==========  =====================  ========
stage              md5         same as                minutes
=================  ==========  =====================  ========
synthesis netlist  d1fdb529    release-12             \-
placed database    29d53aed    release-12             \-
tree               c4d9bd00    release-12             16.3
global route       b091f382    \-                     9.1
route              88ff0042    release-12             70.3
ECO                a295bdbc    release-12, axi-1      34.1
hold stage         bfe9acfd    release-12, axi-1      25.7
final database     dd3f20ed    release-12, axi-1      5.0
=================  ==========  =====================  ========

From the clone to GDS took 2 h 57 min. The global-route database is not release-12's bytes (6dc0d573), while its route guides are the same file (md5 0728bb41), and the routed database built on them is release-12's, as in run release-10. The cause of the difference was not traced. Every later database is release-12's and axi-1's, so the figures of runs/axi-1.rst that the project's own scripts measured on the final SPEF hold for this run too.

Every stage took longer than in release-12: 1.5 times for the tree, 1.7 for global route, 1.2 for the route, the ECO and the hold stage. A CI run shared the machine during synthesis and placement only. From the tree on nothing else ran until the GDS was written. The cause was not traced. The ECO's router took 29.4 minutes (23.7 in release-12) with the same markers after each pass::

    figures: eco    setup_wns_ps=-7.1  hold_wns_ps=0.7   cells=55025  minutes=34.1  drc=0  lvt=56  clock_edits=31  hold_removed=254  hold_buffers=198  stripped=403  passes=1260/1260/122/2/0  route_minutes=29.4
    figures: hold   setup_wns_ps=-6.9  hold_wns_ps=10.0  cells=55033  minutes=25.7  drc=0  hold_buffers=8  stripped=7  passes=570/570/2/2/0  route_minutes=23.4
    figures: final  setup_wns_ps=20.3  hold_wns_ps=10.0  cells=55033  minutes=5.0   lvt=111

The lines are shortened from the stage logs.

Sign-off
--------

The sign-off command, which ``make signoff`` runs after the GDS, passed every check, the lock among them (30 minutes)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1138 s
    PASS  ir           2 of 2 items passed, 1264 s
    PASS  clocks       16 of 16 items passed, 1422 s
    PASS  routing      6 of 6 items passed, 1817 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7438.7 wire_length_um=3.127e+05 power_mw=93.974 period_ns=1.176 setup_slack_ns=0.02032 hold_slack_ns=0.009999 timed_endpoints=22130 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths, from the items of sign-off's report::

    setup/func/SS              0.02032 ns, u_interp_b.offset_in_use[0]$_DFF_P_/QN to u_interp_b.g_lane[1].partial_early[11]$_SDFF_PN0_/D
    hold/func/FF               0.009999 ns, u_sample_store.write_addr[6]$_DFFE_PP_/QN to u_sample_store.g_macro[7].address[6]$_DFFE_PP_/D
    port_skew/func/SS/axi_clk  0.025185 ns (at most 0.1176), irq$_SDFF_PN0_/CLK; 0 of 98 port registers over
    port_skew/func/SS/clk      0.016233 ns (at most 0.0588), u_llr_store.beat_data[13]$_DFFE_PP_/CLK; 0 of 130 port registers over
    port_skew/func/FF/clk      0.029471 ns (at most 0.0588), u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK
    slew/func/TT               32.999 ps (at most 60)
    drop/VDD                   1.0817 % (at most 3)
    drop/VSS                   1.2386 % (at most 3)

These are axi-1's figures. Coverage was 100% of 1,057 lines and 473 of 474 branches, and 29 of 30 mutants were caught (one more proved equivalent by sign-off), 20 of 20 control mutants.

Release bars and record
-----------------------

``signoff run signoff/teq.toml --release -j 4`` on the same database, with its own output folder, passed as well (44 minutes, beside the sign-off command and the hand-off views)::

    PASS  coverage     3 of 3 items passed, 882 s
    PASS  mutants      2 of 2 items passed, 2284 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars, coverage and mutants count the design's own bench alone: 99.6% of branches and 19 of 20 control mutants, the survivor ``u_sample_reader.group_index[12]`` stuck at 0, which the directed long_backpressure run catches (runs/mutants-1.rst).

``signoff run signoff/teq.toml --record -j 12`` was then started in the clone with its own output folder. The machine was replaced before it ended, and its output and the clone were lost with it. The record checks of both runs above passed against runs/signoff.csv, which run release-11 recorded: setup +20.32 ps against +20.36, hold +10.0 ps against +9.9, 93.974 mW against 93.976.

Project checks
--------------

``make checks``, which ``make signoff`` runs next, passed every project check, and ``make signoff`` ended with exit status 0 after 3 h 36 min::

    .../build/route/final.def: 0 SLVT of 1357208 instances
    .../build/route/final.gds: 0 SLVT of 1955858 instances
    SLVT check: PASS
    GATED SHARE PASS: 98.5% of 5092 flops behind a clock gate (5017 gated, 75 ungated), target 90%
    CHECK SETUP PASS: 20 entries on .../build/route/final.odb, exactly the 20 spare flops' CLK pins unclocked
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.2%, TT 5.8% (limit 15.0%)
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions, from .../final.odb; 20 plain flops (20 spares) lie off the chains

The four-state reset check passed on the RTL and the synthesized netlist, with 0 unknown of 14 control outputs.

Hand-off views
--------------

``make views`` wrote the 16 views from the final database in the clone, ``make check-views`` read all 16 with their tools, and ``make compare-model`` found the Liberty models within 2.3 ps of the flat routed netlist with its SPEF at SS, 1.7 ps at TT and 1.4 ps at FF (tolerance 5 ps). The crossings allow 42.3 ps of skew between the clock pins at every corner. The Liberty models, LEF, netlist and SDC files are axi-1's byte for byte. The SPEF files differ from axi-1's in their date line only, and the GDS was compared by checksum alone, which differs.

CI
--

``.ci/run`` in a clean clone of commit 9f4d16f, with the locked files beside it and an empty HOME, gave 6 passed, 0 failed in 17.6 minutes, beside the synthesis and placement of this run. The lock, the function run with the lock and the early run on the placed database all passed::

    PASS  sdc          21 of 21 items passed, 54 s
    SIGNOFF PARTIAL teq (not signed off): 5 passed; not run: design, bench, ...

Run release-13b: the same flow on a new machine
-----------------------------------------------

The machine was replaced after run release-13, with the clone and the record run's output. Run release-13b is one ``make signoff`` in a fresh clone of commit cc44315 (this record's first form, whose flow inputs are 9f4d16f's) on the new machine, with the locked files beside it and an empty build folder, at 8 threads, started to record the release database again. It wrote the GDS after 5 h 7 min and was stopped in its sign-off step for time: at its pace sign-off and the record would have taken more than another hour.

=================  ==========  ========================  ========
stage              md5         same as                   minutes
=================  ==========  ========================  ========
synthesis netlist  d1fdb529    release-12, release-13    \-
placed database    29d53aed    release-12, release-13    \-
tree               c4d9bd00    release-12, release-13    24.2
global route       6dc0d573    release-12                14.1
route              88ff0042    release-12, release-13    129.2
ECO                a295bdbc    release-12, release-13    55.2
hold stage         bfe9acfd    release-12, release-13    48.2
final database     dd3f20ed    release-12, release-13    6.2
=================  ==========  ========================  ========

The global-route database is release-12's bytes here, where release-13's differed from both; the route guides and every later database are the same in all three runs. Each stage took 1.5 to 1.8 times as long as in release-13 and 2.0 to 2.6 times as long as in release-12 at the same 8 threads, with nothing else running from the tree stage on but the CI run below, which ended during the tree stage. Detailed routing used 14 h 52 min of processor time in 2 h 3 min. The ECO wrote the same figures as in release-13 (setup -7.1 ps, hold +0.7 ps, 198 hold buffers, 403 nets stripped, passes 1260/1260/122/2/0), its router taking 49.8 of its 55.2 minutes against 29.4 of 34.1, and the hold stage and the finish stage wrote release-13's figures too (setup +20.3 ps at SS, hold +10.0 ps at FF, 55,033 cells, 111 LVT swaps).

``.ci/run`` in a clean clone of commit cc44315, with the locked files beside it and an empty HOME, gave 6 passed, 0 failed in 30.6 minutes, beside this run's synthesis, placement and tree stage; its global placement ran beside this run's, each at 8 threads.

Not run or unmet
----------------

``make clock-report``, scripts/macro_hold.tcl and the corrected port-register list were not run again, since the final database and SPEF are axi-1's. The record is not taken on release 1.3's database (section Release bars and record), since release-13b was stopped before its sign-off. The misses that signoff/pending lists stand: the clock arrival estimates, the SRAM window held by the ECO rather than the tree stage, and the ECO and hold stage times (34.1 and 25.7 minutes here).
