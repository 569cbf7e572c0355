#!/usr/bin/env python3
# ----------------------------------------------------------------
# make_cases.py  -  writes the testbench cases in tests/cases
# ----------------------------------------------------------------

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bbrx_model as model

# ----------------------------------------------------------------
# Slot timing
# ----------------------------------------------------------------

# The ARM write, the configuration crossing and the slot timer's first
# cycle take about 100 ns. The front end opens 3 to 4 converter edges
# after the slot start, about 140 ns. Chip 0 is therefore expected
# near arm_word + (slot_delay x 7.518 ns + 240 ns) / 40 ns, and every
# case covers 8 words either side of that.
ARM_LATENCY_NS     = 240.0
CHIP0_MARGIN       = 8
SLOT_DELAY         = 256
FIRST_ARM_WORD     = 64
SLOT_GAP_WORDS     = 256
TAIL_WORDS         = 64
NOISE_ONLY_CHIPS   = 1536

# The preamble starts this many chips after the expected chip 0, so the
# window-1 offset lies between LEAD - 8 and LEAD + 8 and is never 0.
LEAD               = 16

# A slot that starts 12 symbols into the preamble. Window 1's result in
# symbol 20 or earlier leaves tracking 8 or more preamble symbols, which
# holds from 32 correlators up; at 24 the result in symbol 24 leaves 4.
SHORT_PREAMBLE_SYMBOLS = 12
SHORT_PREAMBLE_SIZES   = (32, 40, 48)

# Noise far below one converter code, so that a silent converter reads 0
SILENT_SNR_DB = 100.0

# A single-chip slot sends one code chip a symbol from four preamble
# symbols ahead of the delimiter, so that every later decision rests on
# one chip of the code
SINGLE_CHIP_SYMBOL = 4 * model.PREAMBLE_BYTES - 4
FRAME_SYMBOL       = 4 * model.PREAMBLE_BYTES

# Transmitter chip clock 50 ppm slow. A burst edge 0.03 chips ahead of a
# converter sample passes that sample after 600 chips, and one 0.04 chips
# ahead after 800.
SLOW_CLOCK_PPM     = 50.0

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
GENERATOR = "model/make_cases.py"


def expected_chip0(arm_word, slot_delay):
    return arm_word + int(round((slot_delay * model.CORE_PERIOD_NS + ARM_LATENCY_NS) / model.ADC_PERIOD_NS))


def payload_bytes(length, salt):
    return [(37 * i + 11 * salt + 5) & 0xFF for i in range(length)]


# ----------------------------------------------------------------
# Case plans
# ----------------------------------------------------------------

class SlotPlan:
    def __init__(self, payload_length=None, lead=LEAD, fraction=0.5, slot_delay=SLOT_DELAY,
                 carrier_phase=0.0, late=False, corrupt=False, target_phase=None, blank=False,
                 gap_words=SLOT_GAP_WORDS, sent_bytes=None, sizes=None, target_offset=None,
                 chip_stride=None, edge_passes=False):
        self.payload_length = payload_length
        self.chip_stride = chip_stride
        self.edge_passes = edge_passes
        self.sizes = sizes
        self.sent_bytes = sent_bytes
        self.lead = lead
        self.gap_words = gap_words
        self.fraction = fraction
        self.slot_delay = slot_delay
        self.carrier_phase = carrier_phase
        self.late = late
        self.corrupt = corrupt
        self.target_phase = target_phase
        self.target_offset = target_offset
        self.blank = blank


class CasePlan:
    def __init__(self, name, slots, cfo_hz=0.0, ppm=0.0, snr_db=5.0, seed=1,
                 chip_shape="rectangular", expect_crossing=False):
        self.name = name
        self.slots = slots
        self.cfo_hz = cfo_hz
        self.ppm = ppm
        self.snr_db = snr_db
        self.seed = seed
        self.chip_shape = chip_shape
        self.expect_crossing = expect_crossing


def blank_slot(fraction, carrier_phase):
    # Preamble from chip 0, with window 1's words zeroed
    return SlotPlan(payload_length=4, lead=0, fraction=fraction, carrier_phase=carrier_phase, blank=True)


def short_slot(payload_length, fraction, carrier_phase, corrupt=False):
    # Starts 12 symbols into the preamble, as the tracking case's late slot,
    # so that a long run of frames takes less time
    return SlotPlan(payload_length, lead=9 - SHORT_PREAMBLE_SYMBOLS * model.CODE_LENGTH, fraction=fraction,
                    carrier_phase=carrier_phase, corrupt=corrupt, sizes=SHORT_PREAMBLE_SIZES,
                    gap_words=SLOT_GAP_WORDS + SHORT_PREAMBLE_SYMBOLS * model.CODE_LENGTH)


def phase_slot(p):
    # Apex of a triangular chip on phase p of a word
    leads = [9, 12, 15, 16, 19, 20, 22, 13]
    return SlotPlan(payload_length=4, lead=leads[p], fraction=p / 2.0 - 2.0,
                    carrier_phase=0.4 + 0.7 * p, target_phase=p)


# Window 1's result reaches tracking just before the chip with index 7 at
# 32 correlators, so a peak at offset 7 makes the found chip the first one
# after the start. The carrier phases keep the peak on the apex phase, where
# a tie would move it to offset 6.
START_OFFSET = 7


def start_slot(p, carrier_phase):
    return SlotPlan(payload_length=4, lead=START_OFFSET, fraction=p / 2.0 - 2.0,
                    carrier_phase=carrier_phase, target_phase=p, target_offset=START_OFFSET)


def single_chip_index(plan, symbol):
    # Code index kept in a symbol, stepping by the slot's stride, which is
    # prime to 31, so that every index recurs once in 31 symbols
    return (plan.chip_stride * (symbol - SINGLE_CHIP_SYMBOL)) % model.CODE_LENGTH


def single_chip_slot(payload_length, fraction, carrier_phase, stride):
    return SlotPlan(payload_length, fraction=fraction, carrier_phase=carrier_phase, chip_stride=stride)


def slow_clock_slot(payload_length, lead, chip_fraction, carrier_phase, slot_delay):
    # The burst starts chip_fraction into a chip, just ahead of a converter
    # sample. Window 1 peaks on that sample's even phase, which by the
    # tracking start lies in the chip before.
    fraction = model.SAMPLES_PER_CHIP * chip_fraction
    sample = int(math.ceil(fraction))
    return SlotPlan(payload_length, lead=lead, fraction=fraction, carrier_phase=carrier_phase,
                    slot_delay=slot_delay, target_phase=(2 * sample) % model.PHASES,
                    target_offset=(lead + sample // model.SAMPLES_PER_CHIP) % model.CODE_LENGTH,
                    edge_passes=True)


def slow_clock_late_slot(payload_length, offset, chip_fraction, carrier_phase, slot_delay):
    # The burst starts 12 symbols before chip 0, as the short slots do, so
    # tracking starts with about eight preamble symbols left. Window 1 then
    # spans burst chips 372 to 620, so the edges start 0.04 chips ahead of
    # their sample and pass it near burst chip 800.
    slot = slow_clock_slot(payload_length, offset - SHORT_PREAMBLE_SYMBOLS * model.CODE_LENGTH, chip_fraction,
                           carrier_phase, slot_delay)
    slot.sizes = SHORT_PREAMBLE_SIZES
    slot.gap_words = SLOT_GAP_WORDS + SHORT_PREAMBLE_SYMBOLS * model.CODE_LENGTH
    return slot


CASE_PLANS = [
    CasePlan("workload", [SlotPlan(20, slot_delay=4096, carrier_phase=0.5),
                          SlotPlan(20, fraction=1.5, carrier_phase=2.0),
                          SlotPlan(20, fraction=2.5, carrier_phase=4.0)],
             cfo_hz=40.0e3, ppm=-20.0, seed=1101),
    CasePlan("cfo_minus100", [SlotPlan(8, fraction=1.5, carrier_phase=1.0)],
             cfo_hz=-100.0e3, ppm=50.0, seed=1102),
    CasePlan("cfo_plus100", [SlotPlan(8, fraction=2.5, carrier_phase=2.5)],
             cfo_hz=100.0e3, ppm=-50.0, seed=1103),
    CasePlan("phases", [phase_slot(p) for p in range(model.PHASES)],
             seed=1104, chip_shape="triangular"),
    CasePlan("drift", [SlotPlan(100, fraction=0.5, carrier_phase=0.3)],
             ppm=50.0, seed=1105, expect_crossing=True),
    CasePlan("late_preamble", [SlotPlan(6, fraction=3.5, carrier_phase=5.0, late=True)],
             cfo_hz=30.0e3, ppm=20.0, seed=1106),
    CasePlan("noise_only", [SlotPlan(None)], seed=1107),
    CasePlan("clean", [SlotPlan(4, carrier_phase=0.2),
                       SlotPlan(40, fraction=1.5, carrier_phase=1.7),
                       SlotPlan(0, fraction=3.5, carrier_phase=3.1),
                       SlotPlan(8, fraction=2.5, carrier_phase=4.4, corrupt=True)],
             snr_db=20.0, seed=1108),
    CasePlan("window2_cfo_plus100", [blank_slot(0.5, 2.5)],
             cfo_hz=100.0e3, ppm=-50.0, seed=1109),
    CasePlan("window2_cfo_minus100", [blank_slot(0.5, 1.0)],
             cfo_hz=-100.0e3, ppm=50.0, seed=1110),
    CasePlan("tracking", [SlotPlan(8, lead=13, fraction=1.5, carrier_phase=0.6, sent_bytes=6),
                          SlotPlan(0, lead=9 - SHORT_PREAMBLE_SYMBOLS * model.CODE_LENGTH, fraction=-2.0,
                                   carrier_phase=0.6 + math.pi, target_phase=0, sizes=SHORT_PREAMBLE_SIZES,
                                   gap_words=SLOT_GAP_WORDS + SHORT_PREAMBLE_SYMBOLS * model.CODE_LENGTH)],
             snr_db=SILENT_SNR_DB, seed=1111, chip_shape="triangular"),
    CasePlan("bad_crc", [SlotPlan(2, carrier_phase=0.9),
                         SlotPlan(1, fraction=1.5, carrier_phase=2.3, corrupt=True),
                         SlotPlan(12, fraction=2.5, carrier_phase=3.8, corrupt=True),
                         SlotPlan(0, fraction=3.5, carrier_phase=5.2)],
             snr_db=20.0, seed=1112),
    CasePlan("bad_run", [SlotPlan(1, carrier_phase=1.4),
                         short_slot(0, 1.5, 2.9, corrupt=True),
                         short_slot(1, 2.5, 4.1, corrupt=True),
                         short_slot(0, 3.5, 5.6)],
             snr_db=20.0, seed=1113),
    CasePlan("tracking_start", [start_slot(0, 0.6), start_slot(1, 3.0)],
             snr_db=SILENT_SNR_DB, seed=1114, chip_shape="triangular"),
    CasePlan("single_chip", [single_chip_slot(4, 0.5, 0.6, 1),
                             single_chip_slot(4, 3.5, 3.9, 12)],
             snr_db=SILENT_SNR_DB, seed=1115),
    # Carrier phases near 170 degrees, where window 1 peaks on the even
    # phase and the model's own tracker still receives the frame at every
    # size. At other phases the model loses such slots, so it cannot check
    # them. The late slots, checked at 32 to 48 correlators, are also
    # received from 187 to 196 degrees.
    CasePlan("slow_clock", [slow_clock_slot(2, 6, 0.22, 2.88, 8),
                            slow_clock_slot(11, 6, 0.22, 3.01, 150),
                            slow_clock_slot(5, 10, 0.22, 2.93, 60),
                            slow_clock_slot(19, 6, 0.47, 2.90, 200),
                            slow_clock_slot(3, 6, 0.47, 2.97, 33),
                            slow_clock_slot(7, 13, 0.47, 3.02, 111),
                            slow_clock_slot(4, 6, 0.72, 2.95, 4),
                            slow_clock_slot(9, 6, 0.72, 2.87, 87),
                            slow_clock_slot(2, 8, 0.72, 2.99, 176),
                            slow_clock_slot(6, 7, 0.97, 2.92, 129),
                            slow_clock_slot(14, 14, 0.97, 2.98, 45),
                            slow_clock_late_slot(3, 6, 0.21, 2.90, 40),
                            slow_clock_late_slot(12, 11, 0.46, 3.33, 120),
                            slow_clock_late_slot(5, 7, 0.71, 2.97, 9),
                            slow_clock_late_slot(8, 13, 0.96, 3.30, 77),
                            slow_clock_late_slot(2, 5, 0.96, 3.00, 150)],
             ppm=SLOW_CLOCK_PPM, snr_db=SILENT_SNR_DB, seed=1116),
]


# ----------------------------------------------------------------
# Stream
# ----------------------------------------------------------------

class Slot:
    pass


def build_case(plan):
    slots = []
    bursts = []
    arm_word = FIRST_ARM_WORD
    salt = 0

    for index, slot_plan in enumerate(plan.slots):
        if index > 0:
            arm_word = slots[-1].end_word + slot_plan.gap_words
        slot = Slot()
        slot.index = index
        slot.plan = slot_plan
        slot.arm_word = arm_word
        slot.slot_delay = slot_plan.slot_delay
        slot.chip0_nominal = expected_chip0(arm_word, slot_plan.slot_delay)
        # A blanked window or a set offset only means something at one
        # chip 0, where the bench places it
        margin = 0 if slot_plan.blank or slot_plan.target_offset is not None else CHIP0_MARGIN
        slot.chip0_first = slot.chip0_nominal - margin
        slot.chip0_last = slot.chip0_nominal + margin
        slot.frame = None
        slot.burst = None

        if slot_plan.payload_length is None:
            slot.preamble_word = None
            slot.end_word = slot.chip0_last + NOISE_ONLY_CHIPS
        else:
            frame = model.frame_bytes(payload_bytes(slot_plan.payload_length, salt))
            salt += 1
            if slot_plan.corrupt:
                frame[1] ^= 0x10
            start_chip = slot.chip0_nominal + slot_plan.lead
            if slot_plan.late:
                start_chip += model.WINDOW_CHIPS
            start_sample = model.SAMPLES_PER_CHIP * start_chip + slot_plan.fraction

            # A transmission cut after its first frame bytes leaves the
            # converter silent for the rest of the frame, and every later
            # decision is (0, 0)
            chips = model.transmit(model.air_bytes(frame))
            # One code chip a symbol, the others silent
            if slot_plan.chip_stride is not None:
                symbols = chips.reshape(-1, model.CODE_LENGTH)
                for symbol in range(SINGLE_CHIP_SYMBOL, symbols.shape[0]):
                    kept = single_chip_index(slot_plan, symbol)
                    symbols[symbol, np.arange(model.CODE_LENGTH) != kept] = 0
            if slot_plan.sent_bytes is not None:
                silent = (len(frame) - slot_plan.sent_bytes) * 4 * model.CODE_LENGTH
                chips[len(chips) - silent:] = 0
                frame = frame[:slot_plan.sent_bytes] + [0x00] * (len(frame) - slot_plan.sent_bytes)
            burst = model.Burst(chips, start_sample, plan.cfo_hz, slot_plan.carrier_phase, plan.chip_shape)
            slot.frame = frame
            slot.burst = burst
            slot.preamble_word = burst.first_word()
            slot.end_word = burst.last_word(plan.ppm)
            bursts.append(burst)

        slots.append(slot)

    words = slots[-1].end_word + TAIL_WORDS
    sample_i, sample_q = model.converter_samples(words, bursts, plan.ppm, plan.snr_db, plan.seed)
    converter_words = model.pack_converter_words(sample_i, sample_q)

    # Window 1 blanked, signal and noise, while the preamble runs on
    for slot in slots:
        if slot.plan.blank:
            for w in range(slot.chip0_nominal, slot.chip0_nominal + model.WINDOW_CHIPS):
                converter_words[w] = 0

    chip_i, chip_q = model.front_end(converter_words)
    return slots, converter_words, chip_i, chip_q


# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

def chip0_invariant(converter_words, chip_i, chip_q, w, search):
    """True when no history value changes the window-1 row.

    The front end may build chip 0 from stale history, so x[-1] of chip 0
    (read by phase 1 only) is unknown to the model. Only the k = 0
    hypotheses read address 0.
    """
    sample_i, sample_q = model.unpack_converter_words(converter_words[w:w + 2])
    window_i = chip_i[w:w + model.WINDOW_CHIPS]
    window_q = chip_q[w:w + model.WINDOW_CHIPS]
    sum_i, sum_q = model.symbol_sums(window_i, window_q)
    code = int(model.CODE_VALUES[0])

    def nibbles(samples):
        base = 9 * (int(samples[0, 0]) + int(samples[0, 1])) - int(samples[0, 2])
        values = set()
        for history in range(model.SAMPLE_MINIMUM, model.SAMPLE_MAXIMUM + 1):
            values.add(int(model.quantize(np.int64(base - history))))
        return sorted(values)

    rest_i = int(sum_i[0, 0, 1]) - code * int(window_i[0, 1])
    rest_q = int(sum_q[0, 0, 1]) - code * int(window_q[0, 1])
    present = int(sum_i[0, 0, 1]) ** 2 + int(sum_q[0, 0, 1]) ** 2
    for nibble_i in nibbles(sample_i):
        for nibble_q in nibbles(sample_q):
            energies = search.energies.copy()
            energies[0, 1] += (rest_i + code * nibble_i) ** 2 + (rest_q + code * nibble_q) ** 2 - present
            other = model.SearchResult(energies, search.threshold)
            if other.row() != search.row()[:4] + (other.energy_sum,) or other.found != search.found:
                return False
    return True


def expected_result(slot):
    if slot.frame is None:
        return "no_peak"
    if model.crc_good(slot.frame):
        return "packet_good"
    return "crc_error"


def expected_window(slot):
    if slot.frame is None:
        return 0
    return 2 if slot.plan.late or slot.plan.blank else 1


def decode_with_wrong_chip(chip_i, chip_q, chip0_word, index):
    """Deframer state after tracking with code chip index inverted.

    The search keeps the true code. The tracker reads the model's code
    table at every chip, so the table is swapped while it runs.
    """
    found = model.receive_slot(chip_i, chip_q, chip0_word, maximum_symbols=0)
    if found.accepted is None:
        return None
    code = model.CODE_VALUES
    wrong = code.copy()
    wrong[index] = -wrong[index]
    tracker = model.Tracker(chip_i[chip0_word:], chip_q[chip0_word:], found.tracking_start, found.accepted[1].phase)
    deframer = model.Deframer()
    model.CODE_VALUES = wrong
    try:
        while tracker.symbol_available():
            state = deframer.push_symbol(*tracker.track_symbol()["bits"])
            if state in ("timeout", "done"):
                break
    finally:
        model.CODE_VALUES = code
    return deframer


def check_single_chips(label, slot, chip_i, chip_q, failures):
    # Every code index decides a symbol of the delimiter or the frame
    symbols = range(FRAME_SYMBOL, FRAME_SYMBOL + 4 * (len(model.SFD_BYTES) + len(slot.frame)))
    indices = set(single_chip_index(slot.plan, symbol) for symbol in symbols)
    if len(indices) != model.CODE_LENGTH:
        failures.append("%s: single chips cover %d code indices" % (label, len(indices)))

    # One inverted code chip in tracking loses the delimiter or a byte
    for index in range(model.CODE_LENGTH):
        deframer = decode_with_wrong_chip(chip_i, chip_q, slot.chip0_nominal, index)
        if deframer is None or (deframer.state == "done" and deframer.frame == slot.frame):
            failures.append("%s: code chip %d inverted in tracking still gives the frame" % (label, index))


def edge_passing_chip(plan, slot):
    """Slot chip in which the first burst edge beyond its next sample falls."""
    start = slot.burst.start_sample
    gap = math.ceil(start) - start
    stretch = 1.0 + plan.ppm * 1.0e-6
    edge = int(math.floor(gap / (model.SAMPLES_PER_CHIP * plan.ppm * 1.0e-6))) + 1
    return int((start + model.SAMPLES_PER_CHIP * stretch * edge) // model.SAMPLES_PER_CHIP) - slot.chip0_nominal


def check_slot(plan, slot, converter_words, chip_i, chip_q, rows, failures):
    label = "%s slot %d" % (plan.name, slot.index)
    window = expected_window(slot)

    # Search rows
    for w, window_index, search in rows:

        # In a blanked window chip 0's history is the only energy. The bench
        # plays such a slot first after power-on, from a history of 0
        if window_index == 1 and slot.plan.blank:
            if search.energy_sum != 0:
                failures.append("%s w %d: blanked window 1 has energy" % (label, w))
        elif window_index == 1 and not chip0_invariant(converter_words, chip_i, chip_q, w, search):
            failures.append("%s w %d: window-1 row depends on chip 0" % (label, w))
        wanted = window_index >= window and window != 0
        if search.found != wanted:
            failures.append("%s w %d window %d: found %d" % (label, w, window_index, int(search.found)))
        if window != 0 and window_index == window:
            lead = (slot.preamble_word - w) % model.CODE_LENGTH
            if search.offset != lead % model.CODE_LENGTH and search.offset != (lead + 1) % model.CODE_LENGTH \
                    and search.offset != (lead - 1) % model.CODE_LENGTH:
                failures.append("%s w %d: offset %d for lead %d" % (label, w, search.offset, lead))
        if slot.plan.target_phase is not None and window_index == 1 and search.phase != slot.plan.target_phase:
            failures.append("%s w %d: phase %d, not %d" % (label, w, search.phase, slot.plan.target_phase))
        if slot.plan.target_offset is not None and window_index == 1 and search.offset != slot.plan.target_offset:
            failures.append("%s w %d: offset %d, not %d" % (label, w, search.offset, slot.plan.target_offset))

    # Decoding with the behavioural loops
    trials = [(slot.chip0_nominal, c) for c in sorted(model.WINDOW_CAP)]
    trials += [(slot.chip0_first, 32), (slot.chip0_last, 32)]
    summary = None
    for w, correlators in trials:
        if expected_window(slot) == 2 and model.WINDOW_CAP[correlators] < 2:
            continue
        if slot.plan.sizes is not None and correlators not in slot.plan.sizes:
            continue
        result = model.receive_slot(chip_i, chip_q, w, correlators=correlators)
        wanted = expected_result(slot)
        if result.result != wanted:
            failures.append("%s w %d, %d correlators: %s, not %s" % (label, w, correlators, result.result, wanted))
            continue
        if slot.frame is not None and result.frame != slot.frame:
            failures.append("%s w %d, %d correlators: bytes differ" % (label, w, correlators))
        if window != 0 and result.accepted[0]["window"] != window:
            failures.append("%s w %d, %d correlators: window %d" % (label, w, correlators, result.accepted[0]["window"]))
        if plan.expect_crossing:
            moves = [record for record in result.tracker.history if record["chip_move"] != 0]
            if not moves:
                failures.append("%s w %d, %d correlators: prompt never crossed a chip boundary" % (label, w, correlators))
        if w == slot.chip0_nominal and correlators == 32:
            summary = result

    if slot.plan.chip_stride is not None:
        check_single_chips(label, slot, chip_i, chip_q, failures)

    # The sampled edge moves after window 1 and before the tracking start
    if slot.plan.edge_passes and summary is not None:
        if plan.ppm <= 0.0:
            failures.append("%s: no slow clock moves the sampled edge" % label)
        elif not model.WINDOW_CHIPS <= edge_passing_chip(plan, slot) < summary.tracking_start:
            failures.append("%s: edges pass their sample at chip %d, not between window 1 and the tracking start at chip %d"
                            % (label, edge_passing_chip(plan, slot), summary.tracking_start))
    return summary


# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------

def model_lines(summary):
    """Behavioural figures at the expected chip 0 with 32 correlators."""
    if summary.tracker is None:
        return []
    moves = sum(1 for record in summary.tracker.history if record["chip_move"] != 0)
    return [
        "model_result_symbol %d" % summary.accepted[0]["result_symbol"],
        "model_tracking_start_chip %d" % summary.tracking_start,
        "model_sfd_symbol %d" % summary.deframer.sfd_symbol,
        "model_chip_moves %d" % moves,
    ]


def write_case(plan, slots, converter_words, chip_i, chip_q, failures, report):
    folder = os.path.join(CASES_DIRECTORY, plan.name)
    os.makedirs(folder, exist_ok=True)
    several = len(slots) > 1
    frames = [slot for slot in slots if slot.frame is not None]

    search_lines = []
    summaries = []
    for slot in slots:
        rows = []
        for w in range(slot.chip0_first, slot.chip0_last + 1):
            for window_index in (1, 2):
                start = w + (window_index - 1) * model.WINDOW_CHIPS
                rows.append((w, window_index, model.search_window(chip_i, chip_q, start)))
        if several:
            search_lines.append("slot %d" % slot.index)
        for w, window_index, search in rows:
            search_lines.append("%d %d %d %d %d %d %d" % ((w, window_index) + search.row()))
        summaries.append(check_slot(plan, slot, converter_words, chip_i, chip_q, rows, failures))
        report.append((plan.name, slot, rows, summaries[-1]))

    first = slots[0]
    lines = [
        "generator %s" % GENERATOR,
        "case %s" % plan.name,
        "words %d" % len(converter_words),
        "cfo_hz %d" % int(round(plan.cfo_hz)),
        "ppm %d" % int(round(plan.ppm)),
        "snr_db %d" % int(round(plan.snr_db)),
        "seed %d" % plan.seed,
        "amplitude %d" % model.AMPLITUDE,
        "chip_shape %s" % plan.chip_shape,
        "threshold %d" % model.THRESHOLD_RESET,
        "windows %d" % model.WINDOWS_RESET,
        "latest_symbol %d" % model.LATEST_SYMBOL,
        "sfd_deadline %d" % model.SFD_DEADLINE,
        "preamble_word %d" % (first.preamble_word if first.preamble_word is not None else -1),
        "chip0_first %d" % first.chip0_first,
        "chip0_last %d" % first.chip0_last,
        "arm_word %d" % first.arm_word,
        "slot_delay %d" % first.slot_delay,
        "expect_result %s" % expected_result(first),
        "expect_window %d" % expected_window(first),
        "frames %d" % len(frames),
    ]
    for f, slot in enumerate(frames):
        slot.frame_index = f
        lines.append("frame %d bytes %s" % (f, " ".join("%02x" % byte for byte in slot.frame)))
        lines.append("frame %d crc_good %d" % (f, int(model.crc_good(slot.frame))))

    if not several and summaries[0] is not None:
        lines.extend(model_lines(summaries[0]))

    if several:
        lines.append("slots %d" % len(slots))
        for slot in slots:
            lines.append("slot %d preamble_word %d chip0_first %d chip0_last %d"
                         % (slot.index, slot.preamble_word, slot.chip0_first, slot.chip0_last))
            lines.append("slot %d arm_word %d slot_delay %d" % (slot.index, slot.arm_word, slot.slot_delay))
            lines.append("slot %d frame %d expect_result %s expect_window %d"
                         % (slot.index, slot.frame_index, expected_result(slot), expected_window(slot)))
            if slot.plan.target_phase is not None:
                lines.append("slot %d expect_phase %d" % (slot.index, slot.plan.target_phase))
            if slot.plan.chip_stride is not None:
                lines.append("slot %d single_chip_symbol %d chip_stride %d"
                             % (slot.index, SINGLE_CHIP_SYMBOL, slot.plan.chip_stride))
            if summaries[slot.index] is not None:
                pairs = [line.split() for line in model_lines(summaries[slot.index])]
                lines.append("slot %d %s" % (slot.index, " ".join(" ".join(pair) for pair in pairs)))

    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "search.txt"), "w") as handle:
        handle.write("\n".join(search_lines) + "\n")
    with open(os.path.join(folder, "adc.hex"), "w") as handle:
        handle.write("\n".join(model.hex_lines(converter_words)) + "\n")


README = """\
Testbench cases
===============

The folders below are written by model/make_cases.py, which is committed
with them. Do not edit their files by hand.

%s

Run

    python3 model/make_cases.py

to write them again. The noise seeds are fixed, so a second run gives
identical files. Each folder holds adc.hex (converter words), case.txt
(key and value lines) and search.txt (search rows for every chip-0 word
in the range that case.txt gives).
"""


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def describe(report):
    for name, slot, rows, summary in report:
        offsets = sorted(set(search.offset for w, window, search in rows if window == expected_window(slot)))
        phases = sorted(set(search.phase for w, window, search in rows if window == expected_window(slot)))
        ratios = [search.ratio() for w, window, search in rows]
        text = "%-14s slot %d  chip0 %5d..%5d  offsets %s  phases %s  peak/mean %.1f..%.1f" % (
            name, slot.index, slot.chip0_first, slot.chip0_last,
            ",".join(str(offset) for offset in offsets) if slot.frame is not None else "-",
            ",".join(str(phase) for phase in phases) if slot.frame is not None else "-",
            min(ratios), max(ratios))
        if summary is not None and summary.tracker is not None:
            moves = [record["symbol"] for record in summary.tracker.history if record["chip_move"] != 0]
            text += "  %s, SFD at symbol %s, frequency %d" % (
                summary.result, summary.deframer.sfd_symbol, summary.tracker.frequency)
            if moves:
                text += ", chip moves at %s" % ",".join(str(symbol) for symbol in moves)
        print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    plans = [plan for plan in CASE_PLANS if not arguments.names or plan.name in arguments.names]
    if arguments.names and len(plans) != len(arguments.names):
        print("unknown case in %s" % " ".join(arguments.names))
        return 1

    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    with open(os.path.join(CASES_DIRECTORY, "README.rst"), "w") as handle:
        handle.write(README % "\n".join("* " + plan.name for plan in CASE_PLANS))

    failures = []
    report = []
    for plan in plans:
        slots, converter_words, chip_i, chip_q = build_case(plan)
        write_case(plan, slots, converter_words, chip_i, chip_q, failures, report)

    describe(report)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("make_cases: %d checks failed" % len(failures))
        return 1
    print("make_cases: %d cases written, every check passed" % len(plans))
    return 0


if __name__ == "__main__":
    sys.exit(main())
