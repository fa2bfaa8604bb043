Release run 3: port registers behind a gate, route margins and the ECO stage
============================================================================

The RTL of release-2 with three flow changes, built to GDS at 8 threads in a clean clone. The clone was taken at commit 266d787, and synthesis, floorplan, grid, scan and placement were not run again: their inputs are the same as release-2's by content, so their databases were copied from release-2's build folder with their content stamps (synthesis itself ran again after the platform script's change and gave the same netlist, md5 d1fdb529). The tree stage ran at commit d5fb623, the route stage at commit a029a4a, and the ECO, finish and GDS stages at commit 0c8b6b6, which put the ECO stage into the chain. No stage's input changed while it ran.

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
ECO             \-         \-         \-         28 cells to LVT and 160 hold buffers (139, 18 and 3 in three rounds); routing not finished (below)
final           -3.7       -6.0       -15.3      finished without the ECO, in a folder of its own: 56,445 cells, 7,480 um2, 56.2%
==============  =========  =========  =========  ======================================================

The final clock report on extracted parasitics of the routed database, before the ECO::

    clock clk      registers  4788  insertion min  434.5 mean  512.8 max  660.6 ps  skew  226.1 ps  port registers   75, worst  +39.0 ps (core_reset_port$_DFF_P_/CLK), 17 beyond 30 ps
    macros      14  insertion min  433.8 max  483.3 ps,  -79.0 to  -29.5 ps from the clk mean
    crossings clk registers at 508.1 ps, axi_clk registers at 544.3 ps, difference +36.2 ps

Before the ECO went in, the routed database was finished without it in a folder of its own, and sign-off's slack and clocks checks ran on it (``--only slack,clocks``). Clocks passed, 16 of 16 items, so the two return-buffer registers now sit inside their window. Slack failed with setup -3.7 ps at SS (``rst_n_core`` to ``coef_taps_a[30]``, 3 endpoints) and hold -17.6 ps at SS, -13.7 ps at TT (``eq_ready`` to ``eq_valid``) and -15.3 ps at FF (``u_sample_store.write_macro[1]`` to ``g_macro[8].write_enable``, 24 endpoints), the same in func and shift mode. The read-data crossings no longer miss hold (+2.6 ps at FF in the route stage).

The ECO's first try stopped in the detailed router's first pass::

    [ERROR DRT-1231] Pin init_taps_a\[12\]$_SDFFE_PN0P_/SE does not have access point

That pin's net (a ``scan_en`` leaf) was not touched by the ECO. The stage now strips the wires of such a net and routes again, and keeps the pin in the build folder; the second try started with that pin already listed.


Sign-off
--------

Sign-off's slack and clocks checks on the routed database finished without the ECO (``signoff run --only slack,clocks``, a configuration that names that database)::

    PASS  clocks       16 of 16 items passed, 982 s
    FAIL  slack        29 of 36 items passed, 719 s
    fail setup/func/SS: -0.003665 ns (at least 0), rst_n_core$_DFF_P_/QN to coef_taps_a[30]$_DFFE_PP_/D; 3 of 10983 endpoints miss
    fail hold/func/SS: -0.017592 ns (at least 0), eq_ready to eq_valid$_SDFFE_PN0P_/D; 3 of 10983 endpoints miss
    fail hold/func/TT: -0.013709 ns (at least 0), eq_ready to eq_valid$_SDFFE_PN0P_/D; 2 of 10983 endpoints miss
    fail hold/func/FF: -0.015299 ns (at least 0), u_sample_store.write_macro[1]$_DFFE_PP_/QN to u_sample_store.g_macro[8].write_enable$_DFF_P_/D; 24 of 10983 endpoints miss

Shift mode gave the same figures. The flow's own figures on the same database agree with sign-off's at SS setup (-3.7 ps) and FF hold (-15.3 ps).

What was not run: the ECO's second try was still in detailed routing 70 minutes after it started, with 24 GB in use, when this record was written, so the finish and GDS stages, a whole sign-off run, ``make checks``, the views and the release run were not run on release-3. Power, IR drop, DRC, LVS, the project checks and the hand-off views therefore remain release-2's. The first pass of the ECO's detailed routing visits every tile of the block even though only the touched and new nets are routed, which is why it costs as much time as it does.
