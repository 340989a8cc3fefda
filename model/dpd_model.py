# ----------------------------------------------------------------------------
# dpd_model.py : bit-exact reference model of lane and sequencer
# ----------------------------------------------------------------------------

# ============================================================================
# Sizes
# ============================================================================

STORE_TAPS = 4
ENTRIES = 64
FULL_WEIGHT = 32
SCHEDULE_SIZE = 256
SEARCH_DEPTH = 32
FIRST_LATENCY = 15
SECOND_LATENCY = 14
REARM_DRAIN = 20
LANE_LINK_OFFSET = 5
TOP_LINK_OFFSET = 8


# ============================================================================
# Fields
# ============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample_parts(sample):
    return signed(sample, 16), signed(sample >> 16, 16)


def sample_word(sample_i, sample_q):
    return ((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF)


def gain_parts(gain):
    return signed(gain, 14), signed(gain >> 14, 14)


def gain_word(gain_i, gain_q):
    return ((gain_q & 0x3FFF) << 14) | (gain_i & 0x3FFF)


# ============================================================================
# Arithmetic
# ============================================================================

def envelope_index(sample_i, sample_q):
    power = sample_i * sample_i + sample_q * sample_q
    if power & (3 << 30):
        return 63
    return (power >> 24) & 0x3F


def blend_weight(k, step):
    if step == 0:
        return FULL_WEIGHT
    return min(FULL_WEIGHT, (k + 1) * step)


def blend_gain(old_gain, new_gain, weight):
    if weight >= FULL_WEIGHT:
        return new_gain
    parts = []
    for old_part, new_part in zip(gain_parts(old_gain), gain_parts(new_gain)):
        parts.append(old_part + (((new_part - old_part) * weight) >> 5))
    return gain_word(*parts)


def round_part(total):
    return max(-32768, min(32767, (total + 2048) >> 12))


def round_saturate(sum_i, sum_q):
    return sample_word(round_part(sum_i), round_part(sum_q))


def multiply(sample, gain):
    sample_i, sample_q = sample_parts(sample)
    gain_i, gain_q = gain_parts(gain)
    return (sample_i * gain_i - sample_q * gain_q,
            sample_i * gain_q + sample_q * gain_i)


def link_word(first, second):
    return (second << 32) | first


# ============================================================================
# Telemetry and kernel store
# ============================================================================

def saturate14(value):
    return max(-8192, min(8191, value))


def report_fields(report):
    return {
        "value": report & 0xFFFFFFF,
        "entry": (report >> 28) & 0x3F,
        "tap": (report >> 34) & 0x3,
        "set": (report >> 36) & 0x3F,
        "op": (report >> 42) & 0x1,
    }


def report_apply(field, report):
    value = report & 0xFFFFFFF
    if (report >> 42) & 1:
        return value
    field_i, field_q = gain_parts(field)
    value_i, value_q = gain_parts(value)
    return gain_word(saturate14(field_i + value_i), saturate14(field_q + value_q))


def report_apply_entry(entry, report):
    shift = 28 * ((report >> 34) & 0x3)
    field = (entry >> shift) & 0xFFFFFFF
    entry &= ~(0xFFFFFFF << shift)
    return entry | (report_apply(field, report) << shift)


def store_bank(entry):
    return entry % 16


def store_row(kernel_set, entry):
    return 4 * kernel_set + entry // 16


# ============================================================================
# Lane kernel switching and datapath
# ============================================================================

class TagResult:

    def __init__(self, beam, accepted):
        self.beam = beam
        self.accepted = accepted
        self.refused = not accepted


class LaneModel:

    def __init__(self, taps=4):
        self.taps = taps
        self.halves = [[[0] * ENTRIES for _ in range(STORE_TAPS)] for _ in range(2)]
        self.live = 0
        self.idle_beam = 0
        self.idle_step = 0
        self.accepted_count = 0
        self.refused_count = 0
        self.blend_done_count = 0
        self.refused_beams = []
        self.reset()

    def reset(self):
        self.half_valid = [False, False]
        self.ready = False
        self.fetch_running = False
        self.fetch_refused = False
        self.beats = 0
        self.blending = False
        self.blend_slot = 0
        self.blend_step = 0
        self.weight = FULL_WEIGHT
        self.last_tag = None
        self.line = [(False, 0, 0)] * self.taps

    @property
    def idle(self):
        return 1 - self.live

    def free(self):
        return not self.fetch_running and not self.ready and not self.blending

    def disable_lane(self):
        self.half_valid = [False, False]
        self.ready = False
        if self.fetch_running:
            self.fetch_refused = True

    def start_fetch(self, beam, step):
        self.fetch_running = True
        self.fetch_refused = False
        self.beats = 0
        self.half_valid[self.idle] = False
        self.ready = False
        self.idle_beam = beam
        self.idle_step = step

    def write_beat(self, entry, data):
        for tap in range(self.taps):
            self.halves[self.idle][tap][entry] = (data >> (28 * tap)) & 0xFFFFFFF
        self.beats += 1
        if self.beats == ENTRIES:
            self.complete_fetch()

    def complete_fetch(self):
        self.fetch_running = False
        self.half_valid[self.idle] = True
        self.ready = not self.fetch_refused

    def load_idle(self, gains, beam, step):
        self.start_fetch(beam, step)
        for tap in range(STORE_TAPS):
            self.halves[self.idle][tap] = list(gains[tap])
        self.complete_fetch()

    def tag(self, beam):
        if self.ready and not self.blending and beam == self.idle_beam:
            old_valid = self.half_valid[self.live]
            self.live = self.idle
            self.ready = False
            self.blending = True
            self.blend_slot = 0
            self.blend_step = self.idle_step if old_valid else 0
            self.accepted_count += 1
            return TagResult(beam, True)
        self.ready = False
        if self.fetch_running:
            self.fetch_refused = True
        self.refused_count += 1
        self.refused_beams.append(beam)
        return TagResult(beam, False)

    def push_slot(self, valid, sample=0, dwell_start=False, beam=0):
        # tag and weight
        self.last_tag = self.tag(beam) if valid and dwell_start else None
        self.weight = blend_weight(self.blend_slot, self.blend_step) if self.blending else FULL_WEIGHT

        # delay line
        if valid:
            sample_i, sample_q = sample_parts(sample)
            entry = (True, sample, envelope_index(sample_i, sample_q))
        else:
            entry = (False, 0, 0)
        self.line = [entry] + self.line[:-1]

        # taps
        result = 0
        if valid and self.half_valid[self.live]:
            sum_i = sum_q = 0
            for tap, (tap_valid, tap_sample, index) in enumerate(self.line):
                if not tap_valid:
                    continue
                gain = blend_gain(self.halves[self.idle][tap][index],
                                  self.halves[self.live][tap][index], self.weight)
                product_i, product_q = multiply(tap_sample, gain)
                sum_i += product_i
                sum_q += product_q
            result = round_saturate(sum_i, sum_q)

        # blend progress
        if self.blending:
            if self.weight == FULL_WEIGHT:
                self.blending = False
                self.blend_done_count += 1
            else:
                self.blend_slot += 1

        return valid, result


# ============================================================================
# Link pairing
# ============================================================================

class LinkModel:

    def __init__(self):
        self.results = {}

    def record(self, edge, valid, result):
        self.results[edge] = (valid, result)

    def flush(self):
        self.results.clear()

    def word(self, edge):
        first = self.results.get(edge - FIRST_LATENCY, (False, 0))
        second = self.results.get(edge - SECOND_LATENCY, (False, 0))
        return first[0] or second[0], link_word(first[1], second[1])


# ============================================================================
# SYSREF phase
# ============================================================================

class PhaseModel:

    def __init__(self, offset=LANE_LINK_OFFSET):
        self.offset = offset
        self.phase_errors = 0
        self.reset()

    def reset(self):
        self.previous = True
        self.armed = True
        self.locked = False
        self.phase_edge = None
        self.rearm_edge = None

    def rearm(self, edge):
        self.armed = False
        self.locked = False
        self.rearm_edge = edge

    def sample(self, edge, sysref):
        rising = sysref and not self.previous
        self.previous = sysref
        if not self.armed and edge > self.rearm_edge + REARM_DRAIN:
            self.armed = True
        if not rising:
            return False
        if self.armed and not self.locked:
            self.locked = True
            self.phase_edge = edge
            return True
        if self.locked and (edge - self.phase_edge) % 2:
            self.phase_errors += 1
        return False

    def link_edge(self, edge):
        return (self.locked and edge >= self.phase_edge + self.offset
                and (edge - self.phase_edge - self.offset) % 2 == 0)


# ============================================================================
# Dwell-schedule sequencer
# ============================================================================

FROM_START, FOLLOW, RESYNC = range(3)


def schedule_word(kernel_set, beam, step, last=False):
    return (int(last) << 31) | ((step & 0x3F) << 16) | ((beam & 0x7) << 8) | (kernel_set & 0x3F)


class SequencerModel:

    def __init__(self):
        self.schedule = [0] * SCHEDULE_SIZE
        self.reset()

    def reset(self):
        self.last_fetched = 0
        self.mode = FROM_START
        self.refused_beam = 0

    def entry_beam(self, entry):
        return (self.schedule[entry] >> 8) & 0x7

    def next_entry(self, entry):
        if self.schedule[entry] >> 31:
            return 0
        return (entry + 1) % SCHEDULE_SIZE

    def accepted(self):
        self.mode = FOLLOW

    def refused(self, beam):
        self.mode = RESYNC
        self.refused_beam = beam

    def choose(self):
        if self.mode == FROM_START:
            entry = 0
        elif self.mode == FOLLOW:
            entry = self.next_entry(self.last_fetched)
        else:
            entry = self.last_fetched
            scan = self.last_fetched
            for _ in range(SEARCH_DEPTH):
                scan = self.next_entry(scan)
                if self.entry_beam(scan) == self.refused_beam:
                    entry = self.next_entry(scan)
                    break
        self.last_fetched = entry
        self.mode = FOLLOW
        return entry
