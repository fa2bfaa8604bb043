Mutants run 1: the survivors of release-2
=========================================

Run release-2's mutants check left two survivors in the sample reader. We looked at what each one changes, added a directed run for the one that can be seen, and ran sign-off's function checks again on commit 7b936f3 with the RTL of release-2 unchanged::

    signoff run signoff/teq.toml -j 2 --only lock,design,bench,coverage,mutants

The run took 10 min 20 s at two cores (bench 391 s, coverage 392 s, mutants 618 s, partly in parallel). Lock was not applicable in the separate checkout that ran it, and ``signoff lock`` passes in the project's checkout, whose limits file is the same.

Group counter (control mutant 94)
---------------------------------

The mutant reads bit 12 of ``group_index`` as 0 on the arm that holds the number (Yosys's $mux, pin A), so every cycle in which no group enters clears it. In a stall with the number between 4,096 and 8,191 the pass loses 4,096 groups of its count and runs on past its last group. No run stalled the pipeline that late in a pass. The workload run keeps ``eq_ready`` high with a prompt decoder, the backpressure run's sectors have 60 groups, and the longest sector of the adapt run has 2,000.

The long_backpressure run plays workload sector 0 (36,800 bits, two passes) with ``eq_ready`` high 70% of the time and compares every beat, the coefficients and the counters. It also checks that each stretch of 1,024 beats takes more than 64 cycles beyond its beat count, which only a stall while those groups entered can cause, so the run keeps its point if the ready pattern changes. With ``eq_ready`` always high, that check failed for every stretch until the bench stopped at 12 errors (``pass 0: beats 4096 to 5119 taken in 1023 cycles, too few to show a stall``). The run takes 45,150 cycles, 0.48 s.

With bit 12 cut in a copy of the RTL, and with sign-off's own mutant 94, the run fails at the end of pass 0::

    ERROR cycle 31670 (37243.920 ns): beat 9199 (case workload beat 9199): expected data cacded05, sector 0 pass 0 final 0 last 1; got data cacded05, sector 0 pass 0 final 0 last 0
    BENCH FAIL long_backpressure: 12 errors

Select copy (mutant 0)
----------------------

Copy 7 of the later-take select stuck at 1 is equivalent, and no test can catch it. The design review's closure findings (C8) give the argument and the proof that backs it. Every run passes with the mutant applied by hand, and sign-off's proof stayed undecided in its time, so it stays a survivor.

Figures
-------

===============================  ===============================  ===============================
figure                           release-2                        mutants-1
===============================  ===============================  ===============================
mutants, all                     29 of 30 (96.7%), 1 equivalent   29 of 30 (96.7%), 1 equivalent
mutants, control                 19 of 20 (95.0%)                 20 of 20 (100%)
coverage, lines                  1,057 of 1,057                   1,057 of 1,057
coverage, branches               473 of 474 (99.8%)               473 of 474 (99.8%)
bench                            12 of 12, pass_cycles 9,221      12 of 12, pass_cycles 9,221
===============================  ===============================  ===============================

The new run sits in the directed bench, which counts for coverage and mutants but not at a release. By the design's own bench alone the control figure is still 95.0% (19 of 20), above its bar of 70%, and coverage is 100% of lines and 99.6% of branches as before. Gatesim was not run, since the directed bench does not enter it.
