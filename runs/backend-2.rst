Registered gate enables and the clock-tree model (place-4, cts-3, grt-3)
======================================================================

This run took the RTL with the registered coarse-gate enables (commit d4769f7 and the unit changes that followed, whose synthesis is the frozen one: 49,119 cells, 53,101 um2 with the macros) through placement, the clock tree and global routing on the first outline of 384 by 262 um. It was a development run: its synthesis read the working tree while the RTL changes of the second review were landing, and its detailed routing was stopped in the second iteration to free the machine for the release run. Its figures decided the flow changes below.

Figures
-------

Setup at SS and hold at FF, func mode, in ps.

==============  =========  =========  =========  =================================================
stage           setup WNS  setup TNS  hold WNS   other
==============  =========  =========  =========  =================================================
placement       0.0        0.0        \-         with the clock-tree model on the gating checks
clock tree      -0.9       -0.9       -63.4      63,482 cells, 7,888 um2, 56.1%
global route    -51.3      -10,161    +1.3       no overflow, 1,271 hold buffers
detailed route  \-         \-         \-         11,518 markers after iteration 0, then stopped
==============  =========  =========  =========  =================================================

For comparison, the same stage of run cts-2, before the enables were registered, gave setup -326.2 ps and TNS -15,317 ps.

What changed and why
--------------------

* **Coarse gates.** Each coarse gate's enable is a register set one cycle ahead, so the gating checks at the clock root no longer wait on logic launched 600 ps later. After the tree's setup repair the worst endpoint was a register input (``coef_taps_b[0]``), not a gate enable.
* **Placement sees the tree.** With ideal clocks every gating check looked a full cycle long. Placement now gives each coarse gate's clock pin -600 ps and every other gate's -240 ps (the arrivals of run cts-2), and sets each gate's output back to no latency. The first attempt left out that last step, and OpenSTA carried the -600 ps to every register behind the output unit's gate (its counter read -490 ps). Repair then closed placement at 0 ps with the model in force.
* **Setup repair after the tree** is back, since no enable cone reaches into the gated trees. It took the tree's -66 ps to -0.9 ps.
* **Hold after the tree.** The single hold pass stopped with RSZ-0064 after 32 buffers at -63 ps. A second pass on the same database, run alone, met the 10 ps margin with 109 more, so the stage now repairs twice.
* **Long clock wires.** `repair_clock_nets -max_wire_length 40` after the tree took the clock pins over 85 ps of slew at SS from 90 to 4 on the cts-2 database.
* **Port registers and macros.** Port registers (the scan chains' ends among them) more than 30 ps from the mean are moved, and SRAM clock buffers more than 30 ps late move up one level. On cts-2 that left every port register within 30 ps and the macros at -79 to +27 ps. On this run the macros came out +19 to +165 ps late after the move, so the rule is not reliable; see the release record.

Not checked
-----------

Detailed routing, the ECO stage and sign-off were not run on this database. The hold paths left after the first pass were scan shift paths between a gated register and an ungated one (``u_sample_writer.valid_pipe[0][1]/SI`` at -58.5 ps, 109 ps of skew at FF between the two branches) and macro inputs.
