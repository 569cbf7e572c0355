# ----------------------------------------------------------------
# bbrx_model.py  -  reference model of the bbrx receiver
# ----------------------------------------------------------------

import math

import numpy as np

# ----------------------------------------------------------------
# Air interface
# ----------------------------------------------------------------

CHIP_RATE_HZ     = 25.0e6
CODE_LENGTH      = 31
PREAMBLE_BYTES   = 10
SFD_BYTES        = (0xD7, 0x46)
SFD_VALUE        = 0x46D7
CRC_POLYNOMIAL   = 0x1021
CRC_INITIAL      = 0xFFFF
MAXIMUM_LENGTH   = 255


def code_chips():
    sequence = [1, 1, 1, 1, 1]
    while len(sequence) < CODE_LENGTH:
        n = len(sequence) - 5
        sequence.append(sequence[n + 2] ^ sequence[n])
    return sequence


CODE_BITS   = code_chips()
CODE_VALUES = np.array([1 - 2 * bit for bit in CODE_BITS], dtype=np.int64)

# ----------------------------------------------------------------
# Converter and front end
# ----------------------------------------------------------------

SAMPLE_RATE_HZ    = 100.0e6
SAMPLES_PER_CHIP  = 4
PHASES            = 8
AMPLITUDE         = 40
SAMPLE_MINIMUM    = -128
SAMPLE_MAXIMUM    = 127
NIBBLE_MINIMUM    = -8
NIBBLE_MAXIMUM    = 7

# ----------------------------------------------------------------
# Search
# ----------------------------------------------------------------

WINDOW_SYMBOLS    = 8
WINDOW_CHIPS      = WINDOW_SYMBOLS * CODE_LENGTH
SUM_SYMBOLS       = 7
HYPOTHESES        = CODE_LENGTH * PHASES
THRESHOLD_SCALE   = 16 * HYPOTHESES
THRESHOLD_RESET   = 64
WINDOWS_RESET     = 2
LATEST_SYMBOL     = 32
SFD_DEADLINE      = 48
WINDOW_CAP        = {24: 1, 32: 2, 40: 2, 48: 3}

# ----------------------------------------------------------------
# Schedule timing
# ----------------------------------------------------------------

# Chip 0 reaches the core about 33 cycles after the slot start: 3 to 4
# converter edges through the fe_run synchronizer, enable register and
# gate, one more word to complete the chip word, then the FIFO crossing.
# The lane latency is the energy lane's square-and-add pipeline. Both are
# estimates until the RTL fixes them.
CORE_PERIOD_NS       = 7.518
ADC_PERIOD_NS        = 40.0
CYCLES_PER_CHIP      = ADC_PERIOD_NS / CORE_PERIOD_NS
CHIP0_VALID_CYCLES   = 33
REPLAY_LATENCY       = 5
LANE_LATENCY         = 2

# ----------------------------------------------------------------
# Tracking loop gains
# ----------------------------------------------------------------

# Every gain is a right shift. Phase and frequency are in NCO units
# (2^16 a turn), the frequency word per chip.
TRACKING_LOOP_GAINS = {
    "phase_shift":        1,   # NCO phase += error >> 1 at each symbol end
    "frequency_shift":    8,   # frequency += error >> 8 at each symbol end
    "aid_shift":          6,   # frequency += rotation >> 6 in the pull-in
    "pull_in_symbols":    6,   # data-aided symbols from the tracking start
    "dll_band_shift":     2,   # early-late dead band = |prompt| >> 2
    "dll_votes":          2,   # votes in one direction to move one phase
}

NCO_BITS          = 16
NCO_TURN          = 1 << NCO_BITS
TABLE_STEPS       = 64
TABLE_AMPLITUDE   = 63
PREAMBLE_ANGLE    = NCO_TURN // 8


# ----------------------------------------------------------------
# CRC and frames
# ----------------------------------------------------------------

def crc16(data, crc=CRC_INITIAL):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ CRC_POLYNOMIAL) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def frame_bytes(payload):
    if len(payload) > MAXIMUM_LENGTH:
        raise ValueError("payload longer than 255 bytes")
    body = [len(payload)] + list(payload)
    crc = crc16(body)
    return body + [crc >> 8, crc & 0xFF]


def air_bytes(frame):
    return [0x00] * PREAMBLE_BYTES + list(SFD_BYTES) + list(frame)


def crc_good(frame):
    return crc16(frame) == 0


# ----------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------

def byte_symbols(data):
    symbols = []
    for byte in data:
        for pair in range(4):
            b0 = (byte >> (2 * pair)) & 1
            b1 = (byte >> (2 * pair + 1)) & 1
            symbols.append((b0, b1))
    return symbols


def transmit(data):
    symbols = byte_symbols(data)
    values = np.array([complex(1 - 2 * b0, 1 - 2 * b1) for b0, b1 in symbols])
    return (values[:, None] * CODE_VALUES[None, :]).reshape(-1)


# ----------------------------------------------------------------
# Channel and converter
# ----------------------------------------------------------------

class Burst:
    """Transmitted chips placed on the converter's sample axis."""

    def __init__(self, chips, start_sample, cfo_hz=0.0, carrier_phase=0.0, chip_shape="rectangular"):
        self.chips = chips
        self.start_sample = start_sample
        self.cfo_hz = cfo_hz
        self.carrier_phase = carrier_phase
        self.chip_shape = chip_shape

    def values(self, chip_position):
        """Baseband value at chip positions (chip n spans n to n + 1)."""
        if self.chip_shape == "rectangular":
            chip = np.floor(chip_position).astype(np.int64)
            inside = (chip >= 0) & (chip < len(self.chips))
            values = np.zeros(chip_position.shape, dtype=np.complex128)
            values[inside] = self.chips[chip[inside]]
            return values

        # Triangular chips peak at the chip centre and reach the
        # neighbouring centres, so the signal is linear between centres.
        if self.chip_shape == "triangular":
            padded = np.concatenate(([0], self.chips, [0]))
            before = np.floor(chip_position - 0.5).astype(np.int64)
            fraction = chip_position - 0.5 - before
            inside = (before >= -1) & (before < len(self.chips))
            values = np.zeros(chip_position.shape, dtype=np.complex128)
            index = before[inside] + 1
            values[inside] = (1.0 - fraction[inside]) * padded[index] + fraction[inside] * padded[index + 1]
            return values

        raise ValueError("unknown chip shape " + self.chip_shape)

    def first_word(self):
        return int(math.ceil(self.start_sample)) // SAMPLES_PER_CHIP

    def last_word(self, ppm):
        span = len(self.chips) * SAMPLES_PER_CHIP * (1.0 + ppm * 1.0e-6)
        return int(math.ceil(self.start_sample + span)) // SAMPLES_PER_CHIP


def noise_sigma(snr_db, amplitude=AMPLITUDE):
    signal_power = 2.0 * amplitude * amplitude
    return math.sqrt(signal_power / 10.0 ** (snr_db / 10.0) / 2.0)


def converter_samples(words, bursts, ppm, snr_db, seed, amplitude=AMPLITUDE):
    """Complex 8-bit samples, 4 a word. The converter runs at 100 Msps x (1 + ppm)."""
    count = words * SAMPLES_PER_CHIP
    index = np.arange(count, dtype=np.float64)
    sample_period = 1.0 / (SAMPLE_RATE_HZ * (1.0 + ppm * 1.0e-6))
    time = index * sample_period
    signal = np.zeros(count, dtype=np.complex128)

    for burst in bursts:
        chip_position = (index - burst.start_sample) / (SAMPLES_PER_CHIP * (1.0 + ppm * 1.0e-6))
        inside = (chip_position > -1.0) & (chip_position < len(burst.chips) + 1.0)
        rotation = np.exp(1j * (2.0 * math.pi * burst.cfo_hz * time[inside] + burst.carrier_phase))
        signal[inside] += amplitude * burst.values(chip_position[inside]) * rotation

    generator = np.random.RandomState(seed)
    sigma = noise_sigma(snr_db, amplitude)
    noise_i = generator.normal(0.0, sigma, count)
    noise_q = generator.normal(0.0, sigma, count)

    sample_i = np.clip(np.floor(signal.real + noise_i + 0.5), SAMPLE_MINIMUM, SAMPLE_MAXIMUM)
    sample_q = np.clip(np.floor(signal.imag + noise_q + 0.5), SAMPLE_MINIMUM, SAMPLE_MAXIMUM)
    return sample_i.astype(np.int64), sample_q.astype(np.int64)


def pack_converter_words(sample_i, sample_q):
    words = []
    for n in range(len(sample_i) // SAMPLES_PER_CHIP):
        word = 0
        for i in range(SAMPLES_PER_CHIP):
            s = n * SAMPLES_PER_CHIP + i
            field = ((int(sample_i[s]) & 0xFF) << 8) | (int(sample_q[s]) & 0xFF)
            word |= field << (16 * i)
        words.append(word)
    return words


def unpack_converter_words(words):
    packed = np.array(words, dtype=np.uint64)
    shifts = np.arange(SAMPLES_PER_CHIP, dtype=np.uint64) * np.uint64(16)
    fields = (packed[:, None] >> shifts[None, :]) & np.uint64(0xFFFF)
    upper = ((fields >> np.uint64(8)) & np.uint64(0xFF)).astype(np.int64)
    lower = (fields & np.uint64(0xFF)).astype(np.int64)
    sample_i = np.where(upper > 127, upper - 256, upper)
    sample_q = np.where(lower > 127, lower - 256, lower)
    return sample_i, sample_q


def hex_lines(words):
    return ["%016x" % word for word in words]


# ----------------------------------------------------------------
# Front end
# ----------------------------------------------------------------

def quantize(value):
    return np.clip((value + 128) >> 8, NIBBLE_MINIMUM, NIBBLE_MAXIMUM)


def interpolate(samples, history=0):
    """Phase values of every chip word, one row a converter word.

    Row n needs word n + 1, so the last word gives no row. The sample before
    word 0 is the history value (reset value 0).
    """
    words = samples.shape[0]
    extended = np.zeros((words - 1, 7), dtype=np.int64)
    extended[0, 0] = history
    extended[1:, 0] = samples[:-2, 3]
    extended[:, 1:5] = samples[:-1, :]
    extended[:, 5:7] = samples[1:, 0:2]

    values = np.zeros((words - 1, PHASES), dtype=np.int64)
    for i in range(SAMPLES_PER_CHIP):
        x_before = extended[:, i]
        x_this = extended[:, i + 1]
        x_next = extended[:, i + 2]
        x_after = extended[:, i + 3]
        values[:, 2 * i] = 16 * x_this
        values[:, 2 * i + 1] = 9 * (x_this + x_next) - (x_before + x_after)
    return values


def front_end(words, history=0):
    """Nibbles of every chip word: arrays (chips, 8) of I and Q, signed."""
    sample_i, sample_q = unpack_converter_words(words)
    nibble_i = quantize(interpolate(sample_i, history))
    nibble_q = quantize(interpolate(sample_q, history))
    return nibble_i, nibble_q


def pack_chip_word(nibble_i, nibble_q):
    word = 0
    for p in range(PHASES):
        field = ((int(nibble_i[p]) & 0xF) << 4) | (int(nibble_q[p]) & 0xF)
        word |= field << (8 * p)
    return word


def unpack_chip_word(word):
    nibble_i = []
    nibble_q = []
    for p in range(PHASES):
        field = (word >> (8 * p)) & 0xFF
        upper = field >> 4
        lower = field & 0xF
        nibble_i.append(upper - 16 if upper > 7 else upper)
        nibble_q.append(lower - 16 if lower > 7 else lower)
    return nibble_i, nibble_q


# ----------------------------------------------------------------
# Search
# ----------------------------------------------------------------

_offsets = np.arange(CODE_LENGTH)[:, None, None]
_symbols = np.arange(SUM_SYMBOLS)[None, :, None]
_chips = np.arange(CODE_LENGTH)[None, None, :]
SEARCH_ADDRESS = _offsets + CODE_LENGTH * _symbols + _chips


def symbol_sums(window_i, window_q):
    """S_I and S_Q for every (offset, symbol, phase), shape (31, 7, 8)."""
    gathered_i = window_i[SEARCH_ADDRESS]
    gathered_q = window_q[SEARCH_ADDRESS]
    code = CODE_VALUES[None, None, :, None]
    return (gathered_i * code).sum(axis=2), (gathered_q * code).sum(axis=2)


def window_energies(window_i, window_q):
    """E(k, p) over exactly seven symbols, shape (31, 8)."""
    sum_i, sum_q = symbol_sums(window_i, window_q)
    return (sum_i * sum_i + sum_q * sum_q).sum(axis=1)


class SearchResult:
    def __init__(self, energies, threshold):
        self.energies = energies
        flat = energies.reshape(-1)

        # Lowest k first, then lowest p, so argmax keeps the tie rule
        best = int(np.argmax(flat))
        self.offset = best // PHASES
        self.phase = best % PHASES
        self.energy = int(flat[best])
        self.energy_sum = int(flat.sum())
        self.threshold = threshold
        self.found = THRESHOLD_SCALE * self.energy > threshold * self.energy_sum

    def ratio(self):
        if self.energy_sum == 0:
            return 0.0
        return self.energy * HYPOTHESES / self.energy_sum

    def row(self):
        return (int(self.found), self.offset, self.phase, self.energy, self.energy_sum)


def search_window(chip_i, chip_q, start_chip, threshold=THRESHOLD_RESET):
    window_i = chip_i[start_chip:start_chip + WINDOW_CHIPS]
    window_q = chip_q[start_chip:start_chip + WINDOW_CHIPS]
    if window_i.shape[0] != WINDOW_CHIPS:
        raise ValueError("stream ends inside the search window")
    return SearchResult(window_energies(window_i, window_q), threshold)


def search_passes(window_i, window_q, correlators, threshold=THRESHOLD_RESET):
    """Scalar search in the order of the passes, with masking and the tie rule."""
    rows = correlators // PHASES
    passes = -(-CODE_LENGTH // rows)
    best = None
    energy_sum = 0
    for j in range(passes):
        for r in range(rows):
            k = j * rows + r
            if k >= CODE_LENGTH:
                continue
            for p in range(PHASES):
                energy = 0
                for m in range(SUM_SYMBOLS):
                    sum_i = 0
                    sum_q = 0
                    for n in range(CODE_LENGTH):
                        address = k + CODE_LENGTH * m + n
                        sum_i += int(CODE_VALUES[n]) * int(window_i[address, p])
                        sum_q += int(CODE_VALUES[n]) * int(window_q[address, p])
                    energy += sum_i * sum_i + sum_q * sum_q
                energy_sum += energy
                if best is None or energy > best[0] or (energy == best[0] and (k, p) < (best[1], best[2])):
                    best = (energy, k, p)
    found = THRESHOLD_SCALE * best[0] > threshold * energy_sum
    return (int(found), best[1], best[2], best[0], energy_sum)


# ----------------------------------------------------------------
# Search schedule
# ----------------------------------------------------------------

def search_cycles(correlators):
    rows = correlators // PHASES
    passes = -(-CODE_LENGTH // rows)
    return passes, passes * WINDOW_CHIPS + REPLAY_LATENCY + rows + LANE_LATENCY


def chip_valid_cycle(chip):
    return CHIP0_VALID_CYCLES + chip * CYCLES_PER_CHIP


def chip_at_cycle(cycle):
    return int(math.floor((cycle - CHIP0_VALID_CYCLES) / CYCLES_PER_CHIP))


def search_schedule(correlators, windows):
    """Capture and search times of windows 1 to windows, in core cycles from the slot start."""
    passes, cycles = search_cycles(correlators)
    bank_free = [0.0, 0.0]
    engine_free = 0.0
    next_chip = 0
    schedule = []

    for n in range(1, windows + 1):
        bank = (n - 1) % 2
        start = next_chip
        while start % CODE_LENGTH != 0 or chip_valid_cycle(start) <= bank_free[bank]:
            start += 1
        end = start + WINDOW_CHIPS - 1
        captured = chip_valid_cycle(end)
        search_start = math.floor(max(captured, engine_free)) + 1
        result = search_start + cycles
        result_chip = chip_at_cycle(result)
        schedule.append({
            "window":        n,
            "bank":          bank,
            "start_chip":    start,
            "end_chip":      end,
            "pause_chips":   start - next_chip,
            "search_start":  search_start,
            "result_cycle":  result,
            "result_chip":   result_chip,
            "result_symbol": result_chip // CODE_LENGTH,
            "passes":        passes,
            "search_cycles": cycles,
        })
        bank_free[bank] = result
        engine_free = result
        next_chip = end + 1
    return schedule


# ----------------------------------------------------------------
# Tracking
# ----------------------------------------------------------------

def wrap_angle(angle):
    return ((angle + NCO_TURN // 2) % NCO_TURN) - NCO_TURN // 2


def angle_of(value_i, value_q):
    return wrap_angle(int(round(math.atan2(value_q, value_i) * NCO_TURN / (2.0 * math.pi))))


def _table():
    cosine = []
    sine = []
    for step in range(TABLE_STEPS):
        angle = 2.0 * math.pi * step / TABLE_STEPS
        cosine.append(int(round(TABLE_AMPLITUDE * math.cos(angle))))
        sine.append(int(round(TABLE_AMPLITUDE * math.sin(angle))))
    return cosine, sine


COSINE_TABLE, SINE_TABLE = _table()


def derotate(value_i, value_q, phase):
    step_bits = NCO_BITS - int(math.log2(TABLE_STEPS))
    step = ((phase + (1 << (step_bits - 1))) >> step_bits) % TABLE_STEPS
    cosine = COSINE_TABLE[step]
    sine = SINE_TABLE[step]
    return value_i * cosine + value_q * sine, value_q * cosine - value_i * sine


def magnitude(value_i, value_q):
    return abs(value_i) + abs(value_q)


def decision_angle(b0, b1):
    return angle_of(1 - 2 * b0, 1 - 2 * b1)


class Tracker:
    """Early, prompt and late despreading over the 24-phase select.

    The select is kept as a position in the flat phase stream (8 a chip). Its
    phase within the chip, position % 8, is the prompt index P - 8, and a
    change of position // 8 is a move of the chip counter.
    """

    def __init__(self, chip_i, chip_q, start_chip, found_phase, gains=None):
        self.stream_i = chip_i.reshape(-1)
        self.stream_q = chip_q.reshape(-1)
        self.gains = dict(TRACKING_LOOP_GAINS if gains is None else gains)
        self.start_chip = start_chip
        self.found_phase = found_phase
        self.shift = 0
        self.votes = 0
        self.nco_phase = 0
        self.frequency = 0
        self.previous_angle = None
        self.symbol = 0
        self.history = []

    def chip_offset(self):
        return (self.found_phase + self.shift) // PHASES

    def symbol_available(self):
        last = PHASES * (self.start_chip + (self.symbol + 1) * CODE_LENGTH) + self.found_phase + self.shift + 2
        return last < self.stream_i.shape[0]

    def track_symbol(self):
        gains = self.gains
        early = [0, 0]
        prompt = [0, 0]
        late = [0, 0]
        base = PHASES * (self.start_chip + self.symbol * CODE_LENGTH) + self.found_phase + self.shift

        for n in range(CODE_LENGTH):
            position = base + PHASES * n
            code = int(CODE_VALUES[n])
            for accumulator, tap in ((early, position - 2), (prompt, position), (late, position + 2)):
                value_i, value_q = derotate(int(self.stream_i[tap]), int(self.stream_q[tap]), self.nco_phase)
                accumulator[0] += code * value_i
                accumulator[1] += code * value_q
            self.nco_phase = (self.nco_phase + self.frequency) % NCO_TURN

        # Decision
        b0 = 1 if prompt[0] < 0 else 0
        b1 = 1 if prompt[1] < 0 else 0

        # Phase error, data-aided in the pull-in
        prompt_angle = angle_of(prompt[0], prompt[1])
        pull_in = self.symbol < gains["pull_in_symbols"]
        if pull_in:
            error = wrap_angle(prompt_angle - PREAMBLE_ANGLE)
        else:
            error = wrap_angle(prompt_angle - decision_angle(b0, b1))

        # Frequency aid from consecutive prompts
        rotation = 0
        if pull_in and self.previous_angle is not None:
            rotation = wrap_angle(prompt_angle - self.previous_angle)
            self.frequency += rotation >> gains["aid_shift"]

        # Phase loop
        correction = error >> gains["phase_shift"]
        self.nco_phase = (self.nco_phase + correction) % NCO_TURN
        self.frequency += error >> gains["frequency_shift"]
        self.frequency = max(-NCO_TURN // 2, min(NCO_TURN // 2 - 1, self.frequency))
        self.previous_angle = wrap_angle(prompt_angle - correction)

        # Delay-locked loop
        early_magnitude = magnitude(*early)
        late_magnitude = magnitude(*late)
        band = magnitude(*prompt) >> gains["dll_band_shift"]
        if early_magnitude - late_magnitude > band:
            self.votes += 1
        elif late_magnitude - early_magnitude > band:
            self.votes -= 1
        step = 0
        if self.votes >= gains["dll_votes"]:
            step = -1
            self.votes = 0
        elif self.votes <= -gains["dll_votes"]:
            step = 1
            self.votes = 0
        before = self.chip_offset()
        self.shift += step
        moved = self.chip_offset() - before

        record = {
            "symbol":     self.symbol,
            "bits":       (b0, b1),
            "prompt":     tuple(prompt),
            "early":      early_magnitude,
            "late":       late_magnitude,
            "error":      error,
            "rotation":   rotation,
            "frequency":  self.frequency,
            "shift":      self.shift,
            "prompt_index": 8 + (self.found_phase + self.shift) % PHASES,
            "chip_move":  moved,
        }
        self.history.append(record)
        self.symbol += 1
        return record


# ----------------------------------------------------------------
# Deframer
# ----------------------------------------------------------------

class Deframer:
    def __init__(self, deadline=SFD_DEADLINE):
        self.deadline = deadline
        self.shift_register = 0
        self.bits_seen = 0
        self.symbols = 0
        self.sfd_symbol = None
        self.frame = []
        self.byte = 0
        self.byte_bits = 0
        self.state = "sfd"

    def push_symbol(self, b0, b1):
        self.symbols += 1
        for bit in (b0, b1):
            if self.state == "sfd":
                self.shift_register = (self.shift_register >> 1) | (bit << 15)
                self.bits_seen += 1
            elif self.state == "frame":
                self.byte |= bit << self.byte_bits
                self.byte_bits += 1
                if self.byte_bits == 8:
                    self.frame.append(self.byte)
                    self.byte = 0
                    self.byte_bits = 0
                    if len(self.frame) == self.frame[0] + 3:
                        self.state = "done"

        # SFD matched only at symbol ends
        if self.state == "sfd":
            if self.bits_seen >= 16 and self.shift_register == SFD_VALUE:
                self.state = "frame"
                self.sfd_symbol = self.symbols
            elif self.symbols >= self.deadline:
                self.state = "timeout"
        return self.state

    def crc_good(self):
        return self.state == "done" and crc_good(self.frame)


def mac_beats(frame, good, aborted=False):
    """MAC stream beats (tdata, tlast, tuser) of one frame."""
    if aborted:
        return [(byte, 0, 0) for byte in frame] + [(0, 1, 0)]
    beats = [(byte, 0, 0) for byte in frame[:-1]]
    return beats + [(frame[-1], 1, int(good))]


# ----------------------------------------------------------------
# Receiver
# ----------------------------------------------------------------

class SlotResult:
    def __init__(self):
        self.searches = []
        self.accepted = None
        self.result = "no_peak"
        self.tracking_start = None
        self.tracker = None
        self.deframer = None
        self.frame = []
        self.crc_good = False
        self.mac_beats = []


def receive_slot(chip_i, chip_q, chip0_word, correlators=32, threshold=THRESHOLD_RESET,
                 windows=WINDOWS_RESET, latest_symbol=LATEST_SYMBOL,
                 sfd_deadline=SFD_DEADLINE, gains=None, maximum_symbols=None):
    """One slot on the chip words of the whole stream, chip 0 at word chip0_word."""
    result = SlotResult()
    slot_i = chip_i[chip0_word:]
    slot_q = chip_q[chip0_word:]
    searched = min(windows, WINDOW_CAP[correlators])

    for entry in search_schedule(correlators, searched):
        search = search_window(slot_i, slot_q, entry["start_chip"], threshold)
        result.searches.append((entry, search))
        if search.found and entry["result_symbol"] <= latest_symbol:
            result.accepted = (entry, search)
            break

    if result.accepted is None:
        return result

    entry, search = result.accepted
    start = entry["result_chip"] + 1
    while start % CODE_LENGTH != search.offset:
        start += 1
    result.tracking_start = start

    tracker = Tracker(slot_i, slot_q, start, search.phase, gains)
    deframer = Deframer(sfd_deadline)
    result.tracker = tracker
    result.deframer = deframer
    result.result = "stream_end"

    while tracker.symbol_available():
        if maximum_symbols is not None and tracker.symbol >= maximum_symbols:
            break
        record = tracker.track_symbol()
        state = deframer.push_symbol(*record["bits"])
        if state == "timeout":
            result.result = "sfd_timeout"
            break
        if state == "done":
            result.frame = list(deframer.frame)
            result.crc_good = deframer.crc_good()
            result.result = "packet_good" if result.crc_good else "crc_error"
            result.mac_beats = mac_beats(result.frame, result.crc_good)
            break
    return result
