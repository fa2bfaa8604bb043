Floorplan, power grid and clocking
==================================

The block is laid out from its data flow. Samples enter on the west, are written into the two sample stores and read back twice per sector, and leave as equalized samples on the east, where the decoder also returns its LLRs. The 14 macros fill most of the area, so they form one row along the north edge and the logic lives in the band below them and in the channels between their pin faces. The scripts that build it are flow/floorplan.tcl and flow/pdn.tcl, with the shared sizes in flow/common.tcl.

Outline
-------

The outline was fixed at RTL freeze (commit 3421cf3) from the synthesized area and the planned starting utilization of 54%, at the aspect of the first floorplan.

* Macro area: 14 x 20.33 x 166.6 um = 47,418 um2.
* Standard cells at synthesis: 5,683 um2 (49,119 cells with the macros, 4 taps per reader).
* Core for 54%: (47,418 + 5,683) / 0.54 = 98,336 um2, which at an aspect of 1.47 is 380.1 by 258.7 um.
* Die: 382.3 by 260.8 um (99,706 um2, aspect 1.47), with the core 1.08 um inside it on every side (380.14 by 258.64 um, 98,319 um2, so 54.0%). Taps and end caps add about 350 um2.

The first floorplan was 384 by 262 um (53.6% at the synthesis of commit 7be0228). The macro row needs 368.6 um, so the outline is near its smallest width.

Macro row
---------

The macros stand in seven facing pairs. The left macro of a pair is mirrored (MY, pins east) and the right one is not (R0, pins west), with a 12 um channel between the pin faces. West to east the pairs are:

1. reader A position 0 (slot 0 left, slot 1 right), then positions 1 and 2
2. the LLR pair (macro 0 left, macro 1 right)
3. reader B positions 0, 1 and 2

Facing slot 0 and slot 1 of one position puts both copies of a word address in one channel, so the reader's address and enable registers for a position serve a short, symmetric fan-out. The LLR pair sits in the middle, above the datapath, because the reference needs its LLRs beside the error stage.

* Pair width: 2 x 20.33 + 12 = 52.66 um. Seven pairs take 368.62 um.
* The 11.52 um left over are spread as six gaps of 1.92 um between the backs of the pairs, so the outer macros sit flush with the core edges. Each gap is narrower than two halos, so no row lies in it.
* Every macro has a 2 um halo. The macros' tops sit at the core top, which leaves a logic band of about 90 um below them.
* Each pin channel keeps 8 um of rows between the halos for the macro interface registers, the return buffers and the hold buffers that the macro pins need.

The placer is free inside the band. The datapath is expected under the LLR pair, with the writer to the west and the output FIFO and LLR return to the east, and this is what the placed picture in runs/ is checked against.

Pins
----

================  ======  ============  ============================================
group             edge    layer         span (um)
================  ======  ============  ============================================
sample input      west    M4            4 to 90
equalized output  east    M4            4 to 90
LLR return        east    M4            4 to 90
clocks, resets    south   M5            182 to 202
AXI4-Lite, irq    south   M5            204 to 330
test              south   M5            60 to 180
================  ======  ============  ============================================

West and east pins stay within the logic band, below the macros. The clock pins sit at the south center, next to the clock root.

Power grid
----------

================  ============  ==========  ==========  ==================================
layer             direction     width (um)  pitch (um)  role
================  ============  ==========  ==========  ==================================
M1, M2            rails         0.018       0.54        follow the rows
M5                vertical      0.12        5.4         over the core and the macros
M6                horizontal    0.288       5.4         over the core and the macros
M7                vertical      0.544       21.6        joins M6 to M8
M8                horizontal    1.6         21.6        power only
M9                vertical      1.6         21.6        power only, supply pins
================  ============  ==========  ==========  ==================================

The macros bring their supply as M4 rails, which a macro grid joins to the M5 straps above them. M6 and M8 both run east to west, so sparse M7 straps join them. The cut pitches on the M6 to M7 (0.078 um) and M8 to M9 (0.114 um) connections keep the deck's via spacing. Signals route on M2 to M7.

The static drop is judged at SS with every macro counted at 3.5 mW. The limit is 3% of 0.63 V (18.9 mV) for the block itself, so the SoC grid above it must be budgeted separately.

Clocking
--------

``clk`` enters at the south center. The pass pipeline, each unit and each macro group sit behind coarse clock gates placed next to the root, and the fine gates that synthesis infers sit behind them. The register file runs on ``axi_clk``, which enters beside ``clk`` and is balanced against the core tree at the crossing registers, because every path between the two domains is timed in one ``clk`` cycle. The clock tree stage is flow/cts.tcl, and scripts/clock_report.tcl reports insertion and skew per clock, at the port registers and at the macros.

The coarse gates see their clock well before the registers behind them, since the gated trees are deep. Each coarse gate's enable is therefore a register of its own, set one cycle ahead by the unit it serves, so the gating check at the root has a whole cycle less the tree's depth for one register and a wire. Before the tree exists, placement gives the coarse gates' clock pins 600 ps and the other gates' 240 ps ahead of the registers, so that the enables of the fine gates are repaired against the arrivals the tree will give.

The SRAM clocks are planned rather than left to the tree builder. The macros' clock pins sit at the north end of their pin faces, 260 to 440 um of wire from the gates at the root, and a macro hung on the nearest leaf arrived 18 to 151 ps after the register mean. That made hold at the macro inputs the worst in the block (-194 ps at an address pin before repair). The macro paths have setup slack to give: the interface registers sit in the pin channels a few um from the pins, and the macros' setup and clock-to-output, 55 and 240 ps with the 10% that their typical-only Liberty carries, leave most of the cycle on both sides. We clock the macros 60 ps ahead of the register mean, which turns that much of the input paths' setup slack into hold margin and leaves the output paths more time still. Every SRAM clock arrival and every hold figure at a macro input in these notes rests on that typical-only model, so each is an estimate.

* The clock pins come off before the tree is built, so the tree builder does not put the macros on a tree of their own.
* After the tree, each facing pair gets a line from its gate's output (the sample store's gate for the twelve sample macros, the LLR store's gate for the LLR pair): up from the gate to just below the macro row, along the band to the pair's channel and up the channel to the pins, with a BUFx16f every 100 um. The last buffer drives both macros of the pair.
* The lines are built short of the target. Delay buffers go in at each line's start until its pair sits within 25 ps of 60 ps before the register mean, and the stage prints each macro against that window.

Of the line spacings tried on one tree, BUFx8 every 40 um was too slow for the farthest pairs (up to 65 ps after the mean with no delay added), BUFx12 every 60 or 80 um left the farthest pair 0 and 25 ps before the mean, and BUFx16f every 100 um brought all seven pairs into the window (run records in runs/).

Clock tree plan
~~~~~~~~~~~~~~~

The tree is planned by gate level, so that gated and free branches come out balanced from their structure and the hand repairs only trim what is left. Skew is specified at SS on the extracted parasitics of the final database, as scripts/clock_report.tcl measures it in a session with the slow corner alone:

=====================  ==========================================  ==================================
item                   target                                      release 1.0 (route stage, rebuilt)
=====================  ==========================================  ==================================
``clk`` register skew  at most 80 ps                               279.7 ps (548.4 to 828.1 ps)
port registers         every one within 30 ps of the ``clk`` mean  18 beyond 30 ps
SRAM clock pins        60 +- 25 ps ahead of the ``clk`` mean       44.9 to 108.4 ps ahead
=====================  ==========================================  ==================================

Release 1.0's figures come from its route-stage database rebuilt from the same placement, timed with the route stage's SPEF at SS alone. The finish stage's own report, which loads both corners and takes each register midway between its fast early and slow late arrival, gave 226.5 ps for the same tree (runs/release-4.rst). The ECO stage balances the routed tree again, so the final database has the route stage's tree with the ECO's edits.

The levels, from the root down:

* **Root.** ``clk`` drives the five coarse gates, the fine gates that need no coarse gate, and the 37 free registers (reset pipelines, sector detector, sequencer slot state). The tree builder balances these three kinds of sink with delay buffers on the shorter branches.
* **Coarse gates.** The five wrapper gates (sample store, pipeline, LLR store, output, sample writer) sit in a row just above the ``clk`` pin and are fixed there before the tree is built, each with a BUFx12 beside it that drives its tree and SRAM lines. Left placed, the tree builder moves a gate to the centre of its registers, which put the store and LLR gates 150 um north of the root in release 1.0. Fixed, every gated tree starts at the root. The tree builder still delays some gates against the others (their clock came 257 to 479 ps after the port at SS in run release-6a), so the gates share a place, not a depth.
* **Fine gates.** Below its coarse gate, the tree builder builds one tree to its fine gates and another to the registers it clocks directly, and delays the shorter. The fine gates are therefore leaves of one tree and sit one depth below their coarse gate. The tree builder moves each fine gate to the centre of its registers, and copies it where its registers form groups far apart.
* **Leaf clusters.** A leaf net is a net that drives register clock pins. Where a leaf net's registers and driver span more than 30 um, each 30 um square of its registers gets a leaf buffer of its own, so that every register of the net sits one buffer below the driver and no clock pin sees a long wire. Release 1.0 buffered every clock wire over 40 um instead, right after the tree builder, which fixed the slew (up to 279 ps at SS before it) but left the far registers of a net one or two buffers deeper than its near ones. On release 1.0's placement that repair alone raised the tree builder's skew from 141 to 274 ps. Wires over 60 um that remain above the clusters, such as a driver's feed to its far clusters, are still buffered, but ahead of the balance steps, which absorb their delay.

What the structure leaves is trimmed in order, with every arrival judged at SS:

1. the delay chains that the tree builder put on the shorter branches are shortened or lengthened until the registers below each chain sit at the ``clk`` register mean;
2. each fine gate whose registers still come more than 15 ps early gets delay buffers ahead of its clock pin, and each that comes late loses the delay buffer that feeds it alone, or is fed from one level higher;
3. the same for each leaf net, whose delay buffers go in beside its registers;
4. the AXI tree gets a chain at its root until its crossing registers sit at the mean of the core registers they talk to;
5. port registers more than 30 ps from the mean, and any other register more than 35 ps from it, are moved as before, and the step is measured again and repeated for the registers not yet moved, since each move loads the nets above it;
6. the SRAM lines are built and delayed as above.

The trimming targets are fixed at the mean that the first round measures, so that the rounds converge. Setup is then repaired, hold twice, and a last repair runs with ``scan_en`` and ``test_mode`` left free, so that the ``scan_en`` tree and the paths that only shift mode enables are mended too.

The hold repairs of the tree and global-route stages may use the kit's RVT delay cells (HB1xp67 to HB4xp67), which the platform bars with every other ``*xp*`` cell, and only they may. Every input of fakeram7_2048x39 needs 55 ps of hold at every corner, the model's 50 ps with its 10%, while the SRAM clocks' 60 ps lead at SS shrinks to 5 to 36 ps at FF (run cal-3f), so each macro input needs delay at FF. One HB4xp67 gives 106 to 147 ps at SS where a BUFx2 gives 12 to 70 ps. In trial cal-4 the two stages inserted 1,441 hold buffers against cal-3's 3,451 (runs/calibration-3.rst), then timed against the bare 50 ps, and in run release-11, against 55 ps, 1,502.

In run release-6 the tree stage met the plan's targets on placement estimates (58.0 ps of skew at SS, one port register 41.3 ps late, the macros 52.1 to 67.7 ps ahead), but the routed tree did not (133.2 ps, six port registers beyond 30 ps, the LLR pair 101 ps ahead), because the estimate overstates the routed clock wires and the wire-heavy branches come out early (runs/release-6.rst). Extraction gives the long routed clock nets 0.0211 kohm/um and 0.1156 fF/um, against the M5 values of 0.0193 kohm/um and 0.1716 fF/um that the estimate used, and with the M5 values the estimated arrivals correlated with the routed ones by 0.23 only (runs/calibration-1.rst). The tree stage now estimates the clock nets with the extracted values. In run cal-1 the routed tree then came out 68.9 ps apart at SS before the ECO, against 136.5 ps.

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every repair before detailed routing times the design on estimated wires, and the platform's values held about 1.4 times the capacitance and 1.25 times the resistance that extraction gives (runs/calibration-1.rst). We fitted our own to the route stage's extraction of run release-8. scripts/layer_lengths.tcl lists each routed net's wire per layer and its vias per cut layer, and scripts/fit_layer_rc.py fits the capacitance and resistance per um of each layer, and the resistance of each via, by least squares over the signal nets. It also scales the signal wire value of the placement estimate until that estimate matches extraction on the signal nets over 50 um. The result is flow/estimate_rc.tcl, a generated file:

=====  ==================  ==================  ==================  ==================
layer  C fitted (fF/um)    C platform          R fitted (kohm/um)  R platform
=====  ==================  ==================  ==================  ==================
M2     0.1457              0.1845              0.0297              0.0462
M3     0.1502              0.1540              0.0313              0.0363
M4     0.1617              0.1894              0.0180              0.0203
M5     0.1304              0.1716              0.0190              0.0193
M6     0.1159              0.1761              0.0119              0.0119
wire   0.1417              0.1733              0.0301              0.0323
=====  ==================  ==================  ==================  ==================

M1 carries no routed signal wire, and M7 (221 um) and V6 (64 vias) too little to fit, so they keep the platform's values. The vias come out within 4% of the platform's. "wire" is the placement estimate's signal value. No margin is kept in these values on purpose, because each repair keeps its own (10 ps of hold, and 10 ps of setup at global route).

The placement and global-route estimates of the signal nets over 50 um now hold 1.00 and 0.96 of the extracted capacitance and 1.00 and 1.03 of the resistance, against 0.82 and 0.77, and 0.93 and 0.87, on the platform's values. Nets under 2 um still come out at half their estimate at global route, where the estimate adds a wire from each pin to its gcell's centre. The tree stage sets the fitted values only after the tree is built and balanced, for its repairs, so that the tree itself does not change. In trial cal-2, values scaled from the start of the stage changed the tree, left a whole output register bank 55 ps late, and the port step, which estimates the whole block again for each level it tries, moved 148 registers one at a time without ending (runs/calibration-2.rst). The global-route stage uses the fitted layer values for all its repairs.

The clock nets keep their own placement value (0.0211 kohm/um and 0.1156 fF/um). At global route one set of layer values serves clock and signal nets alike, while the clock nets, which the tree's rule spaces twice as wide, extract at 0.117 to 0.121 fF/um on M4 and M5 against the signal nets' 0.130 to 0.162. The global-route estimate of the ``clk`` arrivals on release-8's tree therefore correlated with the routed ones by 0.875 only, and came 59.8 ps late on average (0.058 and 105.4 ps on the platform's values). On the tree of run cal-3, which is balanced on its own estimate, it came 63.4 ps late with a spread of 15.1 ps, where the tree stage's placement estimate came 15.0 ps late with a spread of 9.2 ps. Both miss the correlation of 0.9 and the offset of 15 ps that we aim at (runs/calibration-2.rst).

Clock balance at the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage balances the tree once more on the route stage's SPEF, ahead of its hold buffers, by the tree stage's rules with every arrival judged at SS:

1. each delay chain that the tree builder put on a shorter branch loses buffers at its head or gets more at its tail, upstream chains first, until the registers below it sit within 12 ps of the ``clk`` register mean;
2. each gate more than 12 ps early gets delay buffers ahead of its clock pin, and a late one loses a delay buffer that feeds it alone;
3. the same for each leaf net beyond 15 ps, whose delay buffers go in beside its registers;
4. a port register more than 25 ps early gets delay buffers of its own, and a late one moves to the nearest leaf net behind the same gate whose registers sit within 10 ps of the mean, if that leaf's driver is within 30 um, or else its own leaf buffer (``clkleaf_*``) moves up a level, once, if the new driver is within 50 um and the old one keeps other loads; this step runs for ``clk`` and then for ``axi_clk``, each against its own register mean;
5. an SRAM pair outside its window gets delay buffers ahead of its pins.

The edits split nets whose new pins the SPEF does not cover, so arrivals are not measured again in the session. Each edit records the delay it adds, one delay buffer counting as the mean of the tree's own (24.7 ps on release-6's SPEF), and the steps below predict their registers from the sum over the cells above. Moving a late gate or leaf up to a net that feeds other loads is left out, because its new wire and load go uncounted: in trial eco-2 such moves were predicted 32.6 ps earlier on average where placement estimates gave 11.1 ps (Design review, section ECO clock balance review, U1). The port registers' own leaf buffers are the exception, with the limits of rows U9 and U10, since they carry few registers and no other step reaches them. The nets that the edits change lose their wires and are routed with those of the hold buffers.

Cases that the plan must hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A free register talking to a gated one: the free branch is made of delay buffers where the gated branch has a gate and wire, so the two scale differently between SS and FF. The tree is balanced at SS and hold is judged at FF, so hold repair covers what the difference leaves.
* The SRAM lead window: the macro lines start at the gate outputs, which now sit at the root, so the lines start earlier than in release 1.0 and need delay rather than lacking it.
* A shift link between two gated trees carries the skew between them, which the scan order keeps to few links.
* The ``axi_clk`` crossings: every path between the clocks is timed in one ``clk`` cycle, and the AXI chain brings the crossing registers to the core registers' mean.
* A port register behind a gate: the port step copies the gate with the same enables where it must move a register above its gate.

Global routing repairs slew, setup and hold on its own parasitics, then the same pass with the test ports free, before antennas and detailed routing. Detailed routing takes some of that back: in run release-2, 8.6 ps of setup on the sample reader's pull copies and 17.5 ps of hold on the ``clk`` to ``axi_clk`` read-data crossings. Setup is therefore repaired to 10 ps above zero at global route, and the crossings' hold against 20 ps more uncertainty than the constraints give. The same 20 ps on every endpoint found 4,020 hold endpoints instead of 361, which is why the margin is kept to the crossings.

The ECO stage (flow/eco.tcl) mends what the routed database still misses on the route stage's extracted parasitics. After the clock balance above, each RVT cell on a setup path with less than 5 ps of slack at SS takes its LVT twin, which has the same footprint and pins, so no wire changes. The swaps are made before the global router starts to follow the edits, because it takes a swapped cell's nets as changed and removes their wires. A net over its slew or capacitance limit gets a BUFx6f beside its driver. The hold buffers that no corner needs any longer go next (flow/hold_recovery.tcl, runs/calibration-2.rst): buffers of one chain, each feeding only the next, leave while the worst hold path through the chain keeps 15 ps at SS and at FF, with the scan ports free, and chains that share a path give up buffers one chain a round. Each hold endpoint under 10 ps at SS or FF then gets a buffer beside its pin, and only the new buffers are legalized. The nets that the buffers split, the new nets and the nets of any cell that legalization moved lose their wires, the global router routes them incrementally, and the detailed router routes them while the other nets keep their wires. The stage reads the route stage's SPEF instead of extracting again, because extraction in the session rewrites the routed wires and drops the router's patches.

The detailed router is stepped through its passes. Its own schedule keeps the routed nets in its first three passes, and each of them visits every tile (44 and 45 minutes for the first two in run release-3), so that plain incremental routing was no faster than routing the block again from the guides. The stage runs one such pass on tiles of 14 gcells, which routes the nets without wires, then an empty pass that stands in for the router's second, which would rebuild every tile again whatever its markers, and then passes that mend markers only, until none is left. The router has no option that limits a pass to a region or to a list of nets. A net that kept its wires can stop the router with DRT-1231 (a pin without access point). The nets whose kept wires end on one of their own pins at a worker boundary of the first pass therefore lose their wires before it, since two such nets stopped the router of run release-8. If a net still stops it, that net loses its wires too, and the router reads the database afresh and starts again, at most four times, each round in the log. In run eco-1, on release-5's routed database, the first round stopped on DRT-1231 at ``init_taps_a[12]`` SE, as in release-3, and the second routed the 149 stripped nets and 199 new ones to 0 markers. Its incremental pass took 15 minutes and left 1,057 markers, most of them spacing on M1 and M2, and the first repair pass took 16 more. Mending them rerouted 654 nets that had kept their wires, against 23,532 nets whose routing changed in release-5's ECO. The stage took 42.5 minutes at 8 threads (60.7 in release-5), with a peak of 25.8 GB, and ended at +5.7 ps setup at SS and +9.8 ps hold at FF.

The ECO judges hold before its clock edits and its hold buffers have wires, and the edits' delay buffers count only with their own load. In run release-9 the path from ``scan_in[1]`` to its chain's first flop, behind a gate to which the ECO's clock balance had given a delay buffer, ended 4.1 ps short of hold at FF in sign-off. A hold stage (flow/eco_hold.tcl) therefore follows the ECO. It reads the ECO's SPEF, on which every edit is routed and extracted, gives each endpoint still under the 10 ps hold margin at SS or FF a buffer beside its pin, with the scan ports free, and routes the nets that it touches in the same way as the ECO (flow/eco_repair.tcl holds the steps that both use).

Because the touched nets are routed again, setup can move by a few ps from the parasitics that the ECO judged, and the hold buffer recovery joins nets onto drivers that the ECO's swaps have already judged. The finish stage reads the hold stage's SPEF and gives LVT cells to the paths under 20 ps of setup slack at SS before fill, which needs no routing. In run cal-3 it met the 20 ps that we aim at with 144 swaps, where an aim of 5 ps left +11.3 ps. Both stages read their SPEF before the constraints, because the port budgets count from the register nearest the mean clock arrival and that register is picked when the SDC is read. Picked on pin loads alone, it made the flow's hold from ``eq_ready`` 23 ps better than sign-off's in run release-3.

Placement density
~~~~~~~~~~~~~~~~~

The standard cells fill about a quarter of the band, and at the placement density of 0.60 they gather under the LLR pair with the west and east thirds of the band nearly empty. We placed the same scan database once more at a density of 0.45 and routed both globally with ideal clocks. Neither overflowed. At 0.45 the cells spread over more of the band, the wirelength rose by 10% (387,411 um against 352,283 um) and setup on the global-route parasitics fell from -27.0 ps to -36.9 ps (TNS from -2.20 ns to -2.46 ns). The alignment loop wants the datapath compact, and the congestion in the middle does not overflow, so the density stays at 0.60.

Scan
----

Flops are swapped to SDFH scan flops after the floorplan and stitched after global placement into 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``. A shift link between two flops of different gated trees carries the skew between those trees: of the hold buffers that the tree stage of run release-1 inserted, 2,030 drove a scan input directly. So the flops behind one clock gate follow each other in a chain, the gates' groups are ordered by their centres in a serpentine over 10 um columns, and the flops of a group by their places in the same way. The order is then cut into chains of equal length. SDFH has only QN, so each chain's inversions are listed in the chain list beside the netlist. Every clock gate's test enable is joined to ``scan_en``.

Spare cells
-----------

The next release is planned as a metal-only ECO on this layout, so the placement stage adds groups of spare cells (flow/spares.tcl). There are 20 groups of nine cells, 180 instances in all (0.35% of the 51,805 cells of the placed database, 22 um2). Each group holds eight RVT cells and the tie cell that holds their inputs low:

==========  ======  ==================================================
cell        name    typical use in an ECO
==========  ======  ==================================================
NAND2x1     nand    a decode term of the register file, an enable
NOR2x1      nor     a decode term, a state machine's condition
INVx1       inv     a polarity, or with aoi the select of a 2:1 mux
AOI22x1     aoi     a 2:1 mux, a two-term condition
OAI22x1     oai     the same with the other polarity
XOR2x1      xor     a compare bit, a parity term
BUFx2       buf     a new wire of some length, a gate taken out
DFFHQNx1    flop    one more register bit (a state or a pipeline stage)
TIELOx1     tie     holds every input of the group, the flop's clock too
==========  ======  ==================================================

A group is sized for the change we expect, a gate or two in a decode or a condition and perhaps a flop. A larger change draws on the neighbouring groups, which are 27 um away along the band. Outputs stay open. Instances are named ``spare_<group>_<cell>`` (``spare_band4_aoi``, ``spare_channel2_flop``) and the tie nets ``spare_<group>_low``.

The groups are placed from the macros and the core found in the database:

* one in each of the seven pin channels, at the height of the macros' centre (176 um), for the interface registers and the address and enable logic there;
* 13 in the band, one under each channel and one under each gap between pairs, west to east at a pitch of about 27 um, alternately a third (31 um) and two thirds (61 um) of the way up the band.

The stage adds them after detailed placement. A group's cells are put side by side at its point and legalized with every other cell locked, so nothing that repair timed moves. In the placement at commit 9a4af81, no spare ended more than 2.7 um from its group's point. The spares then join the supply, because global_connect skips dont-touch cells (ODB-0383). Last they are set FIRM, which every later legalization keeps, and dont-touch, as are the tie nets, so no repair can size, buffer or remove them. The tree stage run on that placed database left all 180 spares with the same cell, place, orientation, status and pins, and the 20 tie nets whole, through the tree builder, repair and three legalizations. An ECO therefore clears dont-touch on the cell and its tie net before it reconnects a pin, since the database refuses otherwise (ODB-0372).

The spare flop is a DFFHQNx1 in RVT, the plain flop that synthesis maps every register to before the scan swap. DFFHQx4 is not allowed, because it has no scan twin. A spare SDFH would be a scan flop that no chain holds, which both scan checks rightly fail, and stitching it into a chain would put a flop whose clock is tied into the shift path. Its clock is tied like its other inputs, so it draws no clock power and adds no sink to the tree. A dont-touch flop on the clock net would also stop the tree builder, which reconnects the clock pin of every sink (the sign-off tool's closing notes, section ECOs). A flop that an ECO takes into use is a register outside the chains, and the floorplan and scan check then fails until the ECO accounts for it.

The checks count the spares as follows, on the placed database at commit 9a4af81:

===================  ==========================================================================  ==============================================
check                how the spares count                                                        result
===================  ==========================================================================  ==============================================
gated share          each spare flop is a flop, ungated (its clock traces to the tie cell)       98.5% of 5,092 flops, 20 of them spares
scan shift           only scan flops count, and the spares are plain flops off the chains         16 chains, 5,072 flops, 20 plain flops listed
floorplan and scan   a plain flop passes only if it is a spare, dont-touch, with clock and data  PASS, 20 tied spares
                     on a tie cell's net that no port reaches
signoff equiv        no entry, and no spare among the points left unproved                       PASS, 6 of 6
signoff rtl          no entry, and no spare among the points left unproved                       PASS, 7 of 7
signoff structure    no entry                                                                    PASS, 7 of 7
signoff crossings    no entry                                                                    PASS, 2 of 2
signoff constrained  no entry                                                                    early run PASS, no register clock pin unclocked
===================  ==========================================================================  ==============================================

The whole constrained check and the clocks check need the routed layout's parasitics and were not run on it. OpenSTA's check_setup does list the 20 tied clock pins as unclocked register pins. The flow runs it (check_constraints) only before the spares exist, so a check_setup added after the placement stage would fail on them.
