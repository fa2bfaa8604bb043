Integration notes
=================

``teq`` is one hard block with 14 fakeram7_2048x39 macros inside. It is delivered as routed GDS, LEF, a Liberty timing model, the final netlist, SPEF and the SDC of each mode, all built by ``make views``. This note lists what the SoC must provide around it.

Clocks
------

* ``clk`` runs at 850 MHz (1.176 ns), the sample rate divided by two.
* ``axi_clk`` must be ``clk`` divided by two, with its rising edges aligned to rising edges of ``clk``. Every path between the two domains is timed in one ``clk`` cycle and there is no synchronizer, so the divider must sit close to the block's clock root and the two insertion delays must be balanced at the SoC level.
* At the block's pins the rising edges of ``clk`` and ``axi_clk`` must lie within 30 ps of each other, either way round, at every corner. The constraints add these 30 ps to the setup and hold uncertainty of every path between the two clocks (65 ps setup, 38 ps hold), so the block closes for any pin skew up to that figure and no further. An ``axi_clk`` that is asynchronous to ``clk`` is not supported.
* In scan shift both clocks run at 100 MHz.

Resets
------

* ``rst_n`` and ``axi_rst_n`` are active low and synchronous: the SoC's reset controller must release each one on a rising edge of its own clock, meeting the input budget (530 ps for ``rst_n``, 940 ps for ``axi_rst_n``).
* Each reset must stay low for at least 8 cycles of its clock.
* Either reset may be applied alone. The behaviour of each is given in the specification, section Clocks and resets.
* The decoder's LLR return side must be reset together with ``rst_n``, so that no beat of a dropped pass is returned after a core reset.

Decoder
-------

* The decoder takes beats on ``eq_valid``/``eq_ready`` and returns ``L/4`` LLR beats for every pass whose beats carry ``eq_final`` low, in the order of the equalized beats, and none for a pass with ``eq_final`` high.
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
test                 south  2.5 ns each way at 100 MHz   both, shift mode
===================  =====  ===========================  =========================

Budgets count from the mean clock arrival at the block's registers. Every port is registered inside the block behind one port buffer, except ``eq_ready``, ``s_axi_rready`` and ``s_axi_bready``, which pass through one gate level to their output register's load enable.

Power
-----

The block's supply pins are on M9, and M8 and M9 carry power only. Its static IR drop is held to 3% of the supply at SS with every macro counted at 3.5 mW. The SoC's own grid drop adds to this figure, so the SoC budget must leave room for it.

Test
----

Full scan with 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``. During shift ``scan_en`` and ``test_mode`` are high. ``test_mode`` keeps every macro disabled, so the stores are left as they were. Chain lengths and inversions are listed with the final netlist.
