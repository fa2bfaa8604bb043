Release run 2: the closure flow to GDS
======================================

The RTL after the three post-freeze changes (commit e928366 and its two predecessors) and the closure flow, built by ``make gds`` from a clean clone with an empty build folder at 8 threads. The clone was taken at commit d6edc2c; the ECO stage's script was brought to commit 8b7681b before that stage started (the two fixes that closure-1.rst describes), and after the ECO was stopped the finish stage and its make rule were brought to commit 9d7b7b8, which starts finish from the routed database. No other stage's input changed. Pictures: teq_routed.png (layout), teq_congestion.png (global-route demand), both of this run.

Figures
-------

Setup at SS and hold at FF, func mode, in ps, from the flow's own timing (placement estimates up to global route, global-route parasitics there, extracted parasitics from the route stage on).

==============  =========  =========  =========  ======================================================
stage           setup WNS  setup TNS  hold WNS   other
==============  =========  =========  =========  ======================================================
synthesis       \-         \-         \-         50,880 cells, 5,936 um2 of standard cells
placement       0.0        0.0        \-         54,700 um2 with the macros, 56%; 86 gate groups on clk
clock tree      +0.1       0.0        +3.4       55,811 cells, 7,426 um2; 2,587 hold buffers in the first pass
global route    -0.7       -1.4       -0.9       no overflow; 269 more hold buffers
detailed route  -9.3       -29.4      -18.4      0 router markers after 7 iterations (136 minutes)
ECO             >= 0       0.0        >= +10     before its routing: 19 cells to LVT, 192 hold buffers; routing stopped (below)
final           -9.3       -29.4      -18.4      from the routed database: 56,096 cells, 7,451 um2, 56.2%
sign-off        -9.3       -29.4      -18.4      5 setup and 45 hold endpoints miss at their worst corner; 0 opens, shorts or rule markers
==============  =========  =========  =========  ======================================================

Clock tree
----------

From scripts/clock_report.tcl in the tree stage (placement estimates)::

    clock clk      registers  4788  insertion min  503.3 mean  559.5 max  713.7 ps  skew  210.4 ps  port registers   75, worst +111.9 ps (u_sample_reader.buffer_a[1][33]$_DFFE_PP_/CLK), 2 beyond 30 ps
    clock axi_clk  registers   284  insertion min  547.9 mean  556.9 max  565.1 ps  skew   17.2 ps
    macros      14  insertion min  500.8 max  558.3 ps,  -58.7 to   -1.2 ps from the clk mean

* The SRAM lines put ten macros inside the planned window (60 ps before the mean, give or take 25 ps) and four short of it: the LLR pair at -26 ps and the farthest sample pair at -13 ps. Both lines start from gates that the tree builder had already delayed, so a line cannot reach them earlier without a start above its gate.
* Hold repair after the tree met the 10 ps margin with 2,587 buffers where release-1 needed 4,576, and the cell count fell from 63,484 to 55,811. The worst hold before repair was -159.5 ps at a scan input (release-1: -194 ps at an SRAM address pin), and 1,438 endpoints missed hold (release-1: 3,543).
* ``u_sample_writer.valid_pipe[0][0]``, 101.6 ps late in release-1's sign-off, was brought from +72.0 ps to +3.5 ps by a buffer of its own on the tree's second level.
* Two of the sample reader's return-buffer registers now count as port registers and sit 112 ps late behind a clock gate; the stage does not move a register above its gate.
* Skew within ``clk`` grew to 210 ps (release-1: 143 ps at the same stage), set by the two registers above at the late end and by early leaves at 503 ps. It was not worked on in this run.

Route and ECO
-------------

Setup repair at global route took the design from the tree's +0.1 ps to -0.7 ps there, instead of release-1's -51.5 ps. Detailed routing lost 9 ps of setup (worst ``advance`` to ``u_sample_reader.g_pull[0].take_word``, -9.3 ps) and left hold misses of up to -18.4 ps on the crossings from ``clk`` into the AXI read data (``coef_taps_b[9]`` to ``s_axi_rdata[9]``), where the 30 ps of pin skew sits in the hold uncertainty.

The ECO stage read the routed database from disk and ran to the end::

    eco: round 0, 5 setup endpoints, 19 cells to LVT
    eco: round 1, 0 setup endpoints, 0 cells to LVT
    eco: round 0, 148 hold endpoints, 148 buffers
    eco: round 1, 40 hold endpoints, 40 buffers
    eco: round 2, 4 hold endpoints, 4 buffers
    eco: round 3, 0 hold endpoints, 0 buffers
    max displacement            2.8 u

The ECO's detailed routing did not route only the touched nets. Its track assignment took every net of the design (``Done with 231677 vertical wires ... and 156927 horizontal wires``, as in a first routing), over the wires that were still there::

    Completing 10% with 0 violations.
    Completing 20% with 347481 violations.
    Completing 30% with 511045 violations.

We stopped it there, 12 minutes in, and the finish stage was moved back to the routed database (commit 9d7b7b8), so the routed misses stand. The same track assignment of every net had shown in the try on rerun-1's database (closure-1.rst). Routing only the touched nets needs either guides for those nets alone or the router kept from the route stage's own session; neither was tried.

The final clock report on extracted parasitics::

    clock clk      registers  4788  insertion min  434.9 mean  513.3 max  660.9 ps  skew  225.9 ps  port registers   75, worst  +57.5 ps (u_sample_reader.buffer_a[1][33]$_DFFE_PP_/CLK), 18 beyond 30 ps
    macros      14  insertion min  434.8 max  483.4 ps,  -78.6 to  -29.9 ps from the clk mean
    crossings clk registers at 508.0 ps, axi_clk registers at 544.2 ps, difference +36.3 ps

Sign-off
--------

``signoff run signoff/teq.toml --record`` on this database, with the pending list brought up to date from a first run of rtl, electrical, slack and clocks alone (which found the rtl and electrical rows with nothing left to fail), ended::

    SIGNOFF OPEN teq (not signed off): 25 passed; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

* slack: setup at SS -9.27 ps (``advance`` to ``u_sample_reader.g_pull[1].take_word``, 5 endpoints, 29.4 ps in all); hold at FF -18.4 ps on 45 endpoints (``coef_delay_a[5]`` to ``s_axi_rdata[5]``, the ``clk`` to ``axi_clk`` read-data crossings with the 30 ps pin skew in their hold uncertainty), -11.1 ps at SS and -12.7 ps at TT from ``eq_ready`` to ``eq_valid``.
* clocks: clock-pin slew now passes; port skew fails on ``u_sample_reader.buffer_a[1][10]`` at 81.5 ps after the mean (58.8 allowed), 2 of 130 port registers.
* rtl passes (0 differences), electrical passes, LVS, DRC, routing and IR pass (0.83% on VDD, 0.97% on VSS), power 93.4 mW on the workload at SS, gatesim 24 of 24, bench 16 of 16 items, coverage, and mutants at 96.7% (29 of 30, one equivalent) and 95.0% control (19 of 20). The survivors are ``u_sample_reader.g_select[7].take_later`` stuck at 1 and ``u_sample_reader.group_index[12]`` stuck at 0; neither has its better test yet.

Project checks on the same database (``make checks``): SLVT 0 in the synthesized netlist (50,880 instances), the routed DEF and the GDS; four-state reset 0 unknown of 14 control outputs on RTL and netlist; gated share 98.9% of 5,072 flops; idle power 8.1% at SS and 5.7% at TT; scan shift 16 of 16 chains of 284 to 320 flops.

Views from this database (``make views`` in the project's build folder on a copy of the run's route folder): ``make check-views`` passed on all 16 views, and ``make compare-model`` found the Liberty models within 1.9 ps of the flat routed netlist with its SPEF at SS, TT and FF (tolerance 5 ps).
