Integration notes
=================

``teq`` is one hard block with 14 fakeram7_2048x39 macros inside. It is delivered as routed GDS, a LEF abstract, a Liberty timing model for each corner, the final netlist, SPEF, the SDC of each mode and the technology set-up script, all written into ``build/views`` by ``make views``. These notes list what the SoC must provide around the block and how the views are read.

The tables of clock offsets, port slack, model agreement and crossings, and the power figures, come from the final database of run axi-1 (runs/axi-1.rst: release-11's route database, from one ``make signoff`` in a clean clone of commit a6ace64 with the SRAM hold derate, taken through the ECO of commit 217069a, the hold and finish stages), with ``make views``, ``make check-views`` and ``make compare-model`` run on it, and from sign-off on the same database. Release 1.3 (run release-13) built the same final database from a clean clone, and its views hold the same Liberty models, LEF and netlist byte for byte. Releases 1.1 and 1.2 have their own figures in these notes at their tags. The figures that explain the model's derates and its earliest tables, and the raw model's error, were measured on run rerun-1 (commit 15be65f) and were not measured again.

Hand-off views
--------------

==========================  ======================================================================  =====================
file                        contents                                                                read by
==========================  ======================================================================  =====================
``teq.gds``                 the routed block; the 14 macros are empty cells named                   KLayout, DRC and LVS
                            ``fakeram7_2048x39``, since the kit ships no SRAM layout
``teq.lef``                 abstract: outline, signal pins, VDD and VSS on M9, obstructions          place and route
``teq_CORNER.lib``          timing model of the corner (``ss``, ``tt``, ``ff``), latest              STA, maximum delays
                            clock-to-output
``teq_CORNER_min.lib``      the same model with the earliest clock-to-output                        STA, minimum delays
``teq.v``                   final netlist with supply connections, as LVS traces it; taps, fill     STA, LVS, simulation
                            and decap are left out
``teq_CORNER.spef``         extracted parasitics of the routed block                                STA
``teq_MODE.sdc``            the block's constraints of the mode (``func``, ``shift``), resolved     STA of the block
                            on the routed block
``teq_scan_chains.tsv``     every scan flop with its chain, position and inversion                  test
``make_platform.sh``        builds the ASAP7 platform with the RVT and LVT libraries only            set-up
==========================  ======================================================================  =====================

``make check-views`` reads every view with the tool that uses it and prints one line per view. The kit has one set of extraction rules, so the three SPEF files hold one extraction. The SDC files name the block's own ports and registers (each port budget against the clock pin of a named register), so they serve the block alone, or flat timing with the block's instance as the current design. They carry 10% on the macros' delays and on their setup and hold checks, because the SRAM Liberty is typical only, so timing inside the block at the macros is an estimate.

Reading the views
-----------------

With the abstract and the models, for example at SS::

    read_lef asap7_tech_1x_201209.lef
    read_lef asap7sc7p5t_28_R_1x_220121a.lef
    read_lef asap7sc7p5t_28_L_1x_220121a.lef
    read_lef teq.lef
    read_liberty -max teq_ss.lib
    read_liberty -min teq_ss_min.lib

Flat, with the netlist and its parasitics under the SoC's instance ``u_teq``::

    read_liberty <the kit's RVT and LVT libraries of the corner>
    read_liberty fakeram7_2048x39.lib
    read_verilog teq.v
    read_verilog soc.v
    link_design soc
    read_spef -path u_teq teq_ss.spef

In OpenSTA, ``read_spef -path`` finds no driver for a net that crosses into the block and leaves it partly unannotated (222 port nets on global-route parasitics, where the clock then arrived 32 ps early at SS). Where the block's ports are wired to SoC nets of the same names, ``scripts/instance_spef.py teq_ss.spef u_teq OUT`` writes the SPEF with the inner names under the instance, to be read at the top without ``-path``, as ``make compare-model`` does.

The kit's SRAM Liberty has no supply pins, so linking ``teq.v`` warns once for VDD and once for VSS of each macro (28 warnings, STA-0201). The library files and LEFs come from the platform that ``make_platform.sh`` builds from the installed kit (``make_platform.sh OUT``). It refuses to build if any SLVT or SRAM-Vt library or cell would enter.

The GDS references the macros by name and holds nothing for them. The SoC's stream-out must merge the SRAM layout under the name ``fakeram7_2048x39``, or leave it a black box as the block's own DRC and LVS do.

Abstract
--------

* Outline 382.3 by 260.8 um, class BLOCK, origin at the lower left.
* Signal pins on the die edge: the sample input on the west edge and the equalized output and LLR return on the east edge, all on M4 between 4 and 90 um; clocks, resets, AXI4-Lite, ``irq`` and test on the south edge on M5.
* VDD and VSS on M9 as the grid draws them: 18 straps of each, 1.6 um wide, running the height of the core.
* Obstructions: the whole outline on M1 to M7, and the M8 supply straps as drawn. M9 carries only the pins.

Timing model
------------

Each corner's model was written in a session with only that corner's libraries loaded, from the functional SDC without ``set_driving_cell``, so no driver delay is counted into its arcs. The input slews are those that the constraints' driving cell (BUFx2_ASAP7_75t_R) gives at each port.

* Every input has setup and hold against its clock, every output has clock-to-output, and ``clk`` and ``axi_clk`` carry their pin capacitance and the clock tree's insertion delay (``min_clock_tree_path``, ``max_clock_tree_path``).
* Without arcs by design: ``scan_en`` and ``test_mode``, which both modes hold constant; ``s_axi_awprot``, ``s_axi_arprot`` and bits 1:0 of both addresses, which the register file ignores; ``s_axi_bresp`` and ``s_axi_rresp``, which are always OKAY.
* Setup and hold carry the block's own derates (5% early and late). ``write_timing_model`` sets derates aside, so these values were found again with them, which added 37 to 58 ps at SS, 27 to 42 ps at TT and 21 to 32 ps at FF.
* Clock-to-output tables are underated and take the SoC's cell derate, which the block's constraints set to 5%.
* The earliest clock-to-output comes sooner than the latest by more than the derates, because the kit's pin capacitances are smaller at the minimum. OpenSTA uses only the first of two arcs between the same pins, so the earliest tables are in a second file per corner, to be read with ``read_liberty -min``. A model read alone gives earliest output arrivals that are late by that spread, 18 to 38 ps at SS, 12 to 26 ps at TT and 9 to 18 ps at FF.
* No arc reaches an SRAM at any corner, since every port is registered inside the block, so none rests on the typical-only SRAM model. ``make views`` would mark a pin whose arcs reach one with an estimate comment in the Liberty.

The block's port budgets count from the mean clock arrival at its registers, which the SDC takes as the clock pin of the register nearest that mean (``-reference_pin``). The model has no registers, so with the model the SoC counts the budgets from the clock pin plus that register's arrival:

======  ==============  ===============  ==================  ===================
corner  ``clk`` late    ``clk`` early    ``axi_clk`` late    ``axi_clk`` early
======  ==============  ===============  ==================  ===================
SS      710.6 ps        620.4 ps         712.5 ps            626.9 ps
TT      520.8 ps        455.5 ps         528.2 ps            465.9 ps
FF      412.9 ps        363.3 ps         423.9 ps            375.1 ps
======  ==============  ===============  ==================  ===================

These count from the clock edge at the input of the driving cell that the constraints put on each clock port, and include the 5% derates (late for maximum delays, early for minimum delays).

The model was checked against the flat routed netlist (``make compare-model``). A wrapper holds the block as one instance with every port wired out, and is timed once with the models and once with ``teq.v`` and its SPEF, under the clocks, port delays, loads, drivers and derates of ``constraints/func.sdc``. For inputs the setup and hold slack are compared, whose difference is that of the required times, since both sides launch at the same time; for outputs the latest and earliest arrival at the pin. The tolerance, set before the first run, is 5 ps on every figure of every port, below the 8 ps hold uncertainty. Every figure agreed within it: the largest difference was 2.3 ps at SS, 1.7 ps at TT and 1.4 ps at FF. The model as ``write_timing_model`` writes it, without the derated checks and the earliest tables, failed the same comparison by up to 56.2 ps at SS, on 340 figures.

Worst figure of each interface at SS (ps; inputs: setup and hold slack, outputs: latest and earliest arrival at the pin):

===================  ===  =====  ========================  ======  =========================  ======  ==================
interface            dir  ports  setup or latest, netlist  model   hold or earliest, netlist  model   largest difference
===================  ===  =====  ========================  ======  =========================  ======  ==================
sample input         in   25     218.5                     220.7   102.8                      102.8   +2.3
equalized output     in   1      65.5                      67.7    58.0                       57.5    +2.2
equalized output     out  41     959.5                     960.2   775.6                      777.6   +2.0
LLR return           in   17     88.4                      90.5    29.5                       29.6    +2.1
LLR return           out  1      1107.3                    1108.0  977.2                      979.2   +2.0
AXI                  in   71     941.3                     942.3   77.4                       78.2    +1.0
AXI                  out  42     961.6                     961.3   746.5                      747.2   +0.8
resets               in   2      256.8                     259.0   61.9                       62.8    +2.2
scan (func budgets)  in   16     241.6                     243.8   27.8                       28.2    +2.2
scan (func budgets)  out  16     1098.3                    1098.9  785.3                      786.1   +2.1
===================  ===  =====  ========================  ======  =========================  ======  ==================

The same at FF:

===================  ===  =====  ========================  ======  =========================  ======  ==================
interface            dir  ports  setup or latest, netlist  model   hold or earliest, netlist  model   largest difference
===================  ===  =====  ========================  ======  =========================  ======  ==================
sample input         in   25     425.3                     426.5   21.5                       20.9    +1.2
equalized output     in   1      308.1                     309.3   13.9                       13.4    +1.2
equalized output     out  41     540.2                     540.6   433.3                      434.2   +0.9
LLR return           in   17     293.3                     294.3   18.6                       18.4    +1.1
LLR return           out  1      641.0                     641.7   563.5                      564.6   +1.1
AXI                  in   71     1167.1                    1167.5  19.6                       19.9    +0.5
AXI                  out  42     550.3                     550.0   434.4                      434.4   -0.7
resets               in   2      453.1                     454.4   14.1                       14.4    +1.4
scan (func budgets)  in   16     403.2                     404.4   10.8                       10.9    +1.2
scan (func budgets)  out  16     632.4                     632.7   443.0                      443.9   +0.9
===================  ===  =====  ========================  ======  =========================  ======  ==================

The netlist columns are also the slack that the routed block leaves within its port budgets. Every input meets setup and hold at every corner. The least hold slack is 10.8 ps at FF and 18.1 ps at TT, both on the scan inputs under the functional budgets.

Clocks
------

* ``clk`` runs at 850 MHz (1.176 ns), the sample rate divided by two.
* ``axi_clk`` must be ``clk`` divided by two, with its rising edges aligned to rising edges of ``clk``. Every path between the two domains is timed in one ``clk`` cycle and there is no synchronizer, so the divider must sit close to the block's clock root and the two insertion delays must be balanced at the SoC level.
* At the block's pins the rising edges of ``clk`` and ``axi_clk`` must lie within 30 ps of each other, either way round, at every corner. The constraints add these 30 ps to the setup and hold uncertainty of every path between the two clocks (65 ps setup, 38 ps hold), so the block is timed for any pin skew up to that figure and no further. An ``axi_clk`` that is asynchronous to ``clk`` is not supported.
* In scan shift both clocks run at 100 MHz.

The register-to-register crossings of the routed block have this slack with the 30 ps already counted, so the pin skew that each corner allows is 30 ps plus the smaller of the two slacks that a skew that way eats into:

======  ====================  ===================  ====================  ===================  =======================  ========================
corner  clk to axi_clk setup  clk to axi_clk hold  axi_clk to clk setup  axi_clk to clk hold  axi_clk late by at most  axi_clk early by at most
======  ====================  ===================  ====================  ===================  =======================  ========================
SS      448.6                 93.5                 78.1                  47.0                 108.1                    77.0
TT      671.6                 43.9                 397.5                 27.6                 73.9                     57.6
FF      794.6                 14.7                 578.0                 12.3                 44.7                     42.3
======  ====================  ===================  ====================  ===================  =======================  ========================

A late ``axi_clk`` eats into the hold of core-to-AXI paths and the setup of AXI-to-core paths, an early one into the other two. The routed block gives the SoC its 30 ps at every corner. The least margin is at FF, where ``axi_clk`` may be early by 42.3 ps before the AXI-to-core paths miss hold, and late by 44.7 ps before the core-to-AXI paths miss hold.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and synchronous: the SoC's reset controller must release each one on a rising edge of its own clock, meeting the input budget (530 ps for ``rst_n``, 940 ps for ``axi_rst_n``). Each reset must stay low for at least 8 cycles of its clock, and either may be applied alone:

=============  ==========================================================  ================================================
reset alone    clears or stops                                             keeps
=============  ==========================================================  ================================================
``rst_n``      both slots, the pass in flight, status, events, counters,   configuration; the register file serves
               the pipeline, the coefficient state (to the INIT            AXI-domain addresses, and holds ``awready``,
               registers' values) and the LLR return count; holds          ``wready`` and ``arready`` low for core-domain
               ``eq_valid`` and ``llr_ready`` low and ignores samples      addresses until the reset has ended
``axi_rst_n``  configuration (to reset values, so CTRL.ENABLE clears);     the sectors already taken, which finish with
               holds ``awready``, ``wready``, ``arready``, ``bvalid``,     their own setting copies; the core then takes
               ``rvalid`` and ``irq`` low                                  no new sector until ENABLE is set again
=============  ==========================================================  ================================================

An access in the first cycle after either reset ends is served normally. The decoder's LLR return side must be reset together with ``rst_n``, so that no beat of a dropped pass is returned after a core reset.

Decoder
-------

* The decoder takes beats on ``eq_valid``/``eq_ready``. Beat ``h`` of a pass holds equalized samples ``4h`` to ``4h+3``, and the pass's last beat carries ``eq_last``.
* For every pass whose beats carry ``eq_final`` low, the decoder returns ``L/4`` LLR beats in the order of the equalized beats, beat ``h`` holding the LLRs of samples ``4h`` to ``4h+3``. It returns none for a pass with ``eq_final`` high.
* For full throughput the decoder returns LLR beat ``h`` within 9,200 cycles of taking equalized beat ``h``. A decoder that waits for a whole codeword before returning meets this.
* A pass that waits on the LLR interlock for longer than LLR_WATCHDOG cycles is aborted and flagged (TIMEOUT). The block then takes and discards every beat still owed for that sector, so a decoder that is only late stays in step without help.
* A decoder that loses beats, returning fewer than it owes, must be reset together with a core reset of the block. The block cannot tell which beats are missing, and without the reset every later sector would get LLRs of the wrong sector.

Sector timing
-------------

Sectors of up to 36,800 bits must start at least 18,700 cycles apart, which preamble and gap provide. With two passes per sector, one sector is iterated while the next one fills. More than two passes per sector, or a slower decoder, reduces throughput, and a sector that starts while both slots are busy is dropped and counted.

Ports and timing budgets
------------------------

===================  =====  ===========================  =========================
interface            edge   budget                       clock
===================  =====  ===========================  =========================
sample input         west   input 530 ps                 ``clk``
equalized output     east   input and output 590 ps      ``clk``
LLR return           east   input and output 590 ps      ``clk``
AXI4-Lite, ``irq``   south  input and output 940 ps      ``axi_clk``
resets               south  530 ps ``rst_n``,            own clock
                            940 ps ``axi_rst_n``
test                 south  2.5 ns each way at 100 MHz   both, shift mode
===================  =====  ===========================  =========================

Budgets count from the mean clock arrival at the block's registers. Every port is registered inside the block behind one port buffer, except ``eq_ready``, ``s_axi_rready`` and ``s_axi_bready``, which pass through one gate level to their output register's load enable. The slack that the routed block leaves within these budgets is in the comparison table above (netlist columns).

Power
-----

The block's supply pins are VDD and VSS on M9, and M8 and M9 carry power only. The SoC feeds the block at those pins.

Its static IR drop is held to 3% of the supply at SS (18.9 mV of 0.63 V), with every macro counted at 3.5 mW. Sign-off measured 1.08% on VDD (6.8 mV) and 1.24% on VSS (7.8 mV) in run axi-1, fed at the M9 pins, so the block uses a little over a third of the limit on each rail. In a hierarchy the limit is shared between the levels, since their drops add. For the total from the bumps to the cells to stay within 3%, the SoC's grid down to the block's pins may drop at most 1.92% (12.1 mV) on VDD and 1.76% (11.1 mV) on VSS. The block drew 94.0 mW on the workload at SS in the same run. Both figures are estimates, since the macros' power is the 3.5 mW each that the specification counts, not a model of their own.

Test
----

Full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``. During shift ``scan_en`` and ``test_mode`` are high. ``test_mode`` keeps every macro disabled, so the stores are left as they were. Chain lengths and inversions are listed in ``teq_scan_chains.tsv`` beside the netlist.
