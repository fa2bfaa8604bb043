Calibration runs: the estimates against extraction
==================================================

The tree stage of release 1.1 met 55.2 ps of ``clk`` skew at SS on its placement estimate, and the same tree came out 140.3 ps apart on the route stage's SPEF. The hold repairs of the tree and global-route stages (3,949 buffers) were sized against the estimate, and the ECO's balance then took out a skew that the estimate had never shown. We compared the flow's estimates with extraction on release-8's databases, register by register and net by net, before changing anything.

Estimates against extraction
----------------------------

scripts/clock_arrivals.tcl writes the late SS arrival of every ``clk`` register, and scripts/compare_arrivals.py compares two such lists. On release-8's tree database (placement estimate, as the tree stage timed it) and route database (its SPEF), with the clock tree unchanged between them::

    estimate: 4788 registers, mean 850.8 ps, skew 55.2 ps
    routed: 4788 registers, mean 770.3 ps, skew 140.3 ps
    routed - estimate: mean -80.5 ps, standard deviation 20.5 ps, -155.9 to -43.3 ps
    correlation 0.231

The global-route estimate of the same tree (mean 873.9 ps, skew 54.4 ps) was no better, with a correlation of 0.308. scripts/estimate_spef.tcl writes the global-route estimate as SPEF, and scripts/spef_ratio.py compares it net by net with the route stage's SPEF. The list of clock nets comes from scripts/clock_nets.tcl::

    clock: 1556 nets, extracted/estimated capacitance 0.684 (3798 of 5553 fF), resistance 0.817
    other: 56199 nets, extracted/estimated capacitance 0.717 (42806 of 59675 fF), resistance 0.797
    clock nets over 50 um: 136, 11360 um, extracted 0.0211 kohm/um, 0.1156 fF/um

Every estimate of the flow holds about 1.4 times the capacitance and 1.25 times the resistance that extraction finds. The clock nets' estimate at the tree stage uses the M5 values (0.0193 kohm/um, 0.1716 fF/um), so the wire-heavy branches came out early once routed and the branches of delay buffers late. With the clock wire set to the extracted values of the long clock nets, the placement estimate of the same tree follows the routed arrivals::

    estimate: 4788 registers, mean 782.3 ps, skew 115.8 ps
    routed: 4788 registers, mean 770.3 ps, skew 140.3 ps
    routed - estimate: mean -12.0 ps, standard deviation 7.4 ps, -43.9 to 7.7 ps
    correlation 0.945

Run cal-1: the clock wire set to extraction
-------------------------------------------

Run cal-1 builds release-8's placement again from the tree stage through detailed routing with the clock wire estimate set to 0.0211 kohm/um and 0.1156 fF/um (flow/backend.tcl, ``clock_wire_rc``), at 7 threads for the tree and global route and 8 for detailed routing, in a folder of its own while release-8's ECO and sign-off ran. The route stage's script was run in two parts, global route and then detailed route from the saved global-route database and its guides, so that detailed routing could wait for release-8's ECO to free the memory. The tree stage balanced on the new estimate, with shorter delay chains (21, 17 and 18 buffers against 25, 21 and 22), and the hold repair after it needed 709 fewer buffers:

============================  ================  ================
figure                        release-8         cal-1
============================  ================  ================
tree stage, minutes           12.9              13.5
estimated mean at SS          850.8 ps          722.8 ps
estimated skew at SS          55.2 ps           54.5 ps
hold buffers, tree            3,245             2,536
clock network                 1,591 cells       1,456 cells
cells after the tree          56,964            56,102
global route setup, hold      +9.7, +9.8        -9.3, +10.0
hold buffers, global route    704               987
hold buffers before ECO       3,949             3,523
route stage, minutes          73.0              78.6
routed setup, hold (flow)     -31.0, -19.1      -23.9, -7.4
routed hold TNS (flow)        -782.5 ps         -95.8 ps
routed ``clk`` skew, SS       136.5 ps          68.9 ps
routed ``clk`` skew, FF       94.4 ps           63.2 ps
port registers beyond 30      6 (SS), 4 (FF)    0 (SS), 2 (FF)
============================  ================  ================

The global-route stage still times the clock on the platform's layer values, under which the new tree looks unbalanced again, so its hold repair added 283 more buffers than release-8's and its setup read -9.3 ps. The global-route estimate needs the same calibration before the stage's repairs can be trusted.

Detailed routing of cal-1 ended with 0 markers in 63.4 minutes. On its SPEF, before any ECO, scripts/clock_report.tcl (one corner a session) gives::

    slow: clock clk      registers  4788  insertion min  633.2 mean  662.4 max  702.1 ps  skew   68.9 ps  port registers   75, worst  +29.1 ps (u_llr_store.store_enable$_DFF_P_/CLK), 0 beyond 30 ps
    slow: macros      14  insertion min  567.4 max  615.5 ps,  -95.0 to  -47.0 ps from the clk mean
    fast: clock clk      registers  4788  insertion min  363.2 mean  386.3 max  426.4 ps  skew   63.2 ps  port registers   75, worst  +32.6 ps (u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK), 2 beyond 30 ps

against release-8's route stage::

    slow: clock clk      registers  4788  insertion min  657.8 mean  721.6 max  794.2 ps  skew  136.5 ps  port registers   75, worst  +72.5 ps (u_llr_store.store_enable$_DFF_P_/CLK), 6 beyond 30 ps
    fast: clock clk      registers  4788  insertion min  382.4 mean  423.3 max  476.8 ps  skew   94.4 ps  port registers   75, worst  +53.4 ps (u_llr_store.store_enable$_DFF_P_/CLK), 4 beyond 30 ps

The routed tree of cal-1 is within the 80 ps skew target at SS and FF before the ECO touches it, and the routed hold misses that the ECO must mend fell from -782.5 to -95.8 ps in total. The routed arrivals still differ from cal-1's own tree-stage estimate by 15.2 ps on average with a standard deviation of 9.2 ps, and the LLR pair's clock comes 95.0 ps ahead at SS, outside the SRAM window (60 +- 25 ps), so the ECO's balance still has work. Setup at the route stage improved from -31.0 to -23.9 ps, which the ECO's LVT swaps mend as in release-8.

Run cal-2: every estimate scaled
--------------------------------

Run cal-2 added a scaling of the platform's layer and signal wire values by 0.80 in resistance and 0.72 in capacitance (the ratios above) to cal-1, from the tree stage on. Its tree stage moved 148 port registers where cal-1 moved 53 and had not ended after 38 minutes (cal-1 took 13.5). It was stopped so that cal-1 could route, and the cause was not traced.

Not done
--------

No ECO, GDS or sign-off was run on cal-1. The calibration of the global-route estimate, and an ECO that could then drop the hold buffers that the balanced tree no longer needs, are the next steps towards the target of at most 1,360 hold buffers.
