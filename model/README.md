# Reference model

`teq_model.py` computes what Dushanbe-TEQ sends for a sequence of sectors: every equalized beat with its tags, the LLR beats that the decoder returns, the coefficient state after each sector and the counters and events at the end. It follows the arithmetic of the specification bit for bit, including the coefficient timing of the pass pipeline (group `h` uses the delay of `C_(h-10)`, the gain of `C_(h-8)` and the taps of `C_(h-7)`). Cycles at the ports are not modelled. Only the decision to drop a sector depends on time, and for that a pass is taken to last `L/4 + 60` cycles.

The model needs Python 3 and numpy.

```
python3 model/teq_model.py --check                  # hand-worked cases
python3 model/teq_model.py --replay tests/cases/*/  # recompute the case folders from their stimulus
python3 model/make_cases.py tests/cases             # write the case folders again
python3 model/teq_model.py --table                  # interpolator table of the specification's appendix
```

Sector numbers are start numbers: every start while CTRL.ENABLE is set takes the next number, dropped and short ones included, and a taken sector's beats carry its own. A watchdog abort is described per sector by `SectorInput.llr_stall`, the number of LLR beats the decoder returns for that sector (over its streams, in order) before it pauses for longer than LLR_WATCHDOG. `abort_point()` turns it into the aborted pass and its first group without LLRs, `g0 = ceil(9 floor(4K/9) / 4)` for `K` beats of the stream that pass reads. The aborted pass is sent whole, adapting only on groups before `g0`, and the sector gets no further pass. The decoder is still asked for the LLRs of an aborted pass with `eq_final` low, since it returns them and the block discards them, so the LLR beats of a case stay in order. The stalled pass is taken to last `LLR_WATCHDOG + 10` cycles longer (`SectorInput.watchdog`). `CaseResult.count_timeout` holds COUNT_TIMEOUT, which `counts` leaves out.

A hold of `eq_ready` is described by `SectorInput.hold_beat` and `SectorInput.hold`, the first beat that waits and the cycles that it waits. It adds `hold` cycles to the pass it falls in and aborts nothing. The watchdog counts only the cycles in which a pass waits for an LLR word while no beat of an earlier pass is in the output, and while a held beat waits, the count holds its value. A hold on the last beats of a pass therefore makes the next pass wait without being counted, and the decoder, which can answer only once it has the beats, is prompt after that.

`--check` and `--replay` exit with 1 on any mismatch. The case generator uses fixed seeds, so it writes the same files on every run, and it stops with an error when a case breaks a spacing rule (below).

## Channel and decoder

`channel.py` stands in for the front end and the decoder. Random bits drive a perpendicular readback channel with erf transitions (T50 of 1.8 bits), whose sampled bit response is close to the (1, 2, 1) target. Each reader has its own delay, gain and white noise (reader B is 0.3 samples late, noise is 1.5 LSB rms), and samples are rounded and clipped to 6 bits with a long run at 26. The pulse of bit `b` is centred on sample `b`, so the reset delay of 1.0 sample lines reader A up with the target.

The decoder stand-in does not decode. It returns, for every non-final pass, LLRs drawn from the known bits: `clip(round(5 a + N(0, 1.5)), -8, 7)` for a symbol `a` of +1 or -1. The soft symbols then average 12.9 instead of 16, and the equalizer adapts to that scale.

## Cases

| case | sectors | what it covers |
| --- | --- | --- |
| `workload` | 3 x 36,800 bits, 2 passes, 18,700 cycles apart | sustained full-rate traffic with adaptation, reload on the first sector; its sector 0 alone under random `eq_ready` in the long_backpressure run |
| `adapt` | 8,000, 6,000 and 6,000 bits, 4 passes | convergence from gains 25% low and 31% high, with reader B's delay starting at 1.5625 samples where about 0.7 aligns it, across the integer boundary at 1.0 |
| `settings` | 9 sectors of 4 to 1,200 bits | SECTOR_LEN, PASSES, enables, reloads and INIT values that change from sector to sector |
| `short` | 18 x 240 bits, 2 passes | backpressure, reset and register runs, sector numbers wrapping at 16 |
| `passes` | 240 and 400 bits | PASSES of 1, 3 and 4 |
| `errors` | 240 and 4 bits | a short run, a long run, the minimum length and a dropped sector, with start numbers |
| `timeout` | 7 x 240 bits, 2 and 3 passes | decoder pauses past LLR_WATCHDOG in three sectors' streams, aborting pass 1 of 2 and of 3 and pass 2 of 3, then returns every beat it owes |
| `held` | 4 x 240 bits, 2 and 3 passes, LLR_WATCHDOG 300 | `eq_ready` held low for 1,800 cycles on the last four beats of pass 0 and of pass 1 of 3, with no abort, then a hold followed by a decoder pause that aborts pass 1 of 3 at group 30 |
| `discard` | 240 bits, 2 passes, LLR_WATCHDOG 100,000 | the sector that the discard_limit run plays behind more than 65,535 owed LLR beats |
| `copy` | 2 x 240 bits | sector 0 filled with LLR_WATCHDOG 300 and its pass 1 aborted at group 30 across an AXI reset, then a plain sector |

Spacing is the smallest, in steps of 10 cycles, that meets these rules under two pass timings (full rate, and a pass of `L/2 + 300` cycles for half-rate `eq_ready`):

* at least 100 cycles between sector starts and one idle cycle between runs, for the register writes, and 100 more before a reloading sector, for the INIT writes (300 in `settings`, whose run also changes MU, LLR_WATCHDOG and INIT after every start)
* no slot released within 50 cycles of a sector start, and no sector dropped unless the case means it
* in `adapt`, at least 300 idle cycles after each sector for the COEF reads, with passes taking up to `L/4 + 400` cycles

`workload` is checked at full rate only, because its spacing is the minimum the specification allows.
