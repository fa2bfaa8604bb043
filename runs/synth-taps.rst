First synthesis and NUM_TAPS
============================

The RTL at commit 8df365e was synthesized three times with the project's ORFS synthesis (flow/config.mk and flow/synth.tcl, LVT and RVT at the SS corner, one thread each), changing only ``NUM_TAPS`` on the top (``VERILOG_TOP_PARAMS``). Cell counts include the 14 macros, tie cells and ABC's buffers. Area is from Yosys's ``stat`` with the Liberty areas.

========  ======  =============  =====================  =====
NUM_TAPS  cells   area (um2)     standard cells (um2)   flops
========  ======  =============  =====================  =====
4         49,387  53,093         5,675                  4,700
5         53,334  53,586         6,168                  4,834
6         59,627  54,339         6,921                  4,968
========  ======  =============  =====================  =====

Each tap per reader costs about 4,000 to 6,000 cells, mostly Booth rows in the FIR and tap gradients in the LMS. Four taps come nearest the planned 50,000 cells, so ``NUM_TAPS`` is 4 from here on, which the specification accepts with throughput unchanged. The reference model was switched to 4 taps and the bench cases regenerated. At 4 taps the model's adaptation case still converges (eq error power falls from 191 in pass 0 to 28 in pass 1 and 9.2 in pass 2, in the model's own report).

The 73 clock gates were inferred by the synthesis script. The 8 and 6 tap counts were not tried, since they only move further from the target.
