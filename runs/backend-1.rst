First back-end run and sign-off
===============================

The first clock tree, route and GDS of ``teq`` (flow/cts.tcl, flow/route.tcl, flow/finish.tcl, flow/gds.py at 8 threads), followed by the first whole ``signoff run signoff/teq.toml`` on its final database. The run started from a placed database of the flow at 00:34, whose synthesis came before the reset folding of run place-2. Detailed routing was stopped after two iterations to reach a GDS, from a scratch copy of flow/route.tcl that differs only in its iteration limit. The routed picture is teq_routed.png.

Figures
-------

Setup at SS and hold at FF, func mode, in ps. The last row is sign-off's own extraction and timing.

===================  =========  =========  =========  ==========================================
stage                setup WNS  setup TNS  hold WNS   other
===================  =========  =========  =========  ==========================================
clock tree           -232.4     -24,566    +9.9       58,861 cells, 7,400 um2, 55.6%
global route         -249.7     -48,529    +10.0      no overflow, 5.3% of capacity used
detailed route       \-         \-         \-         10,978 markers, 1,138 after two iterations
sign-off             -224.1     -34,650    -54.3      712 setup and 194 hold endpoints miss
===================  =========  =========  =========  ==========================================

Sign-off (build/signoff/teq, commit 9a2f3f6 with the run's database) passed lock, size, design, bench, coverage, mutants, gatesim (24 of 24), equiv, crossings, placement, electrical, parasitics, corners, power, grid, macros, constrained, exceptions and sdc. It failed::

    FAIL  slack   setup/func/SS: -0.22413 ns, pass_len[3]$_SDFFE_PN0P_/QN to _90358_/ENA; 712 of 10074 endpoints miss
                  hold/func/FF: -0.054309 ns, u_sample_store.u_sram_a0_0.wdata[28]$_DFFE_PP_/QN to u_sample_writer.data_pipe[0][66]$_DFFE_PP_/SI
    FAIL  clocks  port_skew/func/SS/clk: 0.11239 ns (at most 0.0588), u_sample_store.u_sram_b0_2.wdata[34]
                  slew/func/TT: 140.76 ps (at most 60), 108 of 4636 pins over
    FAIL  lvs     shorts: 39 shorts
    FAIL  drc     22 markers in M4, V4 and V5 spacing rules
    FAIL  rtl     369 of 4695 registers' next states differ from the RTL
    FAIL  structure  unread AXI address and protection bits, constant OKAY responses

Diagnosis
---------

* **Gating checks.** The three worst setup paths end on clock gates' enables. The coarse gates sit beside the ``clk`` pin, so their clock arrives about 270 ps after the edge, while the registers that compute their enables are clocked at the tree's mean of about 550 to 800 ps. The tree builder balances the ungated register branch against the gated ones with a chain of about 22 BUFx12 (visible in the routed picture as the line of clock cells from the clock pin into the datapath), which is what makes the enable registers late. A gate's enable therefore loses up to about 450 ps of the period.
* **Sample reader compare.** Next comes the sample reader's end-of-sector compare, a ripple of MAJ cells from ``pass_len`` into the sample store's address registers (-169 ps). Setup repair after the tree was left out in this run because it had not finished one pass in 13 minutes.
* **Hold.** The AXI balancing chain and the SRAM clock buffers were sized on placement estimates. After routing the core tree moved 78 ps against the AXI tree, and the SRAM clocks sit between 101 ps early and 47 ps late of the register mean. Hold repair ran before routing only.
* **Clock slew and port skew.** 108 clock pins see 141 ps of slew at TT, behind gates that drive their registers without a buffer. One sample-store write-data register sits 112 ps early against the mean of the port registers.
* **LVS shorts and DRC markers.** These are the 1,138 markers the router did not get to clear. The full iteration count (up to 64, the committed script) was not run.
* **rtl.** The routed netlist comes from the synthesis before the reset folding, in which about 600 flops could lose their reset on disabled cycles. The registers that sign-off's comparison with the RTL finds are flops with a reset and an enable (the pass settings among them), which fits that cause, but it is not confirmed until the current synthesis has been taken through the back end. Gate-level simulation passed on both netlists.
* **structure.** The register file ignores the protection bits and the byte offset of the address and always answers OKAY, as the interface notes state. These are now listed under ``[[allow]]`` with that reason.

Next run
--------

* Restructure the coarse gate enables: each coarse gate takes a single registered enable whose register sits beside the gate on the same early branch, and the enable logic moves one cycle earlier in the RTL. The alternative of placing the coarse gates lower in the tree costs idle power, which the specification limits.
* Build the tree from the current placement, rebalance the AXI and SRAM branches on global-route parasitics, and repair hold after routing as a scripted ECO stage.
* Run detailed routing to zero markers with the committed iteration limit (about 50 minutes at 8 threads).
