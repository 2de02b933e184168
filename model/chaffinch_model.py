import argparse
import heapq
import itertools
import math

STAVES = 64
SUBBANDS = 4
BEAMS = 128
PAIRS = BEAMS * SUBBANDS
SLOTS = 8
WORDS_PER_SNAPSHOT = 512
SAMPLES_PER_SLOT = STAVES * SUBBANDS
MAX_COARSE_DELAY = 5
SUBAPERTURE_A = range(0, 40)
SUBAPERTURE_B = range(24, 64)
PASS_CYCLES = 64
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


class RangeError(ArithmeticError):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < 1 << (bits - 1):
        raise RangeError(f"{name} = {value} exceeds {bits} bits signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < 1 << bits:
        raise RangeError(f"{name} = {value} exceeds {bits} bits unsigned")
    return value


# BEAM TABLE ENTRY

def decode_entry(word):
    phase_step = (word >> 20) & 0xFFF
    delay_step = signed(word >> 10, 10)
    delay_base = word & 0x3FF
    return phase_step, delay_step, delay_base


def encode_entry(phase_step, delay_step, delay_base):
    check_unsigned(phase_step, 12, "phase_step")
    check_signed(delay_step, 10, "delay_step")
    check_unsigned(delay_base, 10, "delay_base")
    return phase_step << 20 | (delay_step & 0x3FF) << 10 | delay_base


def pair_number(beam, subband):
    return SUBBANDS * beam + subband


# STAVE WORDS AND BANK WORDS

def word_position(word):
    """Stave, subband and part (0 for I, 1 for Q) of word w of a snapshot."""
    return word // 8, (word // 2) % SUBBANDS, word % 2


def sample_index(stave, subband):
    return SUBBANDS * stave + subband


def bank_word(sample_i, sample_q):
    return (sample_q & 0xFFF) << 12 | (sample_i & 0xFFF)


def bank_sample(word):
    return signed(word, 12), signed(word >> 12, 12)


def slot_from_stave_words(words):
    """Bank words of one slot, indexed by sample_index(stave, subband)."""
    if len(words) != WORDS_PER_SNAPSHOT:
        raise ValueError(f"a snapshot has {WORDS_PER_SNAPSHOT} stave words, got {len(words)}")
    parts = [[0, 0] for _ in range(SAMPLES_PER_SLOT)]
    for word, value in enumerate(words):
        stave, subband, part = word_position(word)
        parts[sample_index(stave, subband)][part] = signed(check_unsigned(value, 12, "stave word"), 12)
    return [bank_word(i, q) for i, q in parts]


def stave_words_from_samples(samples):
    """Stave port words (12-bit, unsigned form) from samples[stave][subband] = (I, Q)."""
    words = []
    for word in range(WORDS_PER_SNAPSHOT):
        stave, subband, part = word_position(word)
        value = check_signed(samples[stave][subband][part], 12, "stave sample")
        words.append(value & 0xFFF)
    return words


# SINE TABLE

def sine_table():
    return tuple(math.floor(1023 * math.sin(2 * math.pi * (i + 0.5) / 1024) + 0.5) for i in range(256))


SINE = sine_table()


def quadrant_sine(quadrant, index):
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[255 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[255 - index]


def sine_cosine(phase):
    q = phase >> 2
    quadrant = q >> 8
    index = q & 0xFF
    return quadrant_sine(quadrant, index), quadrant_sine((quadrant + 1) % 4, index)


# LANE

def stave_phase(stave, phase_step):
    return stave * phase_step % 4096


def stave_delay(stave, delay_step, delay_base):
    return delay_base + stave * delay_step


def coarse_delay(delay):
    return min(max(delay // 128, 0), MAX_COARSE_DELAY)


def rotate(sample_i, sample_q, sine, cosine):
    y_re = (sample_i * cosine + sample_q * sine) >> 10
    y_im = (sample_q * cosine - sample_i * sine) >> 10
    return check_signed(y_re, 14, "y_re"), check_signed(y_im, 14, "y_im")


def accumulator_order(lane, phase_step, delay_step, delay_base):
    """Stave, bank and accumulator values of cycles t = 0 to 63 of one pass of `lane`."""
    phase = 8 * lane * phase_step % 4096
    delay = delay_base + 8 * lane * delay_step
    for t in range(PASS_CYCLES):
        if lane > 0 and t == PASS_CYCLES - 8 * lane:
            phase = 0
            delay = delay_base
        yield (8 * lane + t) % STAVES, (lane + t // 8) % SLOTS, phase, delay
        phase = (phase + phase_step) % 4096
        delay += delay_step


def natural_order(phase_step, delay_step, delay_base):
    for stave in range(STAVES):
        yield stave, stave // 8, stave_phase(stave, phase_step), stave_delay(stave, delay_step, delay_base)


def subaperture_sums(entry, slots, snapshot, subband, lane=None):
    """Sums A and B of one pair.

    With `lane` given, the staves are taken in that lane's rotated order and
    phase and delay come from the accumulators; otherwise from the formulas.
    """
    phase_step, delay_step, delay_base = decode_entry(entry)
    if lane is None:
        order = natural_order(phase_step, delay_step, delay_base)
    else:
        order = accumulator_order(lane, phase_step, delay_step, delay_base)
    sum_a = [0, 0]
    sum_b = [0, 0]
    for stave, _bank, phase, delay in order:
        slot = (snapshot - coarse_delay(delay)) % SLOTS
        sample_i, sample_q = bank_sample(slots[slot][sample_index(stave, subband)])
        sine, cosine = sine_cosine(phase)
        y_re, y_im = rotate(sample_i, sample_q, sine, cosine)
        if stave in SUBAPERTURE_A:
            sum_a[0] += y_re
            sum_a[1] += y_im
        if stave in SUBAPERTURE_B:
            sum_b[0] += y_re
            sum_b[1] += y_im
    for value in sum_a + sum_b:
        check_signed(value, 20, "subaperture sum")
    return tuple(sum_a), tuple(sum_b)


def lane_result(sum_a, sum_b):
    a = tuple(check_signed(value >> 3, 16, "a") for value in sum_a)
    b = tuple(check_signed(value >> 3, 16, "b") for value in sum_b)
    return a, b


# CORRELATOR

def cross_products(a, b):
    a_re, a_im = a
    b_re, b_im = b
    cross_re = (a_re * b_re + a_im * b_im) >> 15
    cross_im = (a_im * b_re - a_re * b_im) >> 15
    power_a = (a_re * a_re + a_im * a_im) >> 15
    power_b = (b_re * b_re + b_im * b_im) >> 15
    return tuple(check_signed(value, 16, "product") for value in (cross_re, cross_im, power_a, power_b))


def blend(average, product, average_shift):
    return average + ((product - average) >> average_shift)


def update_averages(averages, products, average_shift, load):
    if load:
        return tuple(products)
    return tuple(blend(m, x, average_shift) for m, x in zip(averages, products))


def correlator_word(averages):
    """The 64-bit correlator memory word {cross_re, cross_im, power_a, power_b}."""
    word = 0
    for value in averages:
        word = word << 16 | (check_signed(value, 16, "average") & 0xFFFF)
    return word


def subband_coherence(averages):
    cross_re, cross_im, power_a, power_b = averages
    c2 = cross_re * cross_re + cross_im * cross_im
    pp = power_a * power_b
    if pp == 0:
        return 0
    if c2 >= pp:
        return 255
    return (256 * c2) // pp


def beam_sums(subband_averages, coherences):
    s_re = sum(g * m[0] for m, g in zip(subband_averages, coherences))
    s_im = sum(g * m[1] for m, g in zip(subband_averages, coherences))
    power = sum(m[2] + m[3] for m in subband_averages)
    coherence_sum = sum(coherences)
    return s_re, s_im, power, coherence_sum


def isqrt(value):
    """Floor of the square root, one result bit per step as the sequential unit forms it."""
    if value < 0:
        raise ValueError("isqrt of a negative value")
    root = 0
    remainder = value
    bit = 1 << (max(value.bit_length() - 1, 0) & ~1)
    while bit:
        if remainder >= root + bit:
            remainder -= root + bit
            root = (root >> 1) + bit
        else:
            root >>= 1
        bit >>= 2
    return root


def cordic_phase(s_re, s_im):
    """Phase of S in units of 2 pi / 1024, 0 to 1023.

    S = 0 gives 284 (99.8 degrees): Y = 0 takes the Y >= 0 branch at every step.
    """
    if s_re < 0:
        x, y, z = -s_re, -s_im, 32768
    else:
        x, y, z = s_re, s_im, 0
    for i, angle in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        z %= 65536
    return ((z + 32) % 65536) >> 6


def beam_word(amplitude, phase, coherence):
    check_unsigned(amplitude, 14, "amplitude")
    check_unsigned(phase, 10, "phase")
    check_unsigned(coherence, 8, "coherence")
    return amplitude << 18 | phase << 8 | coherence


def beam_fields(word):
    return word >> 18, signed(word >> 8, 10), word & 0xFF


def beam_output(subband_averages):
    coherences = [subband_coherence(m) for m in subband_averages]
    s_re, s_im, power, coherence_sum = beam_sums(subband_averages, coherences)
    amplitude = isqrt(256 * power)
    return beam_word(amplitude, cordic_phase(s_re, s_im), coherence_sum >> 2)


# CHIP STATE

class Chaffinch:
    """Banks, correlator averages and beam table, as left by `rst_n`.

    The eight slots start at zero for snapshots -8 to -1 and every average at 0.
    """

    def __init__(self, table=None):
        self.slots = [[0] * SAMPLES_PER_SLOT for _ in range(SLOTS)]
        self.averages = [(0, 0, 0, 0)] * PAIRS
        self.table = list(table) if table is not None else [0] * PAIRS
        if len(self.table) != PAIRS:
            raise ValueError(f"the beam table has {PAIRS} entries")

    def write_snapshot(self, number, stave_words):
        self.slots[number % SLOTS] = slot_from_stave_words(stave_words)

    def process(self, number, average_shift, load=False):
        """Beam words of snapshot `number` from the slots of numbers n-5 to n."""
        check_unsigned(average_shift, 3, "average_shift")
        words = []
        for beam in range(BEAMS):
            subband_averages = []
            for subband in range(SUBBANDS):
                pair = pair_number(beam, subband)
                sums = subaperture_sums(self.table[pair], self.slots, number, subband)
                products = cross_products(*lane_result(*sums))
                self.averages[pair] = update_averages(self.averages[pair], products, average_shift, load)
                subband_averages.append(self.averages[pair])
            words.append(beam_output(subband_averages))
        return words

    def run(self, snapshots, average_shift, load_snapshot=None):
        """Write and process snapshots 0, 1, 2, ... in order, none dropped or skipped."""
        beams = []
        for number, stave_words in enumerate(snapshots):
            self.write_snapshot(number, stave_words)
            beams.append(self.process(number, average_shift, load=number == load_snapshot))
        return beams


# LOAD FRAME REGISTER

COUNT_RANGE = 1 << 16


class LoadFrame:
    """SNAPSHOT_COUNT and LOAD_FRAME as beam frames are counted.

    A frame from a loading snapshot copies the new SNAPSHOT_COUNT into bits
    15:0 and advances bits 31:16, both on the count of that frame.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.snapshot_count = 0
        self.frame = 0
        self.loads = 0

    def count(self, load):
        self.snapshot_count = (self.snapshot_count + 1) % COUNT_RANGE
        if load:
            self.frame = self.snapshot_count
            self.loads = (self.loads + 1) % COUNT_RANGE

    @property
    def value(self):
        return self.loads << 16 | self.frame


def load_frame(loads):
    """LOAD_FRAME after frames with these load flags, counted from a reset."""
    register = LoadFrame()
    for load in loads:
        register.count(load)
    return register.value


# SNAPSHOT SCHEDULE

NUMBERS = 256
WINDOW = MAX_COARSE_DELAY + 1
WRITTEN = "written"
DROPPED = "dropped"
FRAME_ERROR = "frame error"
RESTART = "restart"


def ahead(number, reference):
    return (number - reference) % NUMBERS


class StaveSide:
    """Snapshot numbering, the drop rule and the ping mark of the stave side.

    The write decision is taken when a frame starts, because its words go to
    the bank as they arrive. After assigning number m the side moves on to
    m + 1 only while m - release (mod 256) is below 128, so a long stall ends
    with every arrival taking number release + 128, dropped.

    The first frame that starts after a ping is marked, and the mark goes
    with its arrival if the snapshot is written. A dropped, abandoned or cut
    snapshot leaves the mark pending for the next written one, and several
    pings before that count once.
    """

    def __init__(self):
        self.number = 0
        self.release = None
        self.writing = False
        self.receiving = None
        self.drop_count = 0
        self.frame_errors = 0
        self.ping_pending = False
        self.ping_again = False
        self.marked = False

    def accepts(self):
        return self.release is None or ahead(self.number, self.release) < SLOTS

    def ping(self):
        self.ping_pending = True
        self.ping_again = True

    def start_frame(self, frame):
        message = None
        if self.receiving is not None:
            self.frame_errors += 1
            message = (FRAME_ERROR, self.number, self.receiving, False)
        self.receiving = frame
        self.writing = self.accepts()
        self.marked = self.ping_pending
        self.ping_again = False
        return message

    def finish_frame(self, frame):
        if self.receiving != frame:
            return None
        self.receiving = None
        number = self.number
        mark = self.writing and self.marked
        if mark:
            self.ping_pending = self.ping_again
        if not self.writing:
            self.drop_count += 1
        if self.release is None or ahead(number, self.release) < NUMBERS // 2:
            self.number = (number + 1) % NUMBERS
        return (WRITTEN if self.writing else DROPPED, number, frame, mark)

    def reset(self):
        """Stave reset: the frame in progress is lost and the copy of release becomes invalid.

        A pending ping mark survives, since only rst_n clears it.
        """
        self.number = 0
        self.release = None
        self.receiving = None
        self.marked = False


class CoreSide:
    """Slot tags, snapshot sequence and release number of the core.

    Snapshot n has arrived when the latest arrival number is 0 to 127 ahead
    of it. A snapshot is in flight from the start of its first pass to the end
    of its last. Skips are decided when an arrival finds the core idle, or at
    a pass start with idle lanes, and those lanes then try the snapshot after
    the skipped one. A restart also sets the latest arrival to 255 (snapshot
    -1), so that snapshot 0 counts as arrived only when it does. A frame error
    changes no tag, because the slot it wrote held a snapshot below the
    release number.

    Each slot also keeps the ping mark of its snapshot until that snapshot
    starts or is skipped. A skipped mark, and any mark left when the slots
    are emptied for a stave clear or a restart, passes to the next start.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = [None] * SLOTS
        self.marks = [False] * SLOTS
        self.load_pending = False
        self.latest = None
        self.next = None
        self.in_flight = []

    def discard_marks(self):
        self.load_pending = self.load_pending or any(self.marks)
        self.marks = [False] * SLOTS

    def grant(self):
        """The stave side may clear: every slot is empty until its restart."""
        self.discard_marks()
        self.tags = [None] * SLOTS

    def restart(self):
        self.discard_marks()
        self.tags = [((slot - SLOTS) % NUMBERS, None) for slot in range(SLOTS)]
        self.next = 0
        self.latest = NUMBERS - 1
        for snapshot in self.in_flight:
            snapshot["protected"] = False

    def receive(self, kind, number, arrival, mark=False):
        if kind == RESTART:
            self.restart()
            return
        if kind == FRAME_ERROR:
            return
        if kind == WRITTEN:
            self.tags[number % SLOTS] = (number, arrival)
            self.marks[number % SLOTS] = mark
        self.latest = number
        if self.next is None:
            self.next = number

    def take_mark(self, number):
        """Whether snapshot `number`, now started, loads; the slot's mark is used up."""
        load = self.load_pending or self.marks[number % SLOTS]
        self.marks[number % SLOTS] = False
        self.load_pending = False
        return load

    def pass_mark(self, number):
        """Snapshot `number` is skipped, and its mark moves to the next start."""
        self.load_pending = self.load_pending or self.marks[number % SLOTS]
        self.marks[number % SLOTS] = False

    def arrived(self, number):
        return self.latest is not None and ahead(self.latest, number) < NUMBERS // 2

    def window(self, number):
        """Arrival index of each snapshot n-5 .. n, or None if the window is incomplete."""
        arrivals = []
        for age in range(MAX_COARSE_DELAY, -1, -1):
            expected = (number - age) % NUMBERS
            tag = self.tags[expected % SLOTS]
            if tag is None or tag[0] != expected:
                return None
            arrivals.append(tag[1])
        return arrivals

    def release(self):
        protected = [s["number"] for s in self.in_flight if s["protected"]]
        if protected:
            return (protected[0] - MAX_COARSE_DELAY) % NUMBERS
        if self.next is None:
            return None
        return (self.next - MAX_COARSE_DELAY) % NUMBERS

    def readers_of(self, number):
        return [s for s in self.in_flight if ahead(s["number"], number) < WINDOW]


class Schedule:
    """Outcome of a sequence of frames: arrivals, processed and skipped snapshots, counters.

    A hazard is a bank write into a slot that a snapshot in flight reads, or
    a snapshot started while a slot of its window is being written, the
    stave clear included. The protocol should never give one; a snapshot
    touched by one is marked as not defined.
    """

    def __init__(self):
        self.arrivals = []
        self.processed = []
        self.skipped = []
        self.hazards = []
        self.counters = {}
        self.load_frame = 0

    def processed_numbers(self):
        return [entry["number"] for entry in self.processed]

    def outcome(self):
        return (
            tuple((a["number"], a["kind"]) for a in self.arrivals),
            tuple((p["number"], p["load"]) for p in self.processed),
            tuple(self.skipped),
            len(self.hazards),
        )


def simulate_schedule(frames, lanes=4, pings=(), stave_resets=(), core_resets=(),
                      arrival_latency=8, release_latency=8, start_latency=0,
                      stave_clear_cycles=589, core_clear_cycles=512):
    """Simulate the slot protocol on the core clock.

    `frames` lists (start, end) core cycles of the first and 512th word of
    every frame, in order; a frame is abandoned when the next starts at or
    before its end. The chip starts just after `rst_n`: the stave side has
    sent its restart at cycle 0. Messages and the ping take `arrival_latency`
    cycles from stave to core (or from the pin to the stave side) and
    `release_latency` back, and the release mailbox is free again after a
    round trip. The core starts a pass `start_latency` cycles after an
    arrival finds it idle.

    After a stave reset the core holds: it starts and skips nothing, lets
    the snapshots in flight finish, empties its slots and grants the banks.
    The stave side then clears them and sends its restart, and the hold ends
    when the request, withdrawn once the restart is acknowledged, is seen low.

    Beam frames are not simulated: a snapshot is counted, in SNAPSHOT_COUNT
    and in `load_frame`, at the end of its last pass.
    """
    stave = StaveSide()
    core = CoreSide()
    register = LoadFrame()
    result = Schedule()
    queue = []
    sequence = itertools.count()
    state = {"pass_pending": False, "ready_at": 0, "last_sent": None, "mailbox_free": 0,
             "stave_busy_until": 0, "processed": 0, "skips": 0, "epoch": 0,
             "hold": True, "granted": True, "stave_epoch": 0, "cleared_epoch": 0,
             "release_ignored": False}

    def post(time, priority, action, *arguments):
        heapq.heappush(queue, (time, priority, next(sequence), action, arguments))

    def send_release(now):
        release = core.release()
        if release is None or release == state["last_sent"] or now < state["mailbox_free"]:
            return
        state["last_sent"] = release
        state["mailbox_free"] = now + 2 * release_latency
        post(now + release_latency, 0, deliver_release, release)
        post(state["mailbox_free"], 2, send_release)

    # The stave side ignores release from its reset until its restart is
    # acknowledged, because earlier messages carry the old numbering.
    def deliver_release(now, release):
        if not state["release_ignored"]:
            stave.release = release

    def deliver_arrival(now, kind, number, arrival, mark=False):
        core.receive(kind, number, arrival, mark)
        if kind == RESTART:
            result.arrivals.append({"number": None, "kind": RESTART, "time": now, "arrival": None})
        elif kind != FRAME_ERROR:
            result.arrivals.append({"number": number, "kind": kind, "time": now, "arrival": arrival})
        wake(now)
        send_release(now)

    def deliver_ping(now):
        stave.ping()

    # BANK REQUEST AND GRANT
    def request_banks(now, stave_epoch):
        if stave_epoch != state["stave_epoch"]:
            return
        state["hold"] = True
        grant_banks(now)

    def grant_banks(now):
        if not state["hold"] or core.in_flight:
            return
        if not state["granted"]:
            state["granted"] = True
            core.grant()
        if state["cleared_epoch"] != state["stave_epoch"]:
            state["cleared_epoch"] = state["stave_epoch"]
            post(now + release_latency, 1, start_clear, state["stave_epoch"])

    def start_clear(now, stave_epoch):
        if stave_epoch != state["stave_epoch"]:
            return
        if core.in_flight:
            result.hazards.append({"time": now, "clear_read_by": [s["number"] for s in core.in_flight]})
            for snapshot in core.in_flight:
                snapshot["defined"] = False
        state["stave_busy_until"] = now + stave_clear_cycles
        post(now + stave_clear_cycles, 1, send_restart, stave_epoch)

    def send_restart(now, stave_epoch):
        if stave_epoch != state["stave_epoch"]:
            return
        post(now + arrival_latency, 1, deliver_arrival, RESTART, 0, None)
        post(now + arrival_latency + release_latency, 1, acknowledge_restart, stave_epoch)

    def acknowledge_restart(now, stave_epoch):
        if stave_epoch != state["stave_epoch"]:
            return
        state["release_ignored"] = False
        post(now + arrival_latency, 1, withdraw_request, stave_epoch)

    def withdraw_request(now, stave_epoch):
        if stave_epoch != state["stave_epoch"]:
            return
        state["hold"] = False
        state["granted"] = False
        wake(now)
        send_release(now)

    def wake(now):
        if not state["pass_pending"] and now >= state["ready_at"]:
            state["pass_pending"] = True
            post(now + start_latency, 2, start_pass, state["epoch"])

    def take_next(now):
        while not state["hold"] and core.next is not None and core.arrived(core.next):
            number = core.next
            core.next = (number + 1) % NUMBERS
            window = core.window(number)
            if window is None:
                core.pass_mark(number)
                state["skips"] += 1
                result.skipped.append(number)
                continue
            snapshot = {"number": number, "left": PAIRS, "protected": True, "start": now,
                        "load": core.take_mark(number), "window": window, "defined": True}
            if stave.receiving is not None and stave.writing:
                written = stave.number % SLOTS
                if any((number - age) % SLOTS == written for age in range(WINDOW)):
                    result.hazards.append({"time": now, "number": stave.number, "read_by": number})
                    snapshot["defined"] = False
            core.in_flight.append(snapshot)
            return snapshot
        return None

    def start_pass(now, epoch):
        if epoch != state["epoch"]:
            return
        for snapshot in core.in_flight:
            if snapshot["left"] == 0:
                snapshot["end"] = now
                state["processed"] += 1
                register.count(snapshot["load"])
                result.processed.append(snapshot)
        core.in_flight = [s for s in core.in_flight if s["left"] > 0]
        free = lanes
        for snapshot in core.in_flight:
            taken = min(snapshot["left"], free)
            snapshot["left"] -= taken
            free -= taken
        while free > 0:
            snapshot = take_next(now)
            if snapshot is None:
                break
            taken = min(snapshot["left"], free)
            snapshot["left"] -= taken
            free -= taken
        if core.in_flight:
            post(now + PASS_CYCLES, 2, start_pass, epoch)
        else:
            state["pass_pending"] = False
            grant_banks(now)
        send_release(now)

    def core_ready(now):
        wake(now)
        send_release(now)

    def frame_start(now, frame):
        if now < state["stave_busy_until"]:
            return
        message = stave.start_frame(frame)
        if message is not None:
            post(now + arrival_latency, 1, deliver_arrival, *message)
        if stave.writing:
            slot = stave.number % SLOTS
            tag = core.tags[slot]
            if tag is not None and core.readers_of(tag[0]):
                result.hazards.append({"time": now, "number": stave.number, "overwrites": tag[0]})
                for snapshot in core.readers_of(tag[0]):
                    snapshot["defined"] = False

    def frame_end(now, frame):
        message = stave.finish_frame(frame)
        if message is not None:
            post(now + arrival_latency, 1, deliver_arrival, *message)

    def stave_reset(now):
        stave.reset()
        state["stave_epoch"] += 1
        state["stave_busy_until"] = math.inf
        state["release_ignored"] = True
        post(now + arrival_latency, 1, request_banks, state["stave_epoch"])

    # A core in reset grants the banks at once.
    def core_reset(now):
        core.reset()
        register.reset()
        state.update(pass_pending=False, ready_at=now + core_clear_cycles, last_sent=None,
                     mailbox_free=now, processed=0, skips=0, epoch=state["epoch"] + 1)
        if state["hold"]:
            state["granted"] = True
            grant_banks(now)
        stave.drop_count = 0
        stave.frame_errors = 0
        post(now + core_clear_cycles, 2, core_ready)

    send_restart(0, 0)
    for index, (start, end) in enumerate(frames):
        if end < start:
            raise ValueError(f"frame {index} ends before it starts")
        post(start, 4, frame_start, index)
        post(end, 3, frame_end, index)
    for time in pings:
        post(time + arrival_latency, 1, deliver_ping)
    for time in stave_resets:
        post(time, 5, stave_reset)
    for time in core_resets:
        post(time, 5, core_reset)

    while queue:
        time, _priority, _order, action, arguments = heapq.heappop(queue)
        action(time, *arguments)

    result.counters = {
        "SNAPSHOT_COUNT": state["processed"],
        "SKIP_COUNT": state["skips"],
        "DROP_COUNT": stave.drop_count,
        "FRAME_ERRORS": stave.frame_errors,
    }
    result.load_frame = register.value
    return result


class AmbiguousSchedule(Exception):
    pass


def predict_schedule(frames, lanes=4, latencies=(2, 8, 24), start_latencies=(0, 16), **options):
    """Schedule that holds for every combination of message and start latency.

    Raises AmbiguousSchedule when the outcome depends on them, so that a bench
    case is moved away from a boundary instead of matching one implementation.
    """
    outcomes = {}
    first = None
    for arrival, release, start in itertools.product(latencies, latencies, start_latencies):
        schedule = simulate_schedule(frames, lanes, arrival_latency=arrival, release_latency=release,
                                     start_latency=start, **options)
        outcomes.setdefault(schedule.outcome(), []).append((arrival, release, start))
        if first is None:
            first = schedule
    if len(outcomes) > 1:
        raise AmbiguousSchedule(f"{len(outcomes)} outcomes over latencies {sorted(outcomes.values())}")
    return first


def predict_beams(snapshots, schedule, table, average_shift, chip=None):
    """Beam words of each processed snapshot of `schedule`, in order.

    `snapshots` holds the stave words of frame 0, 1, 2, ...; a slot still
    holding a cleared snapshot reads zeros. Every processed snapshot's window
    is complete, so its six slots are written from the frames its tags name.
    """
    chip = chip if chip is not None else Chaffinch(table)
    beams = []
    for entry in schedule.processed:
        number = entry["number"]
        for age, arrival in zip(range(MAX_COARSE_DELAY, -1, -1), entry["window"]):
            slot = (number - age) % SLOTS
            if arrival is None:
                chip.slots[slot] = [0] * SAMPLES_PER_SLOT
            else:
                chip.write_snapshot(slot, snapshots[arrival])
        beams.append(chip.process(number, average_shift, load=entry["load"]))
    return beams


def regular_frames(count, spacing, first=2000, length=1178):
    """Frames of 512 consecutive stave words every `spacing` core cycles (1178 at 50 MHz)."""
    return [(first + k * spacing, first + k * spacing + length) for k in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Predict which snapshots the core processes.")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--spacing", type=int, required=True, help="core cycles between frame starts")
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--length", type=int, default=1178, help="core cycles from word 0 to word 511")
    arguments = parser.parse_args()

    frames = regular_frames(arguments.count, arguments.spacing, length=arguments.length)
    schedule = predict_schedule(frames, arguments.lanes)
    for arrival in schedule.arrivals:
        if arrival["kind"] != RESTART:
            print(f"frame {arrival['arrival']:4d}  number {arrival['number']:3d}  {arrival['kind']}")
    for entry in schedule.processed:
        print(f"processed {entry['number']:3d}  start {entry['start']:8d}  end {entry['end']:8d}"
              f"  frames {entry['window']}")
    print("skipped", schedule.skipped)
    print(" ".join(f"{name}={value}" for name, value in schedule.counters.items()))
    if schedule.hazards:
        print("hazards", schedule.hazards)


if __name__ == "__main__":
    main()
