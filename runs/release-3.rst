Release run 3: port registers behind a gate, route margins and the ECO stage
============================================================================

The RTL of release-2 with three flow changes, built to GDS at 8 threads in a clean clone. The clone was taken at commit 266d787, and synthesis, floorplan, grid, scan and placement were not run again: their inputs are the same as release-2's by content, so their databases were copied from release-2's build folder with their content stamps (synthesis itself ran again after the platform script's change and gave the same netlist, md5 d1fdb529). The tree stage ran at commit d5fb623, the route stage at commit a029a4a, the ECO stage at commit 0c1acb2 (after two tries at 0c8b6b6 and 5c0a5bd, below), and the finish and GDS stages at commit 3b9f53d. No stage's input changed while it ran.

Causes and fixes
----------------

Port registers behind a gate. In release-2 two of the sample reader's return-buffer registers (``u_sample_reader.buffer_a[1][10]`` and ``[33]``) came out 81.5 ps after the ``clk`` mean at SS (58.8 ps allowed). The tree stage's search for an earlier tap climbed through the leaf buffers and stopped at their clock gate. Where the search now meets a gate, the register's own buffer becomes a copy of that gate with the same enables, and the search goes on above the gate::

    cts: port register u_sample_reader.buffer_a[1][10]$_DFFE_PP_/CLK from +89.3 ps to +26.1 ps on net12721
    cts: port register u_sample_reader.buffer_a[1][33]$_DFFE_PP_/CLK from +89.0 ps to +28.3 ps on net12721

Route margins. Detailed routing took 8.6 ps of setup and 17.5 ps of hold back from release-2's global-route figures. Setup is now repaired to 10 ps at global route. A 20 ps hold margin on every endpoint found 4,020 hold endpoints there (361 at 10 ps), so that run was stopped and the 20 ps were given to the ``clk`` to ``axi_clk`` crossings alone, as extra hold uncertainty during the repair.

ECO stage. Its detailed routing in release-2 routed every net again. The cause was the extraction at the start of the stage: extracting in the session rewrites the routed wires and drops the router's patches, so the router found markers everywhere (347,481 a fifth of the way through its first pass). On ORFS's gcd, extraction alone changed the routing of 431 of 441 nets, and a two-buffer ECO then left 5,695 markers after the first pass against 5 without it. The stage now reads the route stage's SPEF instead. The router keeps every net that still has its wires in its first pass and routes only the split and new nets, though it still visits every tile. The stage also repairs hold at SS, and routes only if it inserted buffers.

Figures
-------

Setup at SS and hold at FF, func mode, in ps, from the flow's own timing (placement estimates up to global route, global-route parasitics there, extracted parasitics from the route stage on).

==============  =========  =========  =========  ======================================================
stage           setup WNS  setup TNS  hold WNS   other
==============  =========  =========  =========  ======================================================
synthesis       \-         \-         \-         50,880 cells, the netlist of release-2
clock tree      +0.1       0.0        +3.4       55,745 cells; 2,521 hold buffers (release-2: 2,587)
global route    +4.4       0.0        -0.9       no overflow; 670 more hold buffers (release-2: 269), 56,445 cells
detailed route  -3.7       -6.0       -16.1      0 router markers (123 minutes)
ECO             +5.9       0.0        +8.3       28 cells to LVT, 160 hold buffers (139, 18 and 3 in three rounds); the block routed again, 0 markers (150 minutes)
final           +5.9       0.0        +8.3       no cell needed LVT in the finish stage; 56,605 cells, 7,491 um2, 56.3%
==============  =========  =========  =========  ======================================================

The final clock report on extracted parasitics of the routed database, before the ECO (after it the figures moved by under 1 ps: skew 226.3 ps, worst port register +39.5 ps)::

    clock clk      registers  4788  insertion min  434.5 mean  512.8 max  660.6 ps  skew  226.1 ps  port registers   75, worst  +39.0 ps (core_reset_port$_DFF_P_/CLK), 17 beyond 30 ps
    macros      14  insertion min  433.8 max  483.3 ps,  -79.0 to  -29.5 ps from the clk mean
    crossings clk registers at 508.1 ps, axi_clk registers at 544.3 ps, difference +36.2 ps

Before the ECO went in, the routed database was finished without it in a folder of its own, and sign-off's slack and clocks checks ran on it (``--only slack,clocks``). Clocks passed, 16 of 16 items, so the two return-buffer registers now sit inside their window. Slack failed with setup -3.7 ps at SS (``rst_n_core`` to ``coef_taps_a[30]``, 3 endpoints) and hold -17.6 ps at SS, -13.7 ps at TT (``eq_ready`` to ``eq_valid``) and -15.3 ps at FF (``u_sample_store.write_macro[1]`` to ``g_macro[8].write_enable``, 24 endpoints), the same in func and shift mode. The read-data crossings no longer miss hold (+2.6 ps at FF in the route stage).

The ECO's first try stopped in the detailed router's first pass::

    [ERROR DRT-1231] Pin init_taps_a\[12\]$_SDFFE_PN0P_/SE does not have access point

That pin's net (a ``scan_en`` leaf) was not touched by the ECO. The stage then stripped the wires of such a net, routed again and kept the pin in the build folder, and the second try started with that pin already listed.

ECO routing
-----------

The second try was stopped after 85 minutes in detailed routing, with the router's log held back by the stage. The third (commit 5c0a5bd) showed that log. Both ran the router's incremental mode, in which nets that keep their wires are not routed again in the first three passes. Those passes still visited every tile, at about the pace of a full route, and 876 markers were left after the second pass::

    [INFO DRT-0199]   Number of violations = 1175.
    [INFO DRT-0267] cpu time = 05:33:34, elapsed time = 00:43:54, memory = 21742.91 (MB), peak = 23550.11 (MB)
    [INFO DRT-0199]   Number of violations = 876.
    [INFO DRT-0267] cpu time = 05:45:04, elapsed time = 00:45:33, memory = 21926.14 (MB), peak = 23832.86 (MB)
    [ERROR DRT-1231] Pin u_output.entry\[6\]\[32\]$_DFFE_PP_/D does not have access point

This was 12 minutes into the third pass, 1 h 41 min into the router, on another net that the ECO had not touched. Routing only the touched nets therefore saved nothing on this block and could not be made to finish. The stage now removes the wires of every net after its edits, and the detailed router routes the block again from the guides, which are global route's own for every net that the edits left alone (commit 0c1acb2). The list of stripped pins and its retry loop were dropped with it.

Because the block is routed again, setup can move by a few ps from the parasitics on which the ECO judged its swaps. The finish stage therefore reads the ECO's SPEF and gives LVT cells to paths within 5 ps of missing setup at SS before fill, which needs no routing (commit 3b9f53d). On the routed database without the ECO this took setup from -3.7 to +6.0 ps after the final extraction (28 cells).

Sign-off
--------

A whole sign-off run on the final database (``signoff run signoff/teq.toml --record``, from a clone at commit 97bd42b whose build folder is this run's) gave, among its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 409 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 761 s
    PASS  power        4 of 4 items passed, 1275 s
    PASS  electrical   13 of 13 items passed, 1503 s
    FAIL  slack        30 of 36 items passed, 1511 s
    fail hold/func/SS: -0.014662 ns (at least 0), eq_ready to eq_valid$_SDFFE_PN0P_/D; 1 of 10983 endpoints miss, by 0.01466 ns in all
    fail hold/func/TT: -0.014424 ns (at least 0), eq_ready to eq_valid$_SDFFE_PN0P_/D; 2 of 10983 endpoints miss, by 0.01602 ns in all
    fail hold/func/FF: -0.014723 ns (at least 0), eq_ready to eq_valid$_SDFFE_PN0P_/D; 10 of 10983 endpoints miss, by 0.06469 ns in all

and at its end::

    PASS  clocks       16 of 16 items passed, 2167 s
    PASS  ir           2 of 2 items passed, 2188 s
    PASS  routing      6 of 6 items passed, 3118 s
    figures: bench_pass_cycles=9221 synth_cells=50866 die_area_um2=99704 core_area_um2=98216 cell_area_um2=7491.2 wire_length_um=3.1324e+05 power_mw=93.442 period_ns=1.176 setup_slack_ns=0.005946 hold_slack_ns=-0.014723 timed_endpoints=22144 exceptions=4 excepted_endpoints=0
    SIGNOFF FAIL teq (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are now in runs/signoff.csv. ``make checks`` passed on the same database (SLVT count, four-state reset, gated share 98.9%, idle power 8.1% at SS and 5.7% at TT, scan shift of all 16 chains).

Setup is met in both modes at SS. Every hold miss starts at an input port: ``eq_ready`` into ``eq_valid`` at every corner, and at FF also ``llr_data[12]`` to ``[15]`` into ``u_llr_store.beat_data`` (-11.3 to -6.5 ps). Slack says FAIL rather than OPEN because its pending row had been taken out before the run, on the flow's own figures. The row is back, with the figure above.

The worst miss is on the ``eq_ready`` input. Sign-off counts ``eq_ready``'s budget from the clock pin of the reference register (``u_lms.tap_state_b[3][0]``, 340 ps after the clock port at FF), and ``eq_valid`` is clocked through the output stage's gate and a later branch, so a path of one buffer and two gates (53 ps) arrives too early. The flow's own hold figure after the ECO was +8.3 ps at FF, so the ECO did not see these endpoints, and the cause of the difference between the two timings was not found in this run. One candidate, not yet checked, is the reference register itself: the constraints pick it with both corners loaded in the flow, and sign-off with one corner at a time. The ECO's hold loop also leaves out endpoints with less than 60 ps of setup slack.

What was not run: ``--release`` (a run cannot both record and apply the release bars, and there was time for one whole run), the views, ``make check-views`` and ``make compare-model`` on the final database.
