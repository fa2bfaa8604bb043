Release run 8: release 1.1 from a clean clone
=============================================

Run release-8 is one ``make signoff`` in a fresh clone of commit 1eb4b0d on a new machine, with the locked files beside it and an empty build folder, at 8 threads. Commit 1eb4b0d differs from 4425005, which release-7 built, only in documents and in signoff/pending, where the stale port-skew row is gone. The run was followed in the same clone by ``signoff run --release``, ``signoff run --record`` and the hand-off views.

Stages
------

Every stage gave the bytes of the earlier builds, so the flow repeats exactly at 8 threads on a new machine as well:

=================  ==========  ============================  ========
stage              md5         same as                       minutes
=================  ==========  ============================  ========
synthesis netlist  d1fdb529    release-7                     \-
placed database    29d53aed    release-6, release-7          \-
tree               f9c92783    release-6, release-7          12.9
route              b77d457f    release-6, release-7          73.0
ECO                6799dce1    release-7a, release-7         72.1
final database     244223b5    release-7a, release-7         4.2
=================  ==========  ============================  ========

The route stage took 13.0 minutes to its global route and 59.9 in detailed routing. The ECO made the same 54 clock edits and 539 hold buffers as release-7, and its router stopped twice on DRT-1231 at the same two ``scan_en`` pins before the third round routed to 0 markers (1440/295/8/5/5/0, router 70.1 minutes). From the clone to GDS took 2 h 56 min. The figures of every stage are release-7's: setup +19.1 ps and hold +1.0 ps in the flow, 58,259 cells and 7,665.5 um2.

Sign-off
--------

The sign-off command, which ``make signoff`` runs after the GDS, passed every check in 27 minutes::

    PASS  clocks       16 of 16 items passed, 1282 s
    PASS  slack        36 of 36 items passed, 930 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7665.5 wire_length_um=3.1546e+05 power_mw=94.583 period_ns=1.176 setup_slack_ns=0.019061 hold_slack_ns=0.000972 timed_endpoints=22130 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's figures equal release-7's: setup +19.061 ps, hold +0.972 ps, 94.58 mW on the workload at SS (4.91 mW of it clock), IR drop 1.03% on VDD and 1.19% on VSS. The hold-buffer row of signoff/pending has no colon in its key, so sign-off leaves it to the project.

Project checks
--------------

``make checks``, which ``make signoff`` runs next, passed every project check. ``make signoff`` ended with exit status 0 after 3 h 36 min::

    SLVT check: PASS (0 SLVT of 50,880 instances in the synthesized netlist, 0 in the routed DEF, 0 of 1,968,577 in the GDS)
    FOUR-STATE RESET PASS: 0 unknown of 14 control outputs over 264 clk cycles on the rtl (and on the synth)
    GATED SHARE PASS: 98.5% of 5092 flops behind a clock gate (5017 gated, 75 ungated), target 90%
    IDLE POWER PASS: standard-cell idle over full-load power SS 8.9%, TT 6.6% (limit 15.0%)
    SCAN SHIFT PASS: 16 chains of 284-320 flops (5072 in all) shift a pattern from scan_in to scan_out with the listed inversions, from .../final.odb; 20 plain flops (20 spares) lie off the chains

The 75 ungated flops are the 20 spare flops, whose clock is tied, and 55 others, as many as release 1.0 left ungated. The idle ratio is 8.9% at SS against release 1.0's 8.1%. Of the 1.53 mW of idle standard-cell power at SS, 1.06 mW is the clock network, which has 1,609 cells against release 1.0's 1,252.

Release bars and record
-----------------------

``signoff run signoff/teq.toml --release -j 6`` on the same database, with the locked files beside the clone, passed as well (28 minutes)::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS teq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/teq.toml --record -j 7`` then wrote release 1.1's figures to runs/signoff.csv, which held release-6's, so that later runs are compared with this release (30 minutes)::

    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS teq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures against release-6's: setup slack 0.019061 ns (0.007214), hold slack 0.000972 ns (0.008792), 94.5834 mW (94.5595), 7,665.48 um2 of cells (7,692.55) and 315,461 um of wire (315,765); the rest are unchanged.

Hand-off views
--------------

``make views``, run by hand in the clone with the recipe's commands while sign-off ran (so that make's platform step did not touch the links that sign-off was reading), wrote all 16 views from the final database. ``make check-views`` read every view with its tool (PASS check_views: 16 views read by OpenROAD, KLayout and sta). ``make compare-model`` found the Liberty models within 2.7 ps of the flat routed netlist with its SPEF at SS, 2.0 ps at TT and 1.6 ps at FF, against the 5 ps tolerance::

    PASS compare_model: largest difference 2.7 ps over SS, TT, FF, tolerance 5 ps, 0 figures beyond it

doc/integration.rst now gives these figures. The pin skew that the crossings allow is at least 46.1 ps at every corner (``axi_clk`` late at FF, against the hold of the core-to-AXI paths), above the 30 ps that the constraints promise.

Not run or unmet
----------------

The hold-buffer target (at most 1,360) is missed with 4,488 and stands on signoff/pending. The ECO stage took 72.1 minutes against the 20 aimed at. Hold at FF is +1.0 ps.
