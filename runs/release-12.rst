Release run 12: the axi_clk port step from a clean clone
========================================================

Run release-12 is one ``make signoff`` in a fresh clone of commit c5933d9 on this machine, with the locked files beside it and an empty build folder, at 8 threads. It builds the ECO's ``axi_clk`` port step of commit 217069a from synthesis on, which run axi-1 had built from release-11's route database (runs/axi-1.rst). ``make checks`` ran on its own beside the sign-off command, since ``make signoff`` stops after a failed sign-off.

Stages
------

=================  ==========  =================  ========
stage              md5         same as            minutes
=================  ==========  =================  ========
synthesis netlist  d1fdb529    release-11         \-
placed database    29d53aed    release-11         \-
tree               c4d9bd00    release-11         11.1
global route       6dc0d573    release-11         5.4
route              88ff0042    release-11         57.6
ECO                a295bdbc    axi-1, axi-1b      27.4
hold stage         bfe9acfd    axi-1              23.4
final database     dd3f20ed    axi-1              4.5
=================  ==========  =================  ========

From the clone to GDS took 2 h 25 min. Every database is the same bytes as the run named beside it, so every figure of runs/axi-1.rst, which comes from those databases, holds for this run. The ECO and hold stages took 27.4 and 23.4 minutes with nothing else on the machine, against the 20 minutes aimed at for the ECO. A CI run shared the machine during synthesis and placement, and a trial of the tree stage at 4 threads during the first 14 minutes of detailed routing.

Sign-off
--------

The sign-off command, with the locked files beside the clone::

    ERROR lock         1 of 2 items passed, 0 s
            error run: there are two lists of open items, tb/pending and signoff/pending; keep one
    PASS  slack        36 of 36 items passed, 767 s
    PASS  clocks       16 of 16 items passed, 929 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF FAIL teq (not signed off): 28 passed; failed: lock; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, with axi-1's figures: setup +20.32 ps at SS, hold +10.00 ps at FF, and no port register beyond 30 ps of its mean (``axi_clk`` worst +25.2 ps, ``irq``).

Project checks
--------------

``make checks`` passed every check, with axi-1's figures: SLVT 0 in the netlist, DEF and GDS, four-state reset on the RTL and the synthesized netlist, 98.5% of 5,092 flops gated, exactly the 20 spare flops unclocked, idle power 8.2% at SS and 5.8% at TT, and 16 of 16 scan chains shifting.

Not run or unmet
----------------

The block is not signed off, because the lock check stops on the locked files' two lists of open items. ``signoff run --release`` and ``--record`` were not run, and the hand-off views were written from axi-1's final database, which is this run's bytes. The misses that signoff/pending lists stand as in axi-1.
