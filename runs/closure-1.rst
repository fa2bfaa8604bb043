Closure runs 1: clock tree, placement density and the scan shift check
======================================================================

These runs decided the flow changes that run release-2 took to GDS. They start from the databases of run rerun-1, which is run release-1's flow (commit 5b16e96, the frozen RTL) built again from a clean clone on this machine at 8 threads. rerun-1 gave release-1's figures to the tenth of a ps at every stage it reached (placement 0.0 ps, clock tree -8.2 ps and +3.8 ps with 4,576 hold buffers, global route -51.5 ps), so release-1's reports and rerun-1's databases describe the same layout.

Hold repair after the tree
--------------------------

We sorted the 4,576 hold buffers of rerun-1's tree stage by what they drive. Most stand in chains, and the chains end at:

==========================  =======
load of the last buffer     buffers
==========================  =======
another hold buffer         5,484
scan input of a flop (SI)   2,030
SRAM input                  666
data input of a flop (D)    530
logic gates                 about 1,800
==========================  =======

(The first column counts load pins, so a buffer with two loads counts twice.) Two causes stand out. The shift links join flops that the stitching chose by place only, so a link often runs between two gated trees that sit up to 143 ps apart at SS. And the SRAM clocks, each hung on the nearest leaf and moved up a level when late, ended 19 to 165 ps after the register mean, so hold at the macro inputs started from -194 ps.

SRAM clock lines
----------------

Run cts-4 built each facing pair's clock as a line of its own from its gate (flow/cts.tcl, SRAM CLOCKS), on rerun-1's placed database, with a BUFx8 every 40 um::

    cts: clock line of 11 buffers from u_store_gate.u_icg to u_sample_store.u_sram_b0_2.u_macro and u_sample_store.u_sram_b1_2.u_macro, 438 um
    cts: u_sample_store.u_sram_b0_2.u_macro clock +64.6 ps from the clk mean, 0 delay buffers, OUTSIDE the window of -60 +/- 25 ps

The lines were too slow. The gates' outputs are already late (the sample store's gate at 294 ps and the LLR store's at 390 ps, against a register mean of 616 ps), because the tree builder balances the gated trees with delay chains in front of the gates, so a line has about 250 ps for up to 440 um. We saved the tree before the lines were built and tried three spacings on it (same tree, same target):

====================  ===========================  ================================
buffer, spacing       buffers per line             macros from the register mean
====================  ===========================  ================================
BUFx8, 40 um          7 to 11                      -50 to +65 ps (cts-4)
BUFx12, 60 um         5 to 8                       -63 to 0 ps
BUFx12, 80 um         4 to 6                       -57 to -25 ps
BUFx16f, 100 um       3 to 5                       -70 to -50 ps, all in the window
====================  ===========================  ================================

The flow now uses BUFx16f every 100 um. Run cts-4 also showed what gate cloning buys: with cloning turned off in setup repair, the tree stage ended at -41.6 ps instead of -8.2 ps and needed 6,964 hold buffers. Cloning stays on. The clone of a clock gate that broke the slew limit at its test enable in release-1 is mended instead by a last repair with ``scan_en`` and ``test_mode`` free, which sees the ``scan_en`` tree.

Placement density
-----------------

Run place-5 placed rerun-1's scan database at a density of 0.45 instead of 0.60, and both placements were routed globally with ideal clocks (a probe, not a flow stage):

=======  ===========  =========  ==========  ========
density  wirelength   WNS (ps)   TNS (ns)    overflow
=======  ===========  =========  ==========  ========
0.60     352,283 um   -27.0      -2.20       0
0.45     387,411 um   -36.9      -2.46       0
=======  ===========  =========  ==========  ========

Spreading the cells lengthens the datapath's wires and loses 10 ps. The density stays at 0.60 (doc/floorplan.rst, Placement density).

Scan shift chain 3
------------------

``make check-scan`` failed chain 3 on release-1's routed netlist, and it fails the same way on rerun-1's tree database, so the fault came with the tree::

    MISMATCH chain 3 after 313 edges: scan_out 0, expected 1
    SCAN_SHIFT chain 3 length 312 inverted 0 checked 128 errors 70

70 errors in 128 bits is what a chain one flop short gives on a random pattern. The simulation uses the kit's cell models with every delay removed, so every gate switches in zero time and a clock edge passes through the tree one event per buffer. We counted the cells on the clock path of every flop in chain 3: links 25 and 38 go from a flop 23 cells deep to one 30 cells deep, so the capturing flop sees its edge seven events after the launching flop, while the new shift data needs about five events to reach it. The capturing flop then takes the new data in the same edge. This is a race of the zero-delay simulation, not of the layout, where both flops are clocked within the tree's skew and hold in shift mode is timed by sign-off.

The check's models now give every flop 10 ps from clock to output (scripts/kit_models.py, ``--clock-to-q``), so each edge reaches every flop before any output moves. With that, all 16 chains shift on rerun-1's tree database, and the same database with the inversion of chain 3's last flop flipped in the chain list still fails::

    SCAN SHIFT PASS: 16 chains of 284-312 flops (4954 in all) shift a pattern from scan_in to scan_out with the listed inversions
    SCAN SHIFT FAIL: chains broken: 3 (16 chains, 4954 flops, ...)

ECO stage on a routed database
------------------------------

flow/eco.tcl was rewritten to edit the routed database directly instead of calling repair_timing, which had stopped in the global router three times in release-1. It starts incremental global routing before any edit, swaps every RVT cell on a failing setup path at SS to its LVT twin (same footprint and pins, so no wire changes), puts a BUFx2 beside each hold endpoint at FF that is under the 10 ps margin while its setup slack is at least 60 ps, legalizes only the new buffers, removes the wires of the nets whose pins changed and lets incremental global and detailed routing route them again.

We ran it on rerun-1's routed database read from disk (4 threads). The first two tries stopped on our own script: a database name that did not match the timing graph's, and a path read after an edit had invalidated it (signal 6 in a path property). With paths read out before any edit, the third try got through both edits, legalization and the incremental global route::

    figures: routed  setup_wns_ps=-55.4  setup_tns_ps=-949.8  hold_wns_ps=-28.5  hold_tns_ps=-1852.0
    eco: round 0, 70 setup endpoints, 229 cells to LVT
    eco: round 1, 17 setup endpoints, 0 cells to LVT
    eco: round 0, 613 hold endpoints, 613 buffers
    eco: round 1, 349 hold endpoints, 349 buffers
    eco: round 2, 74 hold endpoints, 74 buffers
    eco: round 3, 25 hold endpoints, 25 buffers
    max displacement            7.6 u

We stopped its detailed routing at 10% of the first pass, because it ran beside release-2's detailed routing and the two left 4 GB of memory free. So this try shows that the edits and the incremental global route work on a database read from disk; it does not show the routed result, which release-2's own ECO stage gives. The LVT swaps alone left 17 setup endpoints failing on rerun-1, so the ECO cannot close a miss of -55 ps: setup has to be met before detailed routing, which release-2's repair at global route aims at.

Not run here: the new line code with the port-register change on a whole tree, which release-2 ran first.
