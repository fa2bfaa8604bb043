import argparse
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from interp_table import TABLE, write_rst  # noqa: E402

NUM_TAPS = 4
MAX_TAPS = 8
MAX_SECTOR_LEN = 36800
MAX_PASSES = 4

CTRL_ENABLE = 1 << 0
CTRL_ADAPT_TAPS = 1 << 1
CTRL_ADAPT_GAIN = 1 << 2
CTRL_ADAPT_SKEW = 1 << 3
CTRL_PARITY_INVERT = 1 << 8

EVENT_DONE = 1 << 0
EVENT_DROPPED = 1 << 1
EVENT_SHORT = 1 << 2
EVENT_TIMEOUT = 1 << 3
EVENT_PARITY = 1 << 4
EVENT_LONG = 1 << 5

SOFT_SYMBOL = {
    -8: -15, -7: -15, -6: -14, -5: -14, -4: -12, -3: -10, -2: -7, -1: -4,
    0: 0, 1: 4, 2: 7, 3: 10, 4: 12, 5: 14, 6: 14, 7: 15,
}


# ARITHMETIC

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clampu(value, bits):
    return max(0, min((1 << bits) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# REGISTERS

def clamp_sector_len(value):
    value &= 0xFFFF
    return min(max(value, 4), MAX_SECTOR_LEN) & ~3


def clamp_passes(value):
    return min(max(value & 7, 1), MAX_PASSES)


@dataclass(frozen=True)
class Mu:
    taps: int = 8
    gain: int = 8
    skew: int = 6

    @property
    def word(self):
        return self.taps | self.gain << 8 | self.skew << 16

    @classmethod
    def from_word(cls, word):
        return cls(word & 15, word >> 8 & 15, word >> 16 & 15)


@dataclass(frozen=True)
class InitRegisters:
    gain: int = 0x4040
    delay_a: int = 0x4000
    delay_b: int = 0x4000
    taps_a0: int = 0x20
    taps_a1: int = 0
    taps_b0: int = 0x20
    taps_b1: int = 0

    def words(self, num_taps=NUM_TAPS):
        """Register contents, with taps at or above NUM_TAPS reading as 0."""
        mask = [0xFF if k < num_taps else 0 for k in range(MAX_TAPS)]
        low = sum(mask[k] << 8 * k for k in range(4))
        high = sum(mask[k + 4] << 8 * k for k in range(4))
        return (self.gain & 0xFFFF, self.delay_a & 0xFFFF, self.delay_b & 0xFFFF,
                self.taps_a0 & low, self.taps_a1 & high, self.taps_b0 & low, self.taps_b1 & high)

    @classmethod
    def from_words(cls, words):
        return cls(*words)

    def taps(self, reader, num_taps=NUM_TAPS):
        low, high = (self.taps_a0, self.taps_a1) if reader == 0 else (self.taps_b0, self.taps_b1)
        packed = low | high << 32
        return [signed(packed >> 8 * k, 8) for k in range(num_taps)]


# COEFFICIENT STATE

@dataclass(frozen=True)
class Coefficients:
    gain: tuple           # G_A, G_B, 16 bits unsigned
    delay: tuple          # D_A, D_B, 16 bits unsigned
    taps: tuple           # W_A, W_B, tuples of 22-bit signed accumulators

    @classmethod
    def from_init(cls, init, num_taps=NUM_TAPS):
        gain = ((init.gain & 0xFF) << 8, (init.gain >> 8 & 0xFF) << 8)
        delay = (init.delay_a & 0xFFFF, init.delay_b & 0xFFFF)
        taps = tuple(tuple(w << 14 for w in init.taps(r, num_taps)) for r in (0, 1))
        return cls(gain, delay, taps)

    def gains_in_use(self):
        return tuple(g >> 8 for g in self.gain)

    def taps_in_use(self, reader):
        return [w >> 14 for w in self.taps[reader]]

    def registers(self):
        """COEF_GAIN, COEF_DELAY_A/B and COEF_TAPS_A0/A1/B0/B1 as read."""
        g_a, g_b = self.gains_in_use()
        words = [g_a | g_b << 8, self.delay[0], self.delay[1]]
        for reader in (0, 1):
            taps = self.taps_in_use(reader) + [0] * (MAX_TAPS - len(self.taps[reader]))
            words.append(sum((taps[k] & 0xFF) << 8 * k for k in range(4)))
            words.append(sum((taps[k + 4] & 0xFF) << 8 * k for k in range(4)))
        return words


# PASS

@dataclass
class PassResult:
    eq: list
    state: Coefficients
    errors: list          # e of every update, empty without adaptation
    trajectory: list      # state after every group


def reference(llr_prev, n):
    def soft(m):
        return SOFT_SYMBOL[llr_prev[m]] if m >= 0 else 0
    return soft(n) + 2 * soft(n - 1) + soft(n - 2)


def run_pass(samples, length, start, mu, llr_prev=None, ctrl=0, num_taps=NUM_TAPS, trace=False,
             adapt_groups=None):
    """One pass over a sector of `length` samples per reader.

    `llr_prev` is the previous pass's LLRs, None in pass 0. Updates run only when
    it is given, with the adaptation enables of `ctrl`, and in an aborted pass only
    for the groups before `adapt_groups`.
    """
    groups = length // 4
    pad = 8
    x = [[0] * pad + list(samples[r][:length]) + [0] * pad for r in (0, 1)]
    y = [[0] * (length + pad) for _ in (0, 1)]
    q = [[0] * (length + pad) for _ in (0, 1)]
    eq = [0] * length
    errors = []
    trajectory = []

    adapt = llr_prev is not None
    adapt_taps = adapt and bool(ctrl & CTRL_ADAPT_TAPS)
    adapt_gain = adapt and bool(ctrl & CTRL_ADAPT_GAIN)
    adapt_skew = adapt and bool(ctrl & CTRL_ADAPT_SKEW)

    history = [start]
    gain = list(start.gain)
    delay = list(start.delay)
    taps = [list(start.taps[0]), list(start.taps[1])]

    for h in range(groups):
        state_delay = history[max(h - 10, -1) + 1]
        state_gain = history[max(h - 8, -1) + 1]
        state_taps = history[max(h - 7, -1) + 1]
        base = 4 * h

        # interpolator and gain
        for r in (0, 1):
            d = state_delay.delay[r]
            offset = d >> 14
            c_early, c_0, c_1, c_2 = TABLE[d >> 9 & 31]
            g = state_gain.gain[r] >> 8
            xr = x[r]
            yr = y[r]
            for n in range(base, base + 4):
                m = n - offset + pad
                u = rnd(c_early * xr[m + 1] + c_0 * xr[m] + c_1 * xr[m - 1] + c_2 * xr[m - 2], 4)
                yr[n + pad] = sat(rnd(g * u, 7), 8)

        # FIR
        w = [[t >> 14 for t in state_taps.taps[r]] for r in (0, 1)]
        for n in range(base, base + 4):
            partial = []
            for r in (0, 1):
                yr = y[r]
                wr = w[r]
                partial.append(sum(wr[k] * yr[n - k + pad] for k in range(num_taps)))
                q[r][n + pad] = sat(rnd(partial[r], 6), 8)
            eq[n] = sat(rnd(partial[0] + partial[1], 6), 8)

        # LMS on lane 0
        if adapt and (adapt_groups is None or h < adapt_groups):
            n = base
            e = eq[n] - reference(llr_prev, n)
            errors.append(e)
            for r in (0, 1):
                if adapt_taps:
                    yr = y[r]
                    taps[r] = [sat(taps[r][k] - ((e * yr[n - k + pad]) >> mu.taps), 22) for k in range(num_taps)]
                qr = q[r]
                if adapt_gain:
                    gain[r] = clampu(gain[r] - ((e * qr[n + pad]) >> mu.gain), 16)
                if adapt_skew:
                    delay[r] = clampu(delay[r] + ((e * (qr[n + 1 + pad] - qr[n - 1 + pad])) >> mu.skew), 16)
            history.append(Coefficients(tuple(gain), tuple(delay), (tuple(taps[0]), tuple(taps[1]))))
        else:
            history.append(history[-1])
        if trace:
            trajectory.append(history[-1])

    return PassResult(eq, history[-1], errors, trajectory)


def beat_words(eq):
    return [sum((eq[4 * h + j] & 0xFF) << 8 * j for j in range(4)) for h in range(len(eq) // 4)]


def llr_beat_words(llrs):
    return [sum((llrs[4 * h + j] & 0xF) << 4 * j for j in range(4)) for h in range(len(llrs) // 4)]


# MEMORY WORDS

def parity_bits(data, groups, width):
    bits = 0
    for i in range(groups):
        field_value = data >> (i * width) & ((1 << width) - 1)
        bits |= (bin(field_value).count("1") & 1) << i
    return bits


def sample_words(samples, invert=False):
    """39-bit sample store words of one reader's sector, last word zero padded."""
    words = []
    for w in range((len(samples) + 5) // 6):
        chunk = list(samples[6 * w:6 * w + 6]) + [0] * 6
        data = sum((chunk[j] & 0x3F) << 6 * j for j in range(6))
        parity = parity_bits(data, 3, 12) ^ (7 if invert else 0)
        words.append(data | parity << 36)
    return words


def llr_words(llrs):
    """39-bit LLR store words of one pass, last word zero padded."""
    words = []
    for w in range((len(llrs) + 8) // 9):
        chunk = list(llrs[9 * w:9 * w + 9]) + [0] * 9
        data = sum((chunk[j] & 0xF) << 4 * j for j in range(9))
        words.append(data | parity_bits(data, 3, 12) << 36)
    return words


# SECTORS, SLOTS AND PASSES

@dataclass
class SectorInput:
    """One run of smp_valid with the settings that the bench wrote before it."""

    start: int                   # cycle of the first sample
    samples: tuple               # x_A, x_B for every sample of the run (2 per cycle)
    length: int                  # SECTOR_LEN
    passes: int                  # PASSES
    ctrl: int                    # CTRL
    reload: bool = False         # COMMAND.RELOAD written for this sector
    init: InitRegisters = None   # INIT registers at its first cycle, None to leave them as they are
    mu: Mu = None                # MU at its first cycle, None to leave it as it is
    llr_stall: int = None        # LLR beats returned for it before a pause beyond the watchdog
    watchdog: int = 20000        # LLR_WATCHDOG of its setting copy
    hold_beat: int = None        # its first beat, counted over its passes, that waits while eq_ready is held low
    hold: int = 0                # cycles that eq_ready is held low

    @property
    def run(self):
        return len(self.samples[0]) // 2


def abort_group(returned):
    """First group without its LLR word when `returned` beats of the stream have arrived."""
    words = 4 * returned // 9
    return (9 * words + 3) // 4


def abort_point(length, passes, stall):
    """(aborted pass, its first unadapted group), or None when no pass is aborted.

    The decoder returns the sector's streams in order and pauses after `stall` beats,
    so the pass that reads the stream it pauses in waits at abort_group().
    """
    stream = length // 4
    if stall is None or stall >= (passes - 1) * stream:
        return None
    return stall // stream + 1, abort_group(stall % stream)


@dataclass
class SectorOutcome:
    index: int
    kind: str                    # good, long, short, dropped, ignored
    slot: int = None
    number: int = None           # start number, eq_sector of a taken sector
    aborted: tuple = None        # (pass, first unadapted group) of a watchdog abort
    settings: dict = None
    pass_starts: list = field(default_factory=list)
    end: int = None              # cycle in which its slot is freed
    coef: list = None
    states: list = field(default_factory=list)     # coefficient state after each pass
    eq: list = field(default_factory=list)         # equalized samples of each pass
    llrs: list = field(default_factory=list)       # LLRs returned for each non-final pass
    errors: list = field(default_factory=list)     # LMS errors of each pass


@dataclass
class CaseResult:
    beats: list = field(default_factory=list)       # (eq word, tag)
    llr_beats: list = field(default_factory=list)
    coef: list = field(default_factory=list)
    outcomes: list = field(default_factory=list)
    count_done: int = 0
    count_dropped: int = 0
    count_short: int = 0
    count_timeout: int = 0
    count_parity: int = 0
    events: int = 0
    margin: int = None           # closest slot release to a sector start, in cycles

    @property
    def counts(self):
        return [self.count_done, self.count_dropped, self.count_short, self.count_parity, self.events]


def full_rate_pass_cycles(length):
    return length // 4 + 60


def capture(sectors, pass_cycles=full_rate_pass_cycles, init=InitRegisters(), mu=Mu()):
    """Slot use and setting copy of every sector, with passes taking pass_cycles(L) each.

    `init` and `mu` are the register values before the first sector.
    """
    result = CaseResult()
    slot_free = [0, 0]
    pipe_free = 0
    reload_pending = False
    started = 0

    for index, sector in enumerate(sectors):
        t = sector.start
        if sector.reload:
            reload_pending = True
        if sector.init is not None:
            init = sector.init
        if sector.mu is not None:
            mu = sector.mu
        outcome = SectorOutcome(index, "ignored")
        result.outcomes.append(outcome)
        if not sector.ctrl & CTRL_ENABLE:
            continue

        # every start while ENABLE is set is numbered, taken or not
        outcome.number = started % 16
        started += 1

        for release in slot_free:
            if release:
                gap = abs(release - t)
                result.margin = gap if result.margin is None else min(result.margin, gap)
        free = [s for s in (0, 1) if slot_free[s] <= t]
        if not free:
            outcome.kind = "dropped"
            result.count_dropped += 1
            result.events |= EVENT_DROPPED
            continue

        # setting copy, which takes the reload request
        slot = free[0]
        length = sector.length
        outcome.slot = slot
        outcome.settings = dict(length=length, passes=sector.passes, ctrl=sector.ctrl, reload=reload_pending,
                                init=init, mu=mu)
        reload_pending = False

        if sector.run < length // 2:
            outcome.kind = "short"
            result.count_short += 1
            result.events |= EVENT_SHORT
            slot_free[slot] = t + sector.run + 1
            continue
        if sector.run > length // 2:
            outcome.kind = "long"
            result.events |= EVENT_LONG
        else:
            outcome.kind = "good"

        # An aborted pass runs to its end, after waiting out the watchdog. A hold of eq_ready
        # delays the pass it falls in and aborts nothing, because the next pass then waits on
        # the interlock with beats of the held pass still in the output, and the watchdog does
        # not count such cycles.
        outcome.aborted = abort_point(length, sector.passes, sector.llr_stall)
        passes_run = sector.passes if outcome.aborted is None else outcome.aborted[0] + 1
        begin = max(t + length // 2, pipe_free)
        for p in range(passes_run):
            outcome.pass_starts.append(begin)
            begin += pass_cycles(length)
            if sector.hold_beat is not None and sector.hold_beat // (length // 4) == p:
                begin += sector.hold
        if outcome.aborted is not None:
            begin += sector.watchdog + 10
            result.count_timeout += 1
            result.events |= EVENT_TIMEOUT
        pipe_free = begin
        slot_free[slot] = begin
        outcome.end = begin
        if passes_run == sector.passes:
            result.count_done += 1
            result.events |= EVENT_DONE
        if sector.ctrl & CTRL_PARITY_INVERT:
            result.count_parity += 2 * len(sample_words(sector.samples[0][:length])) * passes_run
            result.events |= EVENT_PARITY

    return result


class Teq:
    """The block after a core and an AXI reset, with MU and the INIT registers as given until a sector changes them."""

    def __init__(self, mu=Mu(), num_taps=NUM_TAPS, init=InitRegisters()):
        self.mu = mu
        self.num_taps = num_taps
        self.init = init
        self.state = Coefficients.from_init(init, num_taps)

    def run(self, sectors, decoder, pass_cycles=full_rate_pass_cycles, trace=False):
        """Sectors in start order, decoder(sector_index, pass_index, eq) giving LLRs.

        Good sectors are iterated in fill order, which is their start order. The
        decoder is asked for the LLRs of every pass sent with eq_final low, an
        aborted one too, because it returns them and the block discards them.
        """
        result = capture(sectors, pass_cycles, self.init, self.mu)
        for sector, outcome in zip(sectors, result.outcomes):
            if outcome.kind not in ("good", "long"):
                continue

            length = outcome.settings["length"]
            passes = outcome.settings["passes"]
            ctrl = outcome.settings["ctrl"]
            mu = outcome.settings["mu"]
            if outcome.settings["reload"]:
                self.state = Coefficients.from_init(outcome.settings["init"], self.num_taps)
            stored = tuple([int(v) for v in sector.samples[r][:length]] for r in (0, 1))
            llr_prev = None
            aborted = outcome.aborted or (passes, None)
            for p in range(aborted[0] + 1 if outcome.aborted else passes):
                final = p == passes - 1
                stop = aborted[1] if p == aborted[0] else None
                passed = run_pass(stored, length, self.state, mu, llr_prev, ctrl, self.num_taps, trace, stop)
                self.state = passed.state
                outcome.states.append(passed.trajectory if trace else passed.state)
                outcome.eq.append(passed.eq)
                outcome.errors.append(passed.errors)
                words = beat_words(passed.eq)
                for h, word in enumerate(words):
                    last = h == len(words) - 1
                    tag = outcome.number | p << 4 | final << 6 | last << 7
                    result.beats.append((word, tag))
                if not final:
                    llr_prev = [int(v) for v in decoder(outcome.index, p, passed.eq)]
                    outcome.llrs.append(llr_prev)
                    result.llr_beats.extend(llr_beat_words(llr_prev))
            outcome.coef = self.state.registers()
            result.coef.extend(outcome.coef)

        return result


# SELF-CHECK

def self_check():
    failures = []

    def expect(name, got, want):
        status = "ok" if got == want else "FAIL"
        print(f"{status:4}  {name}: got {got}, expected {want}")
        if got != want:
            failures.append(name)

    mu = Mu()
    expect("rnd(-3, 1)", rnd(-3, 1), -1)
    expect("rnd(24, 4)", rnd(24, 4), 2)
    expect("rnd(-24, 4)", rnd(-24, 4), -1)
    expect("sat_8(200)", sat(200, 8), 127)
    expect("interpolator phase 16", TABLE[16], (-4, 36, 36, -4))

    zero = ([0] * 16, [0] * 16)
    start = Coefficients.from_init(InitRegisters())
    expect("zero input gives zero output", run_pass(zero, 16, start, mu).eq, [0] * 16)

    # reader A alone through a unit tap at delay 0: eq = y_A = 2 x_A
    unit = Coefficients.from_init(InitRegisters(gain=0x0040, delay_a=0, delay_b=0, taps_a0=64, taps_b0=0))
    ramp = [(5 * n) % 61 - 30 for n in range(16)]
    expect("unit tap passes y through", run_pass((ramp, [7] * 16), 16, unit, mu).eq, [2 * v for v in ramp])

    # one LMS step with every shift at 0, worked by hand:
    # y_A = [20, 6, 0, 0], eq[0] = 20, ref[0] = s(7) = 15, e = 5
    # W_A[0] = 64 << 14 - 5 * 20, G_A = 0x4000 - 5 * 20, D_A = 0 + 5 * (6 - 0)
    step = run_pass(([10, 3, 0, 0], [0] * 4), 4, unit, Mu(0, 0, 0), [7, 0, 0, 0],
                    CTRL_ENABLE | CTRL_ADAPT_TAPS | CTRL_ADAPT_GAIN | CTRL_ADAPT_SKEW).state
    expect("LMS error", 20 - 15, 5)
    expect("LMS tap A0", step.taps[0][0], (64 << 14) - 100)
    expect("LMS taps above A0", step.taps[0][1:], (0,) * (NUM_TAPS - 1))
    expect("LMS gains", step.gain, (0x4000 - 100, 0))
    expect("LMS delays", step.delay, (30, 0))

    # first group that sees the update of group 0, against a pass without updates
    # first group to use the update of group 0
    level = [30] * 48
    ramp_down = [30 - n for n in range(48)]
    for name, enable, signal, want in (("taps", CTRL_ADAPT_TAPS, level, 7), ("gain", CTRL_ADAPT_GAIN, level, 8),
                                       ("delay", CTRL_ADAPT_SKEW, ramp_down, 10)):
        fixed = run_pass((signal, [0] * 48), 48, unit, Mu(0, 0, 0)).eq
        adapted = run_pass((signal, [0] * 48), 48, unit, Mu(0, 0, 0), [0] * 48, CTRL_ENABLE | enable).eq
        changed = [h for h in range(12) if adapted[4 * h:4 * h + 4] != fixed[4 * h:4 * h + 4]]
        expect(f"first group with the new {name}", changed[:1], [want])

    # watchdog abort: the first group without its LLR word, and a pass that stops adapting there
    expect("abort group after 0, 2, 3, 5 and 59 beats", [abort_group(k) for k in (0, 2, 3, 5, 59)], [0, 0, 3, 5, 59])
    expect("abort in the stream of pass 1 of 3", abort_point(240, 3, 60 + 30), (2, 30))
    expect("no abort once every beat is returned", abort_point(240, 3, 120), None)
    signal = ([(7 * n) % 41 - 20 for n in range(240)], [(5 * n) % 37 - 18 for n in range(240)])
    llrs = [(3 * n) % 16 - 8 for n in range(240)]
    every = CTRL_ENABLE | CTRL_ADAPT_TAPS | CTRL_ADAPT_GAIN | CTRL_ADAPT_SKEW
    whole = run_pass(signal, 240, start, Mu(2, 2, 2), llrs, every, trace=True)
    cut = run_pass(signal, 240, start, Mu(2, 2, 2), llrs, every, adapt_groups=30)
    expect("aborted pass keeps the state after group 29", cut.state == whole.trajectory[29], True)
    expect("aborted pass matches up to group 36", cut.eq[:4 * 37] == whole.eq[:4 * 37], True)
    expect("aborted pass differs later", cut.eq != whole.eq, True)

    # A hold of eq_ready for six watchdog limits at the end of pass 0 delays the sector and
    # aborts nothing; a decoder pause in the same place aborts pass 1 at group 0.
    def paused(hold_beat=None, hold=0, stall=None):
        return SectorInput(0, ([0] * 240, [0] * 240), 240, 3, CTRL_ENABLE, llr_stall=stall, watchdog=300,
                           hold_beat=hold_beat, hold=hold)
    plain = capture([paused()]).outcomes[0]
    held = capture([paused(56, 1800)]).outcomes[0]
    stalled = capture([paused(stall=0)]).outcomes[0]
    expect("hold at the end of pass 0", (held.aborted, len(held.pass_starts), held.end - plain.end), (None, 3, 1800))
    expect("pass 1 starts after the hold", held.pass_starts[1] - plain.pass_starts[1], 1800)
    expect("decoder pause at the end of pass 0", stalled.aborted, (1, 0))

    # start numbers count dropped and short sectors, not those started while disabled
    def sector(t, cycles, ctrl=CTRL_ENABLE):
        return SectorInput(t, ([0] * 2 * cycles, [0] * 2 * cycles), 240, 2, ctrl)
    numbered = capture([sector(0, 120), sector(200, 120), sector(250, 120), sector(700, 50),
                        sector(900, 120, 0), sector(1100, 120)])
    expect("start numbers", [(o.kind, o.number) for o in numbered.outcomes],
           [("good", 0), ("good", 1), ("dropped", 2), ("short", 3), ("ignored", None), ("good", 4)])

    # a reload uses the INIT copy taken when its fill started, though INIT and MU
    # change before its pass 0
    def copied(t, passes, reload=False, init=None, mu=None):
        return SectorInput(t, ([0] * 240, [0] * 240), 240, passes, CTRL_ENABLE, reload, init, mu)
    first = InitRegisters(gain=0x3050, delay_a=0x2000, taps_a0=0x10)
    second = InitRegisters(gain=0x5020, delay_b=0x6000, taps_b0=0x30)
    copies = Teq().run([copied(0, 2), copied(130, 1, True, first, Mu(1, 2, 3)), copied(300, 1, False, second, Mu(5, 5, 5))],
                       lambda index, pass_index, eq: [0] * len(eq))
    expect("INIT written before pass 0 of the reloading sector", copies.outcomes[1].pass_starts[0] > 300, True)
    expect("reload from the sector's own INIT copy", copies.coef[7:], list(Coefficients.from_init(first).registers()))
    expect("MU of the sector's own copy", [o.settings and o.settings["mu"] for o in copies.outcomes],
           [Mu(), Mu(1, 2, 3), None])

    expect("sample word parity", sample_words([1, 0, 0, 0, 0, 0])[0] >> 36, 1)
    expect("inverted parity", sample_words([1, 0, 0, 0, 0, 0], True)[0] >> 36, 6)
    expect("LLR word parity", llr_words([0, 0, 0, -1, 0, 0, 0, 0, 1])[0] >> 36, 4)
    expect("SECTOR_LEN clamp", [clamp_sector_len(v) for v in (0, 7, 36801, 0x1FFFF)], [4, 4, 36800, 36800])
    expect("PASSES clamp", [clamp_passes(v) for v in (0, 3, 7, 9)], [1, 3, 4, 1])

    if failures:
        print(f"CHECK FAIL ({len(failures)} of the expectations)")
        return 1
    print("CHECK PASS")
    return 0


# REPLAY

def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def replay(folder, num_taps=NUM_TAPS):
    """Recomputes a case folder from its stimulus files and compares the expected ones."""
    settings = read_hex(os.path.join(folder, "settings.hex"))
    cycles = read_hex(os.path.join(folder, "samples.hex"))
    llr_words_in = read_hex(os.path.join(folder, "llr.hex"))

    # Each sector's watchdog limit, LLR stall and hold of eq_ready follow the per-sector words.
    count = settings[0]
    tail = settings[2 + 13 * count:]
    if len(tail) != 4 * count:
        print(f"settings.hex: {len(tail)} words after the sectors, {4 * count} expected")
        return 1
    none = 0xFFFFFFFF
    sectors = []
    start = 0
    offset = 0
    for k in range(count):
        words = settings[2 + 13 * k:15 + 13 * k]
        start += words[0]
        run = words[12]
        x_a, x_b = [], []
        for word in cycles[offset:offset + run]:
            x_a += [signed(word, 6), signed(word >> 6, 6)]
            x_b += [signed(word >> 12, 6), signed(word >> 18, 6)]
        offset += run
        sector = SectorInput(start, (x_a, x_b), words[1], words[2], words[3], bool(words[4]),
                             InitRegisters.from_words(words[5:12]))
        watchdog, stall, hold_beat, hold = tail[4 * k:4 * k + 4]
        sector.watchdog = watchdog
        sector.llr_stall = None if stall == none else stall
        sector.hold_beat = None if hold_beat == none else hold_beat
        sector.hold = hold
        sectors.append(sector)

    position = [0]

    def decoder(index, pass_index, eq):
        beats = llr_words_in[position[0]:position[0] + len(eq) // 4]
        position[0] += len(beats)
        return [signed(word >> 4 * j, 4) for word in beats for j in range(4)]

    result = Teq(Mu.from_word(settings[1]), num_taps).run(sectors, decoder)
    mismatches = 0
    expected = {
        "eq.hex": [word for word, _ in result.beats],
        "tags.hex": [tag for _, tag in result.beats],
        "coef.hex": result.coef,
        "counts.hex": result.counts,
    }
    for name, words in expected.items():
        given = read_hex(os.path.join(folder, name))
        bad = [i for i in range(max(len(words), len(given)))
               if i >= len(words) or i >= len(given) or words[i] != given[i]]
        if bad:
            mismatches += 1
            print(f"{name}: {len(bad)} lines differ, first at line {bad[0] + 1}")
    if position[0] != len(llr_words_in):
        mismatches += 1
        print(f"llr.hex: {len(llr_words_in)} beats given, {position[0]} used")
    print(f"REPLAY {'FAIL' if mismatches else 'PASS'} {folder}: {len(result.beats)} beats")
    return 1 if mismatches else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--replay", nargs="*", metavar="CASE", help="recompute case folders and compare")
    parser.add_argument("--table", action="store_true", help="print the interpolator table for the specification")
    args = parser.parse_args()
    if args.check:
        return self_check()
    if args.table:
        write_rst(sys.stdout)
        return 0
    if args.replay is not None:
        if not args.replay:
            parser.error("--replay needs at least one case folder")
        return max(replay(folder) for folder in args.replay)
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
