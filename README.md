# Dushanbe-TEQ

Dushanbe-TEQ is the equalization and alignment engine of a two-reader HDD read channel. It captures each sector's 6-bit samples from two readers into one of two slots, and in every outer pass interpolates each reader to its adapted delay, scales it by its adapted gain and combines both in a two-input FIR to a (1, 2, 1) partial-response target, sending four 8-bit samples per cycle to the LDPC decoder. From the second pass on, the decoder's extrinsic LLRs give the reference for LMS adaptation of gain, delay and taps. It is one flat block, `teq`, on ASAP7 (RVT and LVT only) at 850 MHz, with 14 fakeram7_2048x39 macros, 4 FIR taps per reader and about 50,000 cells.

![placed teq](runs/teq_placed.png)

The picture is the placed block (run place-2): the 14 macros in seven facing pairs along the north edge, the datapath under the LLR pair in the middle, flops coloured by unit.

## Status

The design is **not signed off**. RTL, bench, model and the flow through placement are in place and pass their checks, and CI (`make ci`) passes from a clean checkout. The first clock tree, route and GDS (run backend-1) went through a whole `signoff run`, which failed on slack, clocks, routing, DRC, LVS and the RTL comparison; each miss stands in `signoff/pending` with its cause, and runs/backend-1.rst records the diagnosis. RTL freeze has not been declared. Figures come from the runs named in the last column (runs/README.rst lists them with their commits).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock | 850 MHz (1.176 ns) at SS, 35 ps setup uncertainty | placed with ideal clocks: WNS 0 ps. Routed: WNS -224 ps, TNS -34.7 ns. Current RTL after the clock tree: WNS -326 ps, TNS -15.3 ns, all worst paths on coarse-gate enables (not met) | place-3; backend-1; cts-2 |
| AXI clock | 425 MHz (2.352 ns) | routed setup met (worst +346 ps); hold at FF misses by up to 33 ps on AXI port registers | backend-1 |
| hold at FF | 8 ps uncertainty | routed: -54 ps, 194 endpoints (not met) | backend-1 |
| full-length pass | at most 9,300 cycles | 9,221 cycles (`FIGURE pass_cycles`, workload run) | signoff bench, 83a5a26 |
| bench | 12 runs pass | 12 of 12 on RTL, and on the synthesized and routed netlists from three random starts and all ones | signoff bench and gatesim, backend-1 |
| coverage | 90% lines and branches | 100% lines, 99.8% branches | signoff coverage, 83a5a26 |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control; the survivor is an equivalent counter enable whose proof was undecided | signoff mutants, 83a5a26 |
| size | about 50,000 cells | 49,916 cells at synthesis (with the macros) | synthesis at 7be0228 |
| SLVT instances | 0 | 0 in the synthesized and placed netlists | `make check-slvt`, place-2 |
| flops behind clock gates | at least 90% | 98.9% on the placed database (92.1% on the routed one, whose synthesis predates the reset folding) | `make check-gated`, place-2 and backend-1 |
| idle standard-cell power | at most 15% of full load | 9.5% at SS, 7.4% at TT on the routed database with its clock tree and extracted parasitics (clock network 1.0 of 1.4 mW idle at TT) | `make check-idle`, backend-1 |
| power | (no limit) | 93.4 mW on the workload at SS, macros counted at 3.5 mW each | signoff power, backend-1 |
| static IR drop | at most 3% per rail | 0.92% on VDD, 0.83% on VSS at SS, fed at the M9 pins | signoff ir, backend-1 |
| outline | aspect 1:1 to 2:1, 54% starting utilization | 384 x 262 um (1.47), 53.6% at synthesis | doc/floorplan.rst |

## Known weaknesses

- The LLR watchdog counts every cycle in which the interlock holds the next group back, as the specification states. If `eq_ready` stays low for longer than LLR_WATCHDOG cycles, the previous pass's last beats never reach the decoder and the next pass is aborted without a decoder fault.
- One control mutant survives: the enable of COUNT_TIMEOUT stuck at 1. With neither a clear nor an increment the counter loads its own value, so no input can show it; sign-off's proof of that was undecided.
- The kit's fakeram7_2048x39 model ORs each write into the old word. Our own simulations use a copy with a plain write, and sign-off corrects the model itself.
- The idle-power check drives the `clk` net with an ideal clock, because Verilator's SAIF misses the testbench's clock edges. Gated and buffered clocks are taken from the simulation.
- The first routed database was built from a synthesis that predates the reset folding; its figures are not yet those of the current RTL and scripts.

## Building

```
make            # platform, synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS
make place      # through detailed placement
make signoff    # the whole flow, then the sign-off command and the project checks
make ci         # what CI runs (the test command)
make cases      # regenerate the bench cases from the reference model
make picture    # layout picture of a database (PICTURE_DB=...)
```

`make ci` runs `signoff lock`, `signoff run signoff/teq.toml --only lock,design,bench,coverage,mutants`, the flow through placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the SLVT count, the floorplan and scan check, and `signoff run --early` on the placed database. It prints `N passed, N failed`.

Every stage restarts only when the content of its inputs changes, and each saves a database under `build/` (a link to a folder outside the checkout is fine).

## Tools

`signoff` (the installed sign-off command, required), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and Python 3 with NumPy for the model. The ASAP7 platform is built into `build/platform` from the installed kit by `scripts/make_platform.sh`, with the RVT and LVT libraries only.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `teq.sv` is the top |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `model/` | bit-accurate reference model, channel model, case generator |
| `tests/cases/` | generated bench cases; `tests/*.sv` harnesses of the project checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis script and the OpenROAD stages |
| `scripts/` | platform set-up, CI, and the project checks (see `scripts/README.md`) |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | runs table, run records and layout pictures |
