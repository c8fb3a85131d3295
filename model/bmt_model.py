from collections import namedtuple

ID_VALUE = 0xB303
MIN_RUN = 16
QUEUE_DEPTH = 8
USERS = 64
ENTRIES = 16
WIDE_BEAMS = 16
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_GAIN_ANGLE = 0x0002
ADDR_GAIN_RATE = 0x0003
ADDR_STATUS = 0x0004
ADDR_DROP_COUNT = 0x0005
ADDR_SHORT_COUNT = 0x0006
ADDR_FRAMING_COUNT = 0x0007
ADDR_JOB_COUNT = 0x0008
ADDR_USER_CFG = 0x0080
ADDR_R = 0x1000
ADDR_TRK = 0x1800
ADDR_PWR = 0x1C00

STATUS_DROP = 1
STATUS_SHORT = 2
STATUS_FRAMING = 4
STATUS_RSAT = 8
STATUS_FULL = 0x10
STATUS_BITS = 0x1F
STATUS_CLEAR_COUNTERS = 0x8000

INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)

Track = namedtuple("Track", "angle rate count")

# ring timing in ring_clk cycles, cycle 0 carrying a request's data word
REGISTER_ANSWER_CYCLE = 3
SETTLE_CYCLES = 3

# clk edges from the edge that samples a subcarrier to the edge that counts its event
# FULL rises with the queue's count, one edge before a dropped record reaches STATUS
COUNT_EDGE = {"framing": 2, "short": 2, "job": 11, "full": 35, "drop": 36}


def queue_step(count, push, pop):
    # one clk edge of the record queue: the head leaves first, so a record that
    # arrives as it leaves is kept, and only a rise to the depth sets FULL
    kept = count - int(pop and count > 0)
    accepted = push and kept < QUEUE_DEPTH
    new = kept + int(accepted)
    return new, push and not accepted, count < QUEUE_DEPTH and new == QUEUE_DEPTH


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(high, max(low, value))


def chan_est(y_i, y_q, x_i, x_q, shift):
    y_i = to_signed(y_i, 12)
    y_q = to_signed(y_q, 12)
    x_i = to_signed(x_i, 8)
    x_q = to_signed(x_q, 8)
    v_i = y_i * x_i + y_q * x_q
    v_q = y_q * x_i - y_i * x_q
    if shift > 0:
        v_i = (v_i + (1 << (shift - 1))) >> shift
        v_q = (v_q + (1 << (shift - 1))) >> shift
    return clamp(v_i, -128, 127), clamp(v_q, -128, 127)


def covariance_terms(h):
    terms = [hi * hi + hq * hq for hi, hq in h]
    for p, q in PAIRS:
        terms.append(h[p][0] * h[q][0] + h[p][1] * h[q][1])
        terms.append(h[p][1] * h[q][0] - h[p][0] * h[q][1])
    return terms


def ltu(r, s, k):
    value = r - (r >> k) + s
    saturated = clamp(value, INT32_MIN, INT32_MAX)
    return saturated, saturated != value


def codeword(g):
    return [((p * g + 8) // 16) % 8 for p in range(4)]


def scale_45(v):
    return (181 * v) >> 8


def pair_term(a, b, d):
    if d == 0:
        return a
    if d == 1:
        return scale_45(a - b)
    if d == 2:
        return -b
    if d == 3:
        return scale_45(-a - b)
    if d == 4:
        return -a
    if d == 5:
        return scale_45(b - a)
    if d == 6:
        return b
    return scale_45(a + b)


def metric(r_entries, g, clamp_negative=True):
    m = codeword(g)
    total = sum(r_entries[0:4])
    for index, (p, q) in enumerate(PAIRS):
        a = r_entries[4 + 2 * index]
        b = r_entries[5 + 2 * index]
        total += 2 * pair_term(a, b, (m[q] - m[p]) % 8)
    if clamp_negative:
        total = max(total, 0)
    return total


def power16(m):
    if m < 0:
        raise ValueError("metric must be clamped before compression")
    e = max(0, m.bit_length() - 11)
    return e * 2048 + (m >> e)


def beam_power(r_entries, g):
    return power16(metric(r_entries, g))


def best_wide(powers):
    best = 0
    for u in range(1, WIDE_BEAMS):
        if powers[u] > powers[best]:
            best = u
    return best


def sweep(r_entries):
    powers = [beam_power(r_entries, 8 * u + 4) for u in range(WIDE_BEAMS)]
    u = best_wide(powers)
    return powers, u, 8 * u + 4, powers[u]


def bisect(r_entries, powers):
    u = best_wide(powers)
    start = 8 * u
    for width in (4, 2, 1):
        left = beam_power(r_entries, start + width // 2)
        right = beam_power(r_entries, start + width + width // 2)
        if right > left:
            start += width
            power = right
        else:
            power = left
    return u, start, power


def tracker(state, g, gain_angle, gain_rate):
    z = 512 * g
    if state is None:
        return Track(z, 0, 1)
    ka = to_signed(gain_angle, 16)
    kr = to_signed(gain_rate, 16)
    predicted = (state.angle + state.rate) % 65536
    error = to_signed(z - predicted, 16)
    angle = (predicted + ((ka * error + (1 << 14)) >> 15)) % 65536
    rate = clamp(state.rate + ((kr * error + (1 << 14)) >> 15), -32768, 32767)
    count = (state.count + 1) % 256
    return Track(angle, rate, count)


def pack_tracker(track, g, swept, u):
    trk0 = track.angle | (g << 16) | (int(swept) << 23) | (u << 24)
    trk1 = (track.rate & 0xFFFF) | (track.count << 16)
    return trk0, trk1


def unpack_tracker(trk0, trk1):
    return Track(trk0 & 0xFFFF, to_signed(trk1, 16), (trk1 >> 16) & 0xFF)


def pack_record(user, swept, g, power, angle, rate, init, saturated):
    return ((user & 0x3F) << 58
            | int(swept) << 57
            | (g & 0x7F) << 50
            | (power & 0xFFFF) << 34
            | (angle & 0xFFFF) << 18
            | (rate & 0xFFFF) << 2
            | int(init) << 1
            | int(saturated))


def unpack_record(record):
    return {
        "user": (record >> 58) & 0x3F,
        "sweep": (record >> 57) & 1,
        "grid": (record >> 50) & 0x7F,
        "power": (record >> 34) & 0xFFFF,
        "angle": (record >> 18) & 0xFFFF,
        "rate": to_signed(record >> 2, 16),
        "init": (record >> 1) & 1,
        "saturation": record & 1,
    }


class BmtModel:
    def __init__(self):
        self.records = []
        self.core_reset()

    def core_reset(self):
        self.control = 0x0004
        self.gain_angle = 0x4000
        self.gain_rate = 0x1000
        self.status = 0
        self.queued = 0
        self.drop_count = 0
        self.short_count = 0
        self.framing_count = 0
        self.job_count = 0
        self.user_cfg = [0] * USERS

        # the macros keep their words, but a clear valid bit hides them until a full rewrite
        self.r_store = [None] * USERS
        self.trk_store = [None] * USERS
        self.pwr_store = [None] * USERS
        self.r_valid = [False] * USERS
        self.trk_valid = [False] * USERS
        self.swept = [False] * USERS
        self.countdown = [0] * USERS
        self.snapshot = None
        self.state = "drop"
        self.run_user = None

    # stream capture

    def subcarrier(self, first, last, user, ref_i, ref_q, rx_i, rx_q):
        user &= 0x3F

        if first:
            if self.state == "run":
                self.framing_error()
            self.start_run(user)
        elif self.state != "run" or user != self.run_user:
            if self.state != "drop":
                self.framing_error()
            self.state = "idle" if last else "drop"
            return []

        self.add_subcarrier(ref_i, ref_q, rx_i, rx_q)
        if not last:
            return []

        self.state = "idle"
        if self.run_length < MIN_RUN:
            self.short_count = min(0xFFFF, self.short_count + 1)
            self.status |= STATUS_SHORT
            return []
        return [self.job()]

    def framing_error(self):
        self.framing_count = min(0xFFFF, self.framing_count + 1)
        self.status |= STATUS_FRAMING

    def start_run(self, user):
        self.state = "run"
        self.run_user = user
        self.run_shift = self.user_cfg[user] & 0xF
        self.run_k = ((self.user_cfg[user] >> 4) & 0x7) + 1
        self.run_length = 0
        self.run_sum = [0] * ENTRIES

    def add_subcarrier(self, ref_i, ref_q, rx_i, rx_q):
        h = [chan_est(rx_i[p], rx_q[p], ref_i, ref_q, self.run_shift)
             for p in range(4)]
        for e, term in enumerate(covariance_terms(h)):
            self.run_sum[e] += term
        self.run_length += 1

    def note_drop(self, count=1):
        if count > 0:
            self.drop_count = min(0xFFFF, self.drop_count + count)
            self.status |= STATUS_DROP

    def note_full(self):
        self.status |= STATUS_FULL

    # record queue

    def queue_edge(self, push=False, pop=False):
        self.queued, dropped, full = queue_step(self.queued, push, pop)
        if dropped:
            self.note_drop()
        if full:
            self.note_full()
        return not dropped

    # update job

    def job(self):
        user = self.run_user
        self.job_count = (self.job_count + 1) % 65536

        old = self.r_entries(user)
        new = []
        saturated = False
        for e in range(ENTRIES):
            value, clamped = ltu(old[e], to_signed(self.run_sum[e], 32), self.run_k)
            new.append(value)
            saturated |= clamped
        self.r_store[user] = new
        self.r_valid[user] = True
        if saturated:
            self.status |= STATUS_RSAT

        swept = not self.swept[user] or self.countdown[user] == 0
        if swept:
            powers, u, g, power = sweep(new)
            self.pwr_store[user] = powers
            self.swept[user] = True
            self.countdown[user] = max(0, (self.control & 0xF) - 1)
        else:
            u, g, power = bisect(new, self.power_word(user))
            self.countdown[user] -= 1

        if self.trk_valid[user]:
            previous = unpack_tracker(*self.trk_store[user])
        else:
            previous = None
        track = tracker(previous, g, self.gain_angle, self.gain_rate)
        self.trk_store[user] = pack_tracker(track, g, swept, u)
        self.trk_valid[user] = True

        record = pack_record(user, swept, g, power, track.angle, track.rate,
                             previous is None, saturated)
        self.records.append(record)
        return record

    # per-user state

    def r_entries(self, user):
        if not self.r_valid[user]:
            return [0] * ENTRIES
        return list(self.r_store[user])

    def tracker_words(self, user):
        if not self.trk_valid[user]:
            return 0, 0
        return self.trk_store[user]

    def power_word(self, user):
        if not self.trk_valid[user]:
            return [0] * WIDE_BEAMS
        return list(self.pwr_store[user])

    # control ring

    def decode(self, addr):
        if ADDR_USER_CFG <= addr < ADDR_USER_CFG + USERS:
            return "cfg", addr - ADDR_USER_CFG, 0
        if ADDR_R <= addr < ADDR_R + 32 * USERS:
            return "r", (addr - ADDR_R) >> 5, addr & 31
        if ADDR_TRK <= addr < ADDR_TRK + 4 * USERS:
            return "trk", (addr - ADDR_TRK) >> 2, addr & 3
        if ADDR_PWR <= addr < ADDR_PWR + 16 * USERS:
            return "pwr", (addr - ADDR_PWR) >> 4, addr & 15
        if ADDR_ID <= addr <= ADDR_JOB_COUNT:
            return "reg", 0, addr
        return None, 0, 0

    def group_parts(self, window, user):
        if window == "r":
            parts = []
            for value in self.r_entries(user):
                parts += [value & 0xFFFF, (value >> 16) & 0xFFFF]
            return parts
        if window == "trk":
            trk0, trk1 = self.tracker_words(user)
            return [trk0 & 0xFFFF, trk0 >> 16, trk1 & 0xFFFF, trk1 >> 16]
        return self.power_word(user)

    def ring_read(self, addr):
        window, user, part = self.decode(addr & 0xFFFF)
        if window is None:
            return 0, True
        if window == "reg":
            return self.read_register(part), False
        if window == "cfg":
            return self.user_cfg[user], False

        if part == 0 or self.snapshot is None or self.snapshot[0] != (window, user):
            self.snapshot = ((window, user), self.group_parts(window, user))
        return self.snapshot[1][part], False

    def read_register(self, addr):
        return {
            ADDR_ID: ID_VALUE,
            ADDR_CONTROL: self.control,
            ADDR_GAIN_ANGLE: self.gain_angle,
            ADDR_GAIN_RATE: self.gain_rate,
            ADDR_STATUS: self.status,
            ADDR_DROP_COUNT: self.drop_count,
            ADDR_SHORT_COUNT: self.short_count,
            ADDR_FRAMING_COUNT: self.framing_count,
            ADDR_JOB_COUNT: self.job_count,
        }[addr]

    def ring_write(self, addr, data):
        data &= 0xFFFF
        self.snapshot = None
        window, user, part = self.decode(addr & 0xFFFF)
        if window is None:
            return True
        if window == "reg":
            return self.write_register(part, data)
        if window == "cfg":
            self.user_cfg[user] = data & 0x7F
            return False

        # a clear bit means the group is rewritten from zeros
        if window == "r":
            if not self.r_valid[user]:
                self.r_store[user] = [0] * ENTRIES
                self.r_valid[user] = True
            entry, half = part >> 1, part & 1
            value = self.r_store[user][entry] & 0xFFFFFFFF
            if half:
                value = (value & 0x0000FFFF) | (data << 16)
            else:
                value = (value & 0xFFFF0000) | data
            self.r_store[user][entry] = to_signed(value, 32)
            return False

        if not self.trk_valid[user]:
            self.trk_store[user] = (0, 0)
            self.pwr_store[user] = [0] * WIDE_BEAMS
            self.trk_valid[user] = True
        if window == "pwr":
            self.pwr_store[user][part] = data
            return False
        words = list(self.trk_store[user])
        word, upper = part >> 1, part & 1
        if upper:
            words[word] = (words[word] & 0x0000FFFF) | ((data & 0x0FFF) << 16)
        else:
            words[word] = (words[word] & 0x0FFF0000) | data
        self.trk_store[user] = tuple(words)
        return False

    def write_register(self, addr, data):
        if addr == ADDR_ID:
            return True
        if addr == ADDR_CONTROL:
            self.control = data & 0xF
        elif addr == ADDR_GAIN_ANGLE:
            self.gain_angle = data
        elif addr == ADDR_GAIN_RATE:
            self.gain_rate = data
        elif addr == ADDR_STATUS:
            self.status &= ~data & STATUS_BITS
            if data & STATUS_CLEAR_COUNTERS:
                self.drop_count = 0
                self.short_count = 0
                self.framing_count = 0
                self.job_count = 0
        elif addr == ADDR_DROP_COUNT:
            self.drop_count = 0
        elif addr == ADDR_SHORT_COUNT:
            self.short_count = 0
        elif addr == ADDR_FRAMING_COUNT:
            self.framing_count = 0
        elif addr == ADDR_JOB_COUNT:
            self.job_count = 0
        return False


# reply timing


def reply_timing(answer_cycle, core_reset_cycle=None):
    # the node sees a core reset two ring_clk edges after the cycle in which it begins
    if core_reset_cycle is not None:
        seen = max(0, core_reset_cycle + 2)
        if seen <= answer_cycle + SETTLE_CYCLES:
            return True, seen + 2
    return False, answer_cycle + SETTLE_CYCLES + 2


def register_reply(core_reset_cycle=None):
    return reply_timing(REGISTER_ANSWER_CYCLE, core_reset_cycle)


def performed_before_ring_reset(ring_reset_fall_cycle):
    return ring_reset_fall_cycle >= 0
