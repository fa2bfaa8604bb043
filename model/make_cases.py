import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from channel import Channel, Decoder, Reader, random_bits  # noqa: E402
from teq_model import (  # noqa: E402
    CTRL_ADAPT_GAIN, CTRL_ADAPT_SKEW, CTRL_ADAPT_TAPS, CTRL_ENABLE, NUM_TAPS, SOFT_SYMBOL,
    InitRegisters, Mu, SectorInput, Teq, capture, clamp_passes, clamp_sector_len, full_rate_pass_cycles,
)

ADAPT_ALL = CTRL_ENABLE | CTRL_ADAPT_TAPS | CTRL_ADAPT_GAIN | CTRL_ADAPT_SKEW
MU_CASES = Mu(4, 4, 4)

# Spacing rules. PROGRAM_CYCLES leaves room for the register writes of a sector,
# RELOAD_CYCLES for the seven INIT writes of a reloading sector, and IDLE_CYCLES
# for the COEF reads after a sector of the adapt case. The settings case takes
# 300 cycles, because its bench run also changes MU, LLR_WATCHDOG and the INIT
# registers after every sector start and restores them before the next one.
PROGRAM_CYCLES = 100
RELOAD_CYCLES = 100
IDLE_CYCLES = 300
MARGIN = 50
SPACING_STEP = 10
WATCHDOG = 20000
NONE = 0xFFFFFFFF
TIMEOUT_WATCHDOG = 400
HELD_WATCHDOG = 300
HELD_CYCLES = 6 * HELD_WATCHDOG
COPY_WATCHDOG = 300

# Sector 0 of the discard case waits on the interlock while the decoder returns the
# 65,535 beats that the aborts before it left owed, so its limit is well above that.
DISCARD_WATCHDOG = 100000


def slow_pass_cycles(length):
    # eq_ready at half rate and a slow decoder
    return 2 * (length // 4) + 300


def late_pass_cycles(length):
    # full rate with a decoder that waits for the whole codeword
    return length // 4 + 400


@dataclass
class Plan:
    length: int
    passes: int = 2
    ctrl: int = ADAPT_ALL
    reload: bool = False
    init: InitRegisters = None   # written for a reloading sector
    run: int = None              # cycles of smp_valid, length/2 unless given
    spacing: int = None          # fixed spacing, else the smallest that the rules allow
    dropped: bool = False        # expected to be dropped
    settled: bool = False        # starts after every earlier sector has ended
    watchdog: int = WATCHDOG     # LLR_WATCHDOG in its setting copy
    stall: int = None            # LLR beats returned before the decoder pauses beyond the watchdog
    hold_beat: int = None        # first beat, counted over its passes, that waits while eq_ready is held low
    hold: int = 0                # cycles that eq_ready is held low


@dataclass
class Case:
    name: str
    seed: int
    mu: Mu
    plans: list
    channel: Channel = Channel()
    decoder: Decoder = Decoder()
    timings: tuple = (full_rate_pass_cycles, slow_pass_cycles)
    idle_after: bool = False
    program_cycles: int = PROGRAM_CYCLES
    inputs: list = field(default_factory=list)


# RULES

def problems(case, inputs, plans):
    found = []
    for k in range(1, len(inputs)):
        spacing = inputs[k].start - inputs[k - 1].start
        program = case.program_cycles + (RELOAD_CYCLES if inputs[k].reload else 0)
        if spacing <= inputs[k - 1].run or spacing < program:
            found.append(f"sector {k}: spacing {spacing}")

    kinds = None
    for timing in case.timings:
        result = capture(inputs, timing)
        outcomes = result.outcomes
        these = [o.kind for o in outcomes]
        if kinds is not None and these != kinds:
            found.append(f"outcome depends on timing: {these} against {kinds}")
        kinds = these
        if result.margin is not None and result.margin < MARGIN:
            found.append(f"slot release {result.margin} cycles from a sector start")
        for k, (plan, outcome) in enumerate(zip(plans, outcomes)):
            if (outcome.kind == "dropped") != plan.dropped:
                found.append(f"sector {k}: {outcome.kind}")
            if plan.settled and any(o.end is not None and o.end + MARGIN > inputs[k].start for o in outcomes[:k]):
                found.append(f"sector {k}: starts before the earlier sectors have ended")
        good = [o for o in outcomes if o.kind in ("good", "long")]
        for previous, outcome in zip(good, good[1:]):
            if case.idle_after and outcome.pass_starts[0] - previous.end < IDLE_CYCLES:
                found.append(f"sector {outcome.index}: no idle time before its pass 0")
    return found


# CASE BUILDING

def sample_runs(case):
    rng = np.random.default_rng(case.seed)
    runs = []
    for plan in case.plans:
        run = plan.length // 2 if plan.run is None else plan.run
        bits = random_bits(max(2 * run, plan.length), rng)
        samples = case.channel.read(bits, rng)
        runs.append((bits, run, tuple(s[:2 * run] for s in samples)))
    return runs


def build_inputs(case):
    runs = sample_runs(case)
    init = InitRegisters()
    inputs = []
    for k, (plan, (bits, run, samples)) in enumerate(zip(case.plans, runs)):
        if (plan.length, plan.passes) != (clamp_sector_len(plan.length), clamp_passes(plan.passes)):
            raise SystemExit(f"{case.name}: sector {k} has settings that the registers would clamp")
        if plan.init is not None:
            init = plan.init
        sector = SectorInput(0, samples, plan.length, plan.passes, plan.ctrl, plan.reload, init,
                             llr_stall=plan.stall, watchdog=plan.watchdog, hold_beat=plan.hold_beat, hold=plan.hold)
        previous = inputs[-1].start if inputs else 0
        if k == 0:
            candidates = [0]
        elif plan.spacing is not None:
            candidates = [plan.spacing]
        else:
            first = max(case.program_cycles, inputs[-1].run + 1)
            candidates = range(first, first + 200000, SPACING_STEP)
        for spacing in candidates:
            sector.start = previous + spacing
            found = problems(case, inputs + [sector], case.plans[:k + 1])
            if not found:
                break
        if found:
            raise SystemExit(f"{case.name}: " + "; ".join(found))
        inputs.append(sector)
    return inputs, [bits for bits, _, _ in runs]


def run_case(case):
    inputs, bits = build_inputs(case)
    case.inputs = inputs

    def decoder(index, pass_index, eq):
        rng = np.random.default_rng([case.seed, index, pass_index])
        return case.decoder.llrs(bits[index][:inputs[index].length], rng)

    model = Teq(mu=case.mu)
    return model.run(inputs, decoder), bits


# FILES

def write_hex(path, words, digits):
    with open(path, "w") as stream:
        stream.writelines(f"{w:0{digits}x}\n" for w in words)


def settings_words(case):
    words = [len(case.inputs), case.mu.word]
    previous = 0
    for k, sector in enumerate(case.inputs):
        spacing = sector.start - previous if k else 0
        previous = sector.start
        words += [spacing, sector.length, sector.passes, sector.ctrl, int(sector.reload)]
        words += list(sector.init.words(NUM_TAPS))
        words.append(sector.run)
    for sector in case.inputs:
        words += [sector.watchdog, NONE if sector.llr_stall is None else sector.llr_stall]
        words += [NONE if sector.hold_beat is None else sector.hold_beat, sector.hold]
    return words


def sample_words(case):
    words = []
    for sector in case.inputs:
        x_a, x_b = sector.samples
        for m in range(sector.run):
            words.append((int(x_a[2 * m]) & 63) | (int(x_a[2 * m + 1]) & 63) << 6
                         | (int(x_b[2 * m]) & 63) << 12 | (int(x_b[2 * m + 1]) & 63) << 18)
    return words


def write_case(case, result, folder):
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "settings.hex"), settings_words(case), 8)
    write_hex(os.path.join(folder, "samples.hex"), sample_words(case), 6)
    write_hex(os.path.join(folder, "eq.hex"), [word for word, _ in result.beats], 8)
    write_hex(os.path.join(folder, "tags.hex"), [tag for _, tag in result.beats], 2)
    write_hex(os.path.join(folder, "llr.hex"), result.llr_beats, 4)
    write_hex(os.path.join(folder, "coef.hex"), result.coef, 8)
    write_hex(os.path.join(folder, "counts.hex"), result.counts, 8)


# REPORT

def convergence(case, result, bits):
    """Per pass: coefficients in use and the error power against the soft reference."""
    returned = [(llr, bits[o.index][:len(llr)]) for o in result.outcomes for llr in o.llrs]
    if not returned:
        return
    soft = np.concatenate([[SOFT_SYMBOL[v] for v in llr] for llr, _ in returned])
    symbols = np.concatenate([2 * b - 1 for _, b in returned])
    scale = float(np.mean(soft * symbols))
    print(f"  soft symbol mean {scale:.2f}; eq error power is against {scale:.2f} x (1, 2, 1)")
    print("  sector pass  g_A  g_B   D_A     D_B     w_A                       w_B                     eq err  LMS e^2")
    for o in result.outcomes:
        if o.kind not in ("good", "long"):
            continue
        target = scale * np.convolve(2 * bits[o.index][:o.settings["length"]] - 1, [1, 2, 1])[:o.settings["length"]]
        for p, (eq, state, errors) in enumerate(zip(o.eq, o.states, o.errors)):
            power = float(np.mean((np.array(eq) - target) ** 2))
            lms = f"{np.mean(np.square(errors, dtype=float)):7.1f}" if errors else "      -"
            g_a, g_b = state.gains_in_use()
            print(f"  {o.index:6} {p:4}  {g_a:3}  {g_b:3}  0x{state.delay[0]:04x}  0x{state.delay[1]:04x}"
                  f"  {str(state.taps_in_use(0)):24}  {str(state.taps_in_use(1)):24}  {power:6.2f}  {lms}")


# CASES

# Tap bytes whose radix-4 Booth digits take every value that each digit position
# allows (digit 0 never reaches +2), so five sectors that rotate them over the taps
# select every row of every tap product.
BOOTH_TAPS = (0x28, 0x62, 0x9F, 0xD7, 0xFD)
BOOTH_GAINS = (0x1820, 0x2014, 0x141C, 0x1C18, 0x1024)
BOOTH_DELAYS = ((0x0000, 0xC600), (0x5A00, 0x1200), (0x9E00, 0xFE00), (0xE400, 0x6A00), (0x2C00, 0xB000))


def booth_init(sector):
    taps = [BOOTH_TAPS[(sector + position) % 5] for position in range(16)]
    packed = [sum(taps[4 * word + k] << 8 * k for k in range(4)) for word in range(4)]
    delay_a, delay_b = BOOTH_DELAYS[sector]
    return InitRegisters(gain=BOOTH_GAINS[sector], delay_a=delay_a, delay_b=delay_b, taps_a0=packed[0],
                         taps_a1=packed[1], taps_b0=packed[2], taps_b1=packed[3])


def cases():
    short_init = InitRegisters(gain=0x4440, delay_a=0x4400, delay_b=0x3A00, taps_a0=0xFE20, taps_b0=0x0122)
    odd_init = InitRegisters(gain=0x3C48, delay_a=0x3E00, delay_b=0x4600, taps_a0=0x01FF1E02, taps_a1=0x0000FF01,
                             taps_b0=0xFE0322FC, taps_b1=0x00000102)
    big_error = InitRegisters(gain=0x5430, delay_a=0x4000, delay_b=0x6400)

    return [
        Case("workload", 11, MU_CASES,
             [Plan(36800, reload=True, init=InitRegisters()),
              Plan(36800, spacing=18700),
              Plan(36800, spacing=18700)],
             timings=(full_rate_pass_cycles,)),
        Case("adapt", 12, Mu(4, 4, 4),
             [Plan(8000, passes=4, reload=True, init=big_error),
              Plan(6000, passes=4),
              Plan(6000, passes=4)],
             timings=(full_rate_pass_cycles, late_pass_cycles), idle_after=True),
        Case("settings", 13, Mu(5, 3, 4),
             [Plan(400, passes=2, reload=True, init=odd_init),
              Plan(1200, passes=3, ctrl=CTRL_ENABLE | CTRL_ADAPT_TAPS),
              Plan(36, passes=4, ctrl=CTRL_ENABLE | CTRL_ADAPT_GAIN, reload=True, init=short_init),
              Plan(4, passes=2, ctrl=CTRL_ENABLE | CTRL_ADAPT_SKEW),
              Plan(1200, passes=1),
              Plan(400, passes=4, ctrl=CTRL_ENABLE, reload=True, init=InitRegisters()),
              Plan(8, passes=3),
              Plan(36, passes=2, ctrl=CTRL_ENABLE | CTRL_ADAPT_TAPS | CTRL_ADAPT_SKEW),
              Plan(400, passes=2)]
             + [Plan(240, passes=1 + sector % 2, ctrl=CTRL_ENABLE, reload=True, init=booth_init(sector))
                for sector in range(5)]
             + [Plan(400, passes=3, reload=True, init=odd_init)],
             program_cycles=300),
        Case("short", 14, Mu(8, 8, 6),
             [Plan(240, reload=True, init=InitRegisters()),
              Plan(240, reload=True, init=short_init)]
             + [Plan(240) for _ in range(16)]),
        Case("passes", 15, Mu(4, 5, 2),
             [Plan(240, passes=1, reload=True, init=InitRegisters()),
              Plan(240, passes=4),
              Plan(400, passes=1),
              Plan(400, passes=4),
              Plan(240, passes=3),
              Plan(240, passes=4)]),
        Case("errors", 16, MU_CASES,
             [Plan(240, reload=True, init=InitRegisters()),
              Plan(240, run=50),
              Plan(240, run=200),
              Plan(4),
              Plan(240, settled=True),
              Plan(240, spacing=130),
              Plan(240, spacing=130, dropped=True),
              Plan(240),
              Plan(240, run=119),
              Plan(240, ctrl=ADAPT_ALL & ~CTRL_ENABLE),
              Plan(240)]),
        Case("timeout", 17, MU_CASES,
             [Plan(240, reload=True, init=InitRegisters(), watchdog=TIMEOUT_WATCHDOG),
              Plan(240, watchdog=TIMEOUT_WATCHDOG, stall=30),
              Plan(240, watchdog=TIMEOUT_WATCHDOG),
              Plan(240, passes=3, watchdog=TIMEOUT_WATCHDOG, stall=59),
              Plan(240, watchdog=TIMEOUT_WATCHDOG),
              Plan(240, passes=3, watchdog=TIMEOUT_WATCHDOG, stall=60 + 10),
              Plan(240, passes=3, watchdog=TIMEOUT_WATCHDOG)]),
        Case("held", 18, MU_CASES,
             [Plan(240, reload=True, init=InitRegisters(), watchdog=HELD_WATCHDOG, hold_beat=56, hold=HELD_CYCLES),
              Plan(240, passes=3, watchdog=HELD_WATCHDOG, hold_beat=60 + 56, hold=HELD_CYCLES),
              Plan(240, passes=3, watchdog=HELD_WATCHDOG, hold_beat=56, hold=HELD_CYCLES, stall=30),
              Plan(240, watchdog=HELD_WATCHDOG)]),
        Case("discard", 19, MU_CASES,
             [Plan(240, reload=True, init=InitRegisters(), watchdog=DISCARD_WATCHDOG)]),
        Case("copy", 20, MU_CASES,
             [Plan(240, reload=True, init=InitRegisters(), watchdog=COPY_WATCHDOG, stall=30),
              Plan(240)]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="tests/cases")
    parser.add_argument("--only", nargs="*", help="case names")
    args = parser.parse_args()

    for case in cases():
        if args.only and case.name not in args.only:
            continue
        result, bits = run_case(case)
        folder = os.path.join(args.folder, case.name)
        write_case(case, result, folder)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        kinds = " ".join(o.kind for o in result.outcomes)
        print(f"{case.name}: {len(case.inputs)} sectors ({kinds}), {len(result.beats)} beats, "
              f"{len(result.llr_beats)} LLR beats, last sample at cycle {case.inputs[-1].start + case.inputs[-1].run}, "
              f"{size} bytes")
        if any(sector.ctrl & ADAPT_ALL & ~CTRL_ENABLE for sector in case.inputs) and case.name in ("workload", "adapt"):
            convergence(case, result, bits)
    return 0


if __name__ == "__main__":
    sys.exit(main())
