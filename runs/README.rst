Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) in ``func`` with the 35 ps setup uncertainty and 5% derates, in ps. Placement runs use ideal clocks. Area is the die's cell and macro area from OpenROAD (macros 47,418 um2). A dash means the stage did not measure it.

===========  ========  ==============  ======  =======  ============  ========  =====  ==========
run          commit    stage reached   WNS     TNS      hold (FF)     overflow  DRC    area (um2)
===========  ========  ==============  ======  =======  ============  ========  =====  ==========
synth-taps   8df365e   synthesis       \-      \-       \-            \-        \-     53,093
place-1      69304fe+  detailed place  -16.3   -49.8    not repaired  \-        \-     54,570
place-2      7be0228   detailed place  0.0     0.0      not repaired  \-        \-     54,521
backend-1    ea1b012+  routed, GDS     -224.1  -34,650  -54.3         0         1,138  54,853
place-3      4952d91   detailed place  0.0     0.0      not repaired  \-        \-     54,335
cts-2        4952d91   clock tree      -326.2  -15,317  +0.4          \-        \-     54,649
place-4      2062a66   detailed place  0.0     0.0      not repaired  \-        \-     54,702
cts-3        064b020   clock tree      -0.9    -0.9     -63.4         \-        \-     55,306
grt-3        064b020   global route    -51.3   -10,161  +1.3          0         \-     55,401
release-1    27b584b   routed, GDS     -55.4   -950     -43.0         0         0      55,331
rerun-1      5b16e96   routed, GDS     -55.4   -950     -36.7         0         0      55,331
cts-4        180d244+  clock tree      -41.6   -1,769   +10.0         \-        \-     \-
place-5      180d244+  global route    -36.9   -2,463   not repaired  0         \-     54,749
release-2    d6edc2c+  routed, GDS     -9.3    -29      -18.4         0         0      54,869
release-3    3b9f53d   routed, GDS     +5.9    0.0      -14.7         0         0      54,909
release-4    ab66c9f   routed, GDS     +6.9    0.0      +7.9          0         0      54,912
release-5    d3e419e   routed, GDS     +6.9    0.0      +7.9          0         0      54,912
eco-1        4a54243   ECO             +5.7    0.0      +9.8          0         0      54,912
release-6a   0966ff0   clock tree      +0.2    0.0      +0.9          \-        \-     54,877
release-6    7e19756   routed, GDS     +7.2    0.0      +8.8          0         0      55,111
eco-2        252374d   ECO, stopped    \-      \-       \-            0         \-     \-
release-7a   4425005   routed, GDS     +19.1   0.0      +1.0          0         0      55,084
release-7    4425005   routed, GDS     +19.1   0.0      +1.0          0         0      55,084
release-8    1eb4b0d   routed, GDS     +19.1   0.0      +1.0          0         0      55,084
cal-1        1eb4b0d+  routed, no ECO  -23.9   -127.8   -7.4          0         0      54,977
cal-2        1eb4b0d+  tree, stopped   \-      \-       \-            \-        \-     \-
cal-1e       54f81dd+  routed, GDS     +20.8   0.0      +8.0          0         0      55,021
cal-3        81bf247   routed, GDS     +11.3   0.0      +7.7          0         0      54,932
cal-3f       7351338   routed, GDS     +20.1   0.0      +7.7          0         0      54,932
cal-4        1bccb98   global route    -1.5    -1.5     +9.7          0         \-     54,858
release-9    1bccb98   routed, GDS     +20.6   0.0      -4.1          0         0      54,849
hold-1       8e76b37   routed, GDS     +20.3   0.0      +9.9          0         0      54,850
release-10   26e3771   routed, GDS     +20.3   0.0      +9.9          0         0      54,850
release-11   a6ace64   routed, GDS     +20.4   0.0      +9.9          0         0      54,857
axi-1        ee2a4e0+  routed, GDS     +20.3   0.0      +10.0         0         0      54,856
axi-1b       217069a   ECO             -7.1    -49.5    +0.7          0         0      54,856
release-12   c5933d9   routed, GDS     +20.3   0.0      +10.0         0         0      54,856
release-13   9f4d16f   routed, GDS     +20.3   0.0      +10.0         0         0      54,856
release-13b  cc44315   routed, GDS     +20.3   0.0      +10.0         0         0      54,856
===========  ========  ==============  ======  =======  ============  ========  =====  ==========

Records: synth-taps.rst (cell counts at 4, 5 and 6 taps), place.rst (the first placements), backend-1.rst (the first clock tree, route, GDS and whole sign-off run), the place-3 and cts-2 rows below, backend-2.rst (place-4, cts-3 and grt-3: the registered gate enables and the clock-tree model), release-1.rst (the frozen RTL to GDS, with a whole sign-off run; its hold figure and timing are sign-off's), closure-1.rst (rerun-1, the release-1 flow built again on this machine with the same figures at every stage; cts-4, the first SRAM clock lines, with gate cloning off in setup repair; place-5, placement at a density of 0.45, routed globally with ideal clocks; the scan shift race and the first ECO tries) release-2.rst (the current RTL and the closure flow to GDS from a clean clone, with a whole sign-off run; the ECO script and finish stage came from later commits, as the record says) release-3.rst (the flow's port-register gate copies, global-route margins and ECO stage on release-2's RTL, built to GDS; every stage's inputs at commit 3b9f53d equal those it ran with; its hold figure is sign-off's, since the flow's own read +8.3 ps) release-4.rst (release-3's routed database with the ECO and finish stages reading their SPEF before the constraints, so that the port budgets count from the register that sign-off picks; built to GDS with views, project checks and a whole sign-off run with the release bars; its hold figure is sign-off's and the flow's alike) release-5.rst (one ``make signoff`` from a clean checkout of commit d3e419e, every stage to GDS, the sign-off command and the project checks, then a whole sign-off run with the release bars on the same database; every figure equals release-4's) eco-1.rst (the ECO stage alone on release-5's routed database, routing only the nets its edits touch; no finish, GDS or sign-off) release-6.rst (release-6a, the first build of the clock tree by gate level, stopped after global route once its review found three faults; release-6, the build with their fixes, spare cells and the incremental ECO, from placement to GDS with a whole sign-off run and the project checks; tree and route at commit 400590a, whose stage inputs equal 7e19756's), release-7.rst (eco-2, the first ECO clock balance on release-6's route database, stopped in detailed route once its review found two faults; release-7a, the ECO of commit 4425005 on the same database to GDS, with sign-off's clocks and slack checks; release-7, one ``make signoff`` from a clone of the repository with every stage to GDS, the sign-off command and the project checks), release-8.rst (release 1.1: one ``make signoff`` from a fresh clone of commit 1eb4b0d, the same bytes as release-7 at every stage, SIGNOFF PASS, the project checks, the release bars, the record and the hand-off views), calibration-1.rst (the flow's estimates against extraction on release-8's databases; cal-1, the tree stage's clock wire estimate set to what extraction gives release-8's routed clock nets, built from release-8's placement through detailed routing; cal-2, the same with every estimate scaled, stopped in its tree stage), calibration-2.rst (the estimates fitted to extraction, cal-2's stall traced and the hold buffer recovery tried on cal-1's route database; cal-1e, the ECO of commit 54f81dd with the boundary strip on cal-1's route database to GDS, which failed sign-off on one pin's slew; cal-3, commit 81bf247's flow from release-8's placement to GDS with SIGNOFF PASS; cal-3f, commit 7351338's finish stage on cal-3's ECO database, with sign-off and the project checks; its routed picture is teq_routed_cal3f.png), calibration-3.rst (the hold buffers sorted by the paths that they delay; cal-4, the RVT delay cells freed for hold repair, release-8's placement through global route), release-9.rst (release-9: one ``make signoff`` from a fresh clone of commit 1bccb98, with the delay cells, which failed sign-off on one hold path and on the record; hold-1, commit 8e76b37's hold stage on release-9's ECO database to GDS, with SIGNOFF PASS, the record and the project checks; its routed picture, which release-10 repeated, is teq_routed_release12.png), release-10.rst (release 1.2: one ``make signoff`` from a fresh clone of commit 26e3771, the same database as hold-1, SIGNOFF PASS, the project checks, the release bars, the record and the hand-off views), release-11.rst (the SRAM hold derate: one ``make signoff`` from a fresh clone of commit a6ace64, every check but the lock passed, the lock check stopped on the locked files' two lists of open items; the project checks, the release bars, the record and the hand-off views), axi-1.rst (axi-1, the first form of the ECO's ``axi_clk`` port step on release-11's route database to GDS, with the sign-off command, the project checks and the hand-off views, every check but the lock passed; axi-1b, the ECO of commit 217069a on the same database, the same ECO database byte for byte), release-12.rst (one ``make signoff`` from a fresh clone of commit c5933d9, the same bytes as release-11 through detailed routing and as axi-1 from the ECO on, every check but the lock passed, and the project checks), release-13.rst (release 1.3: one ``make signoff`` from a fresh clone of commit 9f4d16f with the locked files holding one list, the same bytes as release-12 but the global-route database, SIGNOFF PASS, the project checks, the release bars, the hand-off views and CI, with the record run lost with its machine; release-13b, the same flow from a fresh clone of cc44315 on the new machine, release-13's bytes at every stage but global route (release-12's), stopped in its sign-off step for time, and CI on cc44315), mutant-proof.rst (the committed equivalence proof of the surviving mutant) and mutants-1.rst (sign-off's function checks on commit 7b936f3, with the long_backpressure run for release-2's group-counter survivor; no layout, so no row above). The routed picture is teq_routed.png, of release-11's final database, release 1.2's is teq_routed_release12.png (release-10's final database), release 1.1's is teq_routed_release11.png (release-7's final database, release-8's bytes), and the global-route demand teq_congestion.png is of release-6's route-stage guides before the ECO, which release-7's route stage repeated byte for byte. The placed picture is teq_placed.png (macros dark grey, flops coloured by unit, other logic light grey, clock cells black).
A commit with + was run from a working tree with uncommitted flow changes after that commit, or, for release-2, with stage scripts taken from later commits.

runs/signoff.csv holds the figures that ``signoff run --record`` wrote, against which sign-off's record check compares later runs.

place-3 and cts-2 are the current RTL (the sample reader's registered compares) and synthesis (the reset folding) taken through placement and the clock tree with the committed scripts. Synthesis gave 48,041 cells. After the tree the three worst setup paths are all gating checks of coarse gates (the sample store's gate from ``u_sample_writer.sample_valid`` at -326 ps), and the reader's compare no longer appears among them. Setup TNS fell from -24.6 ns (backend-1 at the same stage) to -15.3 ns. Routing was not run on this database.
