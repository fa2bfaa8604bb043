# Project checks

These scripts measure the targets that `signoff` does not judge. Each one prints one `PASS` or `FAIL` line with its figure and exits non-zero on failure, and the simulations keep their files under `build/checks/`. A check that cannot run (a missing tool, file or report line, a crash or a time-out) fails.

| script | command | input | pass rule |
| --- | --- | --- | --- |
| floorplan and scan | `make check-floorplan` (`scripts/check_floorplan.tcl`) | the placed database (`build/flow/placed.odb`) | aspect 1 to 2, utilization 45 to 70%, 14 macros in seven facing pairs along the north edge with 12 um channels and 2 um halos that no cell enters, ports on their edges and layers, no signal wire above M7, and every flop a scan flop with SE on `scan_en` on one of 16 chains (15 on clk, one on axi_clk), where a plain flop stands only as a spare (named `spare_*`, dont-touch, clock and data on a tie cell) |
| four-state reset | `scripts/four_state_reset.sh [NETLIST]` | the RTL of design.json, or a netlist (for example `build/flow/synth.v`), with the kit's cell and SRAM models | no control output (`eq_valid`, `eq_last`, `eq_final`, `eq_sector`, `eq_pass`, `llr_ready`, the AXI ready, valid and response outputs, `irq`) is X or Z at any of 264 clk cycles, from the ninth AXI cycle of reset on and after both resets end |
| clock-gated share | `DATABASE=build/flow/placed.odb openroad -no_init -no_splash -threads 3 -exit scripts/gated_share.tcl` | a placed or routed database | at least 90% of flops are clocked through buffers and inverters only from the GCLK of an ICG whose enable is not tied high |
| unclocked and unconstrained | `make check-setup` (`DATABASE=... [SPEF=...] openroad -no_init -no_splash -threads 3 -exit scripts/check_setup.tcl`) | a database with the spare cells (default `build/route/final.odb`), and its SPEF if given, which is read before `constraints/func.sdc` | the database holds 20 spare flops (`spare_*_flop`), and OpenSTA's `check_setup -verbose` lists exactly their 20 CLK pins as unclocked and nothing else; any other entry, a spare flop not listed, a section whose count differs from its entries, or a line outside a section fails |
| idle power | `scripts/idle_power.sh [DATABASE] [SPEF]` | a placed or routed database (default `build/flow/placed.odb`), and its SPEF when there is one, else parasitics estimated from placement | standard-cell power (total less macros) in the idle run is at most 15% of that in the workload run, at SS and at TT |
| scan shift | `scripts/scan_shift.sh [DATABASE or NETLIST] [CHAIN_LIST]` | the scan-stitched database (default `build/flow/placed.odb`) or its netlist, and the flow's chain list (default `build/flow/scan_chains.tsv`) | with `scan_en` and `test_mode` high, a pseudo-random pattern on each of the 16 `scan_in` bits comes out of its `scan_out` after exactly the listed chain length, inverted as the listing says, and the chains hold every scan flop of the netlist |
| cell counts | `DATABASE=build/route/final.odb openroad -no_init -no_splash -exit scripts/count_cells.tcl` | a database after the tree | prints the hold buffers that repair (`hold*`) and the ECO stage (`eco_hold_*`) inserted, and the cells that drive a clock net (gates and buffers) with the tree builder's dummy loads; it fails where no cell drives a clock net, as in a database before the tree |
| macro hold | `DATABASE=... SPEF=... [CORNER=fast] [PIN=...] openroad -no_init -no_splash -exit scripts/macro_hold.tcl` | a routed database and its SPEF | prints, at one corner, the worst hold slack over the SRAM macros' inputs and the number under 10 ps, once with `constraints/func.sdc` as read and once with the macros' check derate set to 1.0 (the typical model's bare hold time), each with the full path report of one pin (default `u_llr_store.u_sram_0.u_macro/addr_in[2]`) and its library hold time; it fails where no macro input or no hold path is found; a report, with no pass rule |
| boundary pins | `DATABASE=build/route/route.odb openroad -no_init -no_splash -exit scripts/boundary_pins.tcl` | a routed database | prints the nets whose kept wires end without extension on one of their own pins exactly at a worker boundary of the detailed router's first pass (7 gcells, offset 0), which stopped the ECO's router with DRT-1231; a report, with no pass rule |
| clock arrivals | `DB=... OUT=... [SPEF=... \| MODE=grt \| WIRE="R C"] [RC_FILE=...] openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl`, then `scripts/compare_arrivals.py A.tsv B.tsv` | a database after the tree, with its SPEF, its global-route estimate or a placement estimate (the clock wire at release 1.1's M5 values, or at WIRE's kohm/um and fF/um), and RC_FILE's layer and wire values in place of the flow's if given | writes the late SS arrival of every clk register; the comparison prints both lists' mean and skew, the mean, spread and range of their difference and their correlation, and fails where the two lists hold different registers; a report, with no pass rule |
| estimate against extraction | `DB=... OUT=NAME [MODE=placement] [RC_FILE=...] openroad -no_init -no_splash -exit scripts/estimate_spef.tcl`, `DATABASE=... OUT=... openroad -no_init -no_splash -exit scripts/clock_nets.tcl`, then `scripts/spef_ratio.py NAME_slow.spef EXTRACTED.spef CLOCK_NETS [LAYER_LENGTHS]` | a routed database and its SPEF; the estimate is the global-route one, or the placement one with MODE=placement, at the flow's values or RC_FILE's | prints the extracted over estimated capacitance and resistance of the clock nets and of the others, net by net, and the extracted resistance and capacitance per um of the clock nets over 50 um, which the tree stage's clock wire estimate uses; with the table of `scripts/layer_lengths.tcl` it prints the same ratios for the nets routed over 50 um. A placement estimate holds no clock net, which gets a line of its own. It fails on a file without units or nets, an unparsed line, or no clock net in the list; a report, with no pass rule |
| layer lengths | `DATABASE=... OUT=... openroad -no_init -no_splash -exit scripts/layer_lengths.tcl` | a routed database | writes, for every routed net that is not special, its wire length in um on each of M1 to M7, its vias on each of V1 to V6 and whether it is a clock net; it fails on wire above M7 or a database without a routed net |
| layer RC fit | `scripts/fit_layer_rc.py LAYER_LENGTHS EXTRACTED.spef SETRC.tcl PLACEMENT_slow.spef OUT.tcl` | the table of `scripts/layer_lengths.tcl` and the SPEF of the same routed database, the platform's `setRC.tcl`, and that database's placement estimate from `scripts/estimate_spef.tcl` with MODE=placement and no RC_FILE | fits by non-negative least squares over the signal nets the capacitance and resistance per um of each layer and the resistance of each via layer, keeping the platform's values where a layer holds under 1,000 um of wire or a via layer under 500 vias, and scales the signal wire of the placement estimate so that it matches extraction on the nets routed over 50 um; prints the fit's ratio and per-net spread and the clock nets' own values, and writes `set_layer_rc` and `set_wire_rc -signal` lines (kohm/um, fF/um, kohm a via) to OUT.tcl. It fails on an unparsed line, a routed net missing from the SPEF, or a layer without platform values; a report, with no pass rule |
| hand-off views | `scripts/check_views.sh [VIEWS_DIR]` (`make check-views`) | the views that `make views` writes (default `build/views`) | all 16 files are there; OpenROAD reads the LEF (die size, every port's pin on its edge and layer, VDD and VSS on M9 only, M1 to M7 obstructed over the outline) and the six Liberty models (setup and hold on every input, clock-to-output on every output, except the ports that the integration notes list, and capacitance on both clock pins), and links the netlist (14 macros, every standard cell's supply connected, every flop of the scan chain list present); KLayout reads the GDS (top `teq`, 14 empty fakeram7_2048x39 by name, no other empty cell); sta reads each SPEF with every driver annotated and each mode's SDC; no warning beyond the three that the script names |
| model against netlist | `scripts/compare_model.sh [VIEWS_DIR]` (`make compare-model`) | the same views | at SS, TT and FF, the wrapper `teq_wrapper` timed once with the Liberty models and once with the netlist and its SPEF, under `constraints/func.sdc`, gives every port's setup and hold slack (inputs) and latest and earliest arrival (outputs) within 5 ps; it also prints the clk and axi_clk pin skew that the crossings allow |

## Four-state reset

The testbench `tests/four_state_tb.sv` holds both resets low for 12 AXI cycles with every input at a known value (valids low, readies high, `scan_en` and `test_mode` low), checks the control outputs at each clk falling edge from the ninth AXI cycle on, and goes on for 256 cycles after both resets rise together. Data outputs that no valid qualifies (`eq_data`, `s_axi_rdata`, `scan_out`) are counted but not judged.

Icarus cannot read the kit's models as they stand, so `scripts/kit_models.py` writes copies into the work folder: specify blocks go, the `delayed_*` nets that `$setuphold` would drive are tied to their pins, and the RVT models also serve the LVT cell names. Physical-only cells get empty modules.

Note that the RTL run is optimistic about clock gates: a gate whose enable is X gives X edges, which RTL flops treat as edges. The netlist run, where the ICG latch and flop UDPs stay X, is the stricter one.

## Idle power

The netlist is written from the database and simulated with Verilator on cell models that Yosys builds from the typical Liberty, with our own models for the ICG (which `read_liberty` leaves out) and for the SRAM (the kit's model ORs each write into the old word). The testbench `tb/teq_tb.sv` runs under `tests/power_window.sv`, which records SAIF from one clk cycle to another. The windows are clk cycles 2,000 to 12,000 of the idle run (`+test=idle`) and 30,000 to 40,000 of the workload run (`+test=workload`). Verilator counts SAIF time from zero whenever dumping starts, so each window is the difference of two runs that start dumping one cycle before it and stop at its two ends. The bench must report no error up to the end of each window.

`scripts/idle_activity.py` turns the net activity of each window into pin activity for every cell of the netlist. The trace of the testbench's `clk` misses its falling edges, so the `clk` net is given the ideal clock of the window. The workload window must show `eq_valid` high in at least 90% of its cycles, and at least 95% of pins must be annotated. `scripts/idle_power.tcl` then reports power at SS and TT. A whole run takes about 11 minutes, of which the Verilator build takes 7.

## Hand-off views

`scripts/make_platform.sh` is the technology set-up that goes with the views. Before it links anything it checks every kit file by name and by content (Liberty cells and library names, LEF macros, GDS structure names, Verilog modules), and it builds nothing if an SLVT or SRAM-Vt library or cell would enter. A second argument replaces its own selection with a list of kit files, one path a line.

`scripts/derate_model.py` finishes each model that `flow/views.tcl` writes with `write_timing_model`: it puts in the setup and hold values found again with the derates, writes the twin with the earliest clock-to-output (`teq_CORNER_min.lib`, for `read_liberty -min`), makes VDD and VSS supply pins, and marks with a comment every pin whose arcs reach an SRAM.

In `scripts/compare_model.sh` the netlist side reads the block's SDC as it is, so its port delays count from the clock at the register nearest the mean arrival. The model has no registers, so there the same delays count from the clock port, shifted by that register's late (maximum) and early (minimum) arrival as the netlist side measured it. Both sides therefore launch and capture at the same times, and every difference is the model's. The netlist side reads the SPEF that `scripts/instance_spef.py` writes, with the inner names under `u_teq` and the port nets under their own names: with `read_spef -path u_teq`, sta leaves every net that crosses into the block partly unannotated, which made the clock 32 ps early at SS on global-route parasitics.

