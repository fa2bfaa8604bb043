Calibration runs, part three: where the hold buffers sit, and delay cells
=========================================================================

After run cal-3f the final database still held 3,005 hold buffers against the 1,360 of the target, and the ECO's recovery had taken out every one that no corner needs at its 15 ps margin (runs/calibration-2.rst). Here we sort the buffers by the paths that they delay, find the cause of the largest group, and try the kit's delay cells for hold repair in trial cal-4.

Where the hold buffers sit
--------------------------

scripts/hold_buffer_ends.tcl follows each hold buffer back through buffers and inverters to the cell that starts its path, and forward through combinational cells to the endpoints that its output reaches. The script stops with an error where it cannot sort every buffer, and on a database without hold buffers, as on release-8's placed database (``hold_buffer_ends: no hold buffers in .../placed.odb``). On the final databases of release-8, cal-3f and hold-1 (runs/release-9.rst) and on the global-route databases of cal-3 and cal-4:

================================  =========  ==========  ==========  =========  ======
start and endpoints reached       release-8  cal-3 grt   cal-3f      cal-4 grt  hold-1
================================  =========  ==========  ==========  =========  ======
flop to flop data input           1,612      1,571       1,032       639        443
flop to macro data in             1,296      865         934         276        329
input port to flop data input     522        455         456         172        176
other logic to flop data input    379        181         172         87         94
flop to macro address             273        93          93          72         88
flop to scan input                203        144         171         110        134
scan input and a macro pin        80         49          49          37         37
the rest                          123        93          98          48         46
all                               4,488      3,451       3,005       1,441      1,347
================================  =========  ==========  ==========  =========  ======

The macro pins take about a third of cal-3f's buffers (1,106 reach a macro input). Every input of fakeram7_2048x39 needs 50 ps of hold at every corner, since the kit gives the macro one timing view. The SRAM clocks are planned 60 ps ahead of the register mean at SS, which turns input setup slack into hold margin, but the lead shrinks at FF. On cal-3f's final SPEF (scripts/clock_report.tcl, one corner a session)::

    slow: macros      14  insertion min  591.2 max  614.8 ps,  -74.6 to  -51.0 ps from the clk mean
    fast: macros      14  insertion min  352.1 max  383.2 ps,  -36.1 to   -5.0 ps from the clk mean

At FF the lead no longer covers the 50 ps of hold with the 8 ps uncertainty and the repairs' 10 ps margin, and the interface registers, a few um from the pins, need delay in front of every macro input. The flop-to-flop and input-port groups were not traced further here.

Trial cal-4: delay cells for hold repair
----------------------------------------

The platform's cell limits bar every ``*xp*`` cell, the delay cells HB1xp67 to HB4xp67 among them. The sign-off tool's closing notes (section asap7, at 20,000 cells and more) report hold repair on 14 scattered SRAMs needing 2,200 buffers, and 1,000 with the HB cells freed. The flow now frees the four RVT delay cells for the hold repairs of the tree and global-route stages alone, so that no setup or slew repair uses them (repair_hold in flow/backend.tcl, commit 1bccb98). Repair chose HB4xp67 for every one of its buffers, which gives 106 to 147 ps at SS in the paths that cal-4's global-route stage reports, where cal-3's report shows 12 to 70 ps for a BUFx2.

cal-4 ran the tree and global-route stages with that change on release-8's placed database (29d53aed), at 6 threads, with the cells freed behind a switch that commit 1bccb98 then removed. The release run of that commit, at 8 threads, gave the same tree-stage database (d92e56ae) and the same global-route figures. The tree is cal-3's, with the same balance figures, since the change comes in only with the repairs:

===============================  ===========  ===========
figure                           cal-3        cal-4
===============================  ===========  ===========
hold buffers after the tree      2,685        1,158
hold buffers after global route  3,451        1,441
cells after global route         57,016       55,005
area after global route          7,544.8 um2  7,440.3 um2
setup, hold after the tree       +0.5, +3.0   -0.7, +10.0
setup, hold after global route   +10.4, +1.1  -1.5, +9.7
===============================  ===========  ===========

Global route added 283 buffers against 766. The worst setup path at global route is a crossing from ``enable`` on ``axi_clk`` to ``count_dropped[13]`` on ``clk``, whose 65 ps crossing uncertainty the setup repair could not meet by 1.5 ps, with one HB4xp67 of 135.2 ps behind the launching flop. The tree stage had put it in for the crossing's hold at the time, when the path had that setup slack. Setup is repaired again by the ECO's LVT swaps and the finish stage's, as in cal-3, which left global route at +10.4 ps and detailed routing at -57.9 ps.

The trial went no further than global route. The release run of the same flow (runs/release-9.rst) takes it through detailed routing, the ECO and sign-off.
