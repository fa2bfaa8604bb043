Release run 1: the frozen RTL to GDS and a whole sign-off
=========================================================

The frozen RTL (commit 3421cf3) on the 54% outline of 382.3 by 260.8 um, built by ``make gds`` from a clean clone with an empty build folder at 8 threads, then ``signoff run signoff/teq.toml`` and ``make checks`` on its final database. The flow scripts are those of commit 27b584b: the ECO stage was tried three times on this run's routed database and left out of the chain (below), and finish started from the routed database. Pictures: teq_routed.png (layout), teq_congestion.png (global-route demand).

Figures
-------

Setup at SS and hold at FF, func mode, in ps, from the flow's own timing (extracted parasitics from the route stage on). The sign-off row is the command's own extraction and timing.

==============  =========  =========  =========  =====================================================
stage           setup WNS  setup TNS  hold WNS   other
==============  =========  =========  =========  =====================================================
synthesis       \-         \-         \-         49,119 cells, 5,683 um2 of standard cells
placement       0.0        0.0        \-         54,670 um2 with the macros, 56%
clock tree      -8.2       -62.9      +3.8       63,484 cells, 7,882 um2; 4,576 hold buffers
global route    -51.5      -8,825     +8.1       no overflow, 430 more hold buffers
detailed route  -55.4      -950       -36.7      0 router markers after 11 iterations (68 minutes)
final           -55.4      -950       -36.7      63,914 cells, 7,913 um2, 56.7%
sign-off        -55.4      -950       -43.0      70 setup and 217 hold endpoints miss; 0 opens, shorts or rule markers
==============  =========  =========  =========  =====================================================

Worst paths
-----------

At SS the worst paths run from the sample reader's phase register through a 73-load buffer tree (``place12410``, ``place12409``, 170 ps for the second alone) into the read queue's data inputs::

    Startpoint: u_sample_reader.phase[1]$_SDFFE_PP0P_
    Endpoint: u_sample_reader.queue_a[36]$_DFFE_PP_
      52.6 1237.0 v place12410/Y (BUFx6f_ASAP7_75t_R)
     117.6 1354.6 v place12409/Y (BUFx6f_ASAP7_75t_L)
     172.8 1527.4 v _57247_/Y (OA211x2_ASAP7_75t_R)
            -55.4   slack (VIOLATED)

The launch register sits behind the store gate and the capture register behind the pipeline gate and a fine gate, 78 ps apart at SS. At FF the worst hold paths are scan shift paths between gated and free branches and the SRAM inputs, whose clocks are late (next section).

Sign-off's worst hold path at FF is an artefact of the constraints rather than of the layout. In func mode the scan ports keep the core's port budgets against ``clk``, but chain 15 runs on ``axi_clk``, so ``scan_in[15]`` to the chain's first flop is timed across the clocks with the 30 ps of pin skew added to the hold uncertainty::

    Startpoint: scan_in[15] (input port clocked by clk)
    Endpoint: sector_len[12]$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by axi_clk)
                                           -0.0430   slack (VIOLATED)

Chain 15's ports should be budgeted against ``axi_clk`` instead. The next miss at SS is an LLR port register, which sits late on its leaf (``llr_data[9]`` to ``u_llr_store.beat_data[9]``, -20.1 ps).

Clock tree
----------

From scripts/clock_report.tcl on the final database at SS::

    clock clk      registers  4670  insertion min  493.8 mean  557.3 max  667.8 ps  skew  174.0 ps  port registers   69, worst  +90.4 ps (u_sample_writer.valid_pipe[0][0]$_DFF_P_/CLK), 18 beyond 30 ps
    clock axi_clk  registers   284  insertion min  589.1 mean  594.9 max  600.2 ps  skew   11.1 ps  port registers   63, worst   +3.4 ps, 0 beyond 30 ps
    macros      14  insertion min  574.9 max  708.4 ps,  +17.6 to +151.1 ps from the clk mean
    crossings clk registers at 561.5 ps, axi_clk registers at 595.6 ps, difference +34.1 ps

* The macros came out late again after their buffers moved up a level (+19 to +165 ps after the tree). Hold repair in the clock-tree stage started from -194 ps at an SRAM address pin (``u_sample_store.u_sram_b1_0.u_macro/addr_in[2]``) and inserted 4,576 buffers. Moving up one level is not a reliable way to bring a macro forward; the next attempt builds each macro's clock from a point chosen by its measured arrival.
* The sample port register ``valid_pipe[0][0]`` stays late. Its leaf is reached through small buffers that the long-wire repair inserted (two BUFx3 and a BUFx4f, 92 ps). Making those buffers tree buffers was tried in a copy of the ECO stage on this run's clock-tree database and moved it only from +61 to +57 ps, because the larger inputs slowed the nets above them.
* The AXI tree, balanced on placement estimates, ends 34 ps after the core registers it talks to on the extracted parasitics.

ECO stage
---------

flow/eco.tcl (repair setup and hold on the extracted parasitics, legalize, route the touched nets again) was run three times on this run's routed database and stopped each time before any change was saved:

* ``repair_timing -setup`` crashed with signal 11 in ``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster`` on a VT swap, because the global router had no state in a session that read the database from disk;
* after a global route at the start of the stage, repair stopped with ``RSZ-0074 Failed to build tree from global routes for pin 'place12410/Y' ... found route to 1 pins, expected 73``, with and without rebuffering;
* with placement estimates for the changed nets as well, the same RSZ-0074.

The same script on the development run's global-route database (no detailed wires) ran to the end, so the failure is tied to the routed database. The stage stays in flow/eco.tcl as ``make eco`` and is not part of ``make gds``. Without it the routed setup and hold misses above stand.

Sign-off
--------

``signoff run signoff/teq.toml`` on this database (build/signoff/teq of the clone) passed size, design, structure, bench (12 of 12, pass_cycles 9,221), equiv, coverage (100% lines, 99.6% branches), mutants (30 of 30, 20 of 20 control), crossings, gatesim (24 of 24), placement, parasitics, corners, grid, power (93.4 mW at SS on the workload), ir (0.98% on VDD, 1.02% on VSS), constrained, exceptions, sdc, macros and goals. Routing (0 opens, 0 shorts, 0 rule markers), DRC (258 rules on 211 of 1,053 windows, markers only in the 16 rules that stock blocks break too) and LVS (0 shorts, 0 opens of 64,167 nets) failed only because their pending rows from run backend-1 had nothing left to fail. The misses are in signoff/pending:

* slack: the paths above;
* clocks: ``u_sample_writer.valid_pipe[0][0]`` 101.6 ps after the mean at SS (58.8 ps allowed), and 11 clock pins of SRAM interface registers at up to 84.7 ps of slew at TT (60 ps allowed);
* electrical: 420 and 341 ps of slew at the test-enable pins of two clock gates, one of them a clone that setup repair made after the ``scan_en`` tree was built;
* rtl: 511 of 5,015 registers and 76 macro inputs differ, every difference coming through 88 RTL registers that have no partner in the netlist (``u_sample_store.access[1][*]`` among them) and 19 unnamed netlist registers, which synthesis merged or repair cloned. The registers themselves were not shown to be wrong: gate-level simulation passed all 24 runs on the synthesized and routed netlists;
* record: the run's figures were not yet in runs/signoff.csv.

With the pending rows brought up to date (commit 3073f2a), a second whole run on the same database with ``--record`` (build/signoff/teq2 of the clone) ended ``SIGNOFF OPEN teq (not signed off): 23 passed; open: rtl, slack, clocks, electrical``, and wrote its figures to runs/signoff.csv (setup_slack_ns -0.055414, hold_slack_ns -0.042969, die_area_um2 99,704, power_mw 93.41, synth_cells 49,105).

The project checks on the same database (``make checks``): SLVT 0 in the synthesized netlist, the routed DEF and the GDS; four-state reset 0 unknown of 14 control outputs on RTL and netlist; gated share 98.8% of 4,954 flops; idle power 8.7% at SS and 6.3% at TT; scan shift 15 of 16 chains, with chain 3 giving three wrong bits after 313, 314 and 316 shift edges (cause not found).

Not run or not applicable: antenna (the kit has no antenna rules, and the route stage's diode repair found no diode cell), lock (the clone was outside the project's own folder; ``signoff lock`` passes in the project), levels and frozen (one level, nothing frozen).
