Release run 5: make signoff from a clean checkout
=================================================

Release-4's database was built stage by stage in clones whose stage inputs equal the committed files by content, so the release still lacked the one run that the specification asks for before the design counts as signed off: ``make signoff`` from a clean checkout, every stage from synthesis to GDS and then the sign-off command and the project checks. This run is that. A fresh clone of commit d3e419e with an empty build folder ran ``make signoff`` at the committed 8 threads, with nothing else on the machine but the views and a second sign-off run at the end. It took 3 h 45 min (13:13 to 16:58).

Stages
------

Times are wall clock from the stage logs and the file times of their databases. The md5 column compares each output with the one recorded for release-4's build (runs/release-4.rst). Setup at SS and hold at FF, ``func`` mode, in ps, from the flow's own timing.

==================  ========  ==================  =========  =========  ========  ==========================================
stage               minutes   output md5          setup WNS  hold WNS   cells     against release-4
==================  ========  ==================  =========  =========  ========  ==========================================
synthesis           3         synth.v d1fdb529    \-         \-         50,880    same bytes
floorplan to scan   2         \-                  \-         \-         \-        no md5 recorded for release-4
placement           11        placed.odb 7d2231db \-         \-         \-        same bytes, chain list be602400 the same
clock tree          10.1      cts.odb 4595c64c    +0.1       +3.4       55,745    same bytes
global route        13.9      grt.odb 4e207363    +4.4       -0.9       56,445    same figures, other bytes (below)
detailed route      68.5      \-                  -3.7       -16.1      56,445    same figures; 0 markers
ECO                 60.7      \-                  +6.9       +7.9       56,644    same figures; 28 LVT, 199 hold buffers
finish              5.0       \-                  +6.9       +7.9       56,644    same figures; 7,494.0 um2
GDS                 2         \-                  \-         \-         \-        \-
==================  ========  ==================  =========  =========  ========  ==========================================

The ECO stage inserted 162, 31 and 6 hold buffers in three rounds, and its detailed router left 11,947, 1,262, 728, 16 and 0 markers after its passes, exactly as in release-4. The final clock report read the same figures to 0.1 ps (``clk`` skew 226.5 ps, worst port register +40.0 ps, macros -78.9 to -29.1 ps from the ``clk`` mean). The layout picture of the final database and the congestion picture of the route stage's guides, drawn again from this run by ``make picture`` and ``make congestion``, are byte for byte the committed runs/teq_routed.png and runs/teq_congestion.png.

Global route gave a database with bytes of its own again (md5 4e207363, against 32f605cc in release-3's build and d98beefa in the clean clone at 40ff2b3). Its figures, and every figure after it, were the same, so the difference does not reach the routed result. Its cause was not looked into.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/teq.toml`` on the result (34 minutes), then ``make checks`` (16 minutes). The clone sat outside the workspace that holds the locked limits, so the lock check had nothing to compare there::

    PASS  slack        36 of 36 items passed, 1288 s
    PASS  clocks       16 of 16 items passed, 1484 s
    PASS  ir           2 of 2 items passed, 1592 s
    PASS  routing      6 of 6 items passed, 2084 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7494 wire_length_um=3.1331e+05 power_mw=93.446 period_ns=1.176 setup_slack_ns=0.006867 hold_slack_ns=0.007948 timed_endpoints=22144 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal release-4's sign-off to the last digit. Its coverage check also ran the four directed runs on RTL (held_output, watchdog_copy, discard_limit, long_backpressure), and each ended ``BENCH PASS``.

``make checks`` on the same database::

    build/flow/synth.v: 0 SLVT of 50880 instances
    build/route/final.def: 0 SLVT of 1358727 instances
    build/route/final.gds: 0 SLVT of 1964093 instances
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the rtl
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the synth
    GATED SHARE PASS: 98.9% of 5072 flops behind a clock gate (5017 gated, 55 ungated), target 90%
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.1%, TT 5.7% (limit 15.0%)
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions

The release run followed on the same database, from the same clone with the locked limits beside it (``signoff run signoff/teq.toml --release``, 6 jobs)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1084 s
    PASS  clocks       16 of 16 items passed, 1434 s
    PASS  ir           2 of 2 items passed, 1813 s
    PASS  routing      6 of 6 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 2247 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7494 wire_length_um=3.1331e+05 power_mw=93.446 period_ns=1.176 setup_slack_ns=0.006867 hold_slack_ns=0.007948 timed_endpoints=22144 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first start of this run had no locked limits beside the clone, as its lock line showed. It was stopped after 21 minutes and started again with them in place.

Views
-----

``make views``, ``make check-views`` and ``make compare-model`` ran in the same clone on its final database. All 16 views were read by OpenROAD, KLayout and sta, and the Liberty models came within 1.9 ps of the flat routed netlist with its SPEF over SS, TT and FF (tolerance 5 ps). The crossings allow ``axi_clk`` to be 37.9 ps late or 67.3 ps early at FF. These are release-4's figures again, so the tables of doc/integration.rst stand as they are, with one sentence added that names this run.

Not checked
-----------

The databases after global route have no md5 from release-4's build, so their sameness rests on the figures, the router's marker counts and the two pictures above, not on their bytes. The run took 3 h 45 min on this machine, where release-3 and release-4 had taken about twice as long for the same stages on an earlier one.
