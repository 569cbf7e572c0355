#!/usr/bin/env python3
# ----------------------------------------------------------------
# demo.py  -  model self-checks, packets and the window schedule
# ----------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bbrx_model as model

# ----------------------------------------------------------------
# Settings
# ----------------------------------------------------------------

CARRIER_OFFSETS_HZ = (-100.0e3, 0.0, 100.0e3)
CLOCK_PPM          = 50.0
SNR_DB             = 5.0
PAYLOAD_LENGTH     = 20
CHIP0_WORD         = 40
LEAD_CHIPS         = 16
SCHEDULE_WINDOWS   = 4
SIZES              = (24, 32, 40, 48)

failures = []


def check(condition, text):
    print("  %-4s %s" % ("ok" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


# ----------------------------------------------------------------
# Self-checks
# ----------------------------------------------------------------

def self_checks():
    print("Self-checks")

    code = "".join(str(bit) for bit in model.CODE_BITS)
    check(code == "1111100011011101010000100101100", "code c[0..30] = " + code)

    check(model.crc16(b"123456789") == 0x29B1, "CRC-16 of '123456789' is 0x29b1")
    frame = model.frame_bytes([1, 2, 3])
    check(model.crc_good(frame), "CRC over LEN, payload and CRC bytes is 0")

    generator = np.random.RandomState(7)
    sample_i = generator.randint(-128, 128, 64)
    sample_q = generator.randint(-128, 128, 64)
    words = model.pack_converter_words(sample_i, sample_q)
    back_i, back_q = model.unpack_converter_words(words)
    check(np.array_equal(back_i.reshape(-1), sample_i) and np.array_equal(back_q.reshape(-1), sample_q),
          "converter word packing round trip")

    chip_i, chip_q = model.front_end(words)
    n = 5
    x = [int(value) for value in sample_i[4 * n - 1:4 * n + 6]]
    expected = []
    for i in range(4):
        expected.append(16 * x[i + 1])
        expected.append(9 * (x[i + 1] + x[i + 2]) - (x[i] + x[i + 3]))
    expected = [max(-8, min(7, (value + 128) >> 8)) for value in expected]
    check(list(chip_i[n]) == expected, "interpolation and quantization of one chip word")

    word = model.pack_chip_word(chip_i[n], chip_q[n])
    unpacked_i, unpacked_q = model.unpack_chip_word(word)
    check(unpacked_i == list(chip_i[n]) and unpacked_q == list(chip_q[n]), "chip word packing round trip")

    # Vector search against the scalar one, pass by pass
    chips = model.transmit(model.air_bytes(frame))
    burst = model.Burst(chips, 4 * 30 + 1.5, 60.0e3, 0.8)
    sample_i, sample_q = model.converter_samples(600, [burst], 0.0, SNR_DB, 11)
    chip_i, chip_q = model.front_end(model.pack_converter_words(sample_i, sample_q))
    noise_i, noise_q = model.converter_samples(300, [], 0.0, SNR_DB, 12)
    noise_chip_i, noise_chip_q = model.front_end(model.pack_converter_words(noise_i, noise_q))
    windows = [
        ("signal", chip_i[4:4 + 248], chip_q[4:4 + 248]),
        ("noise", noise_chip_i[:248], noise_chip_q[:248]),
        ("all zero", np.zeros((248, 8), dtype=np.int64), np.zeros((248, 8), dtype=np.int64)),
    ]
    for name, window_i, window_q in windows:
        vector = model.SearchResult(model.window_energies(window_i, window_q), model.THRESHOLD_RESET).row()
        for correlators in SIZES:
            scalar = model.search_passes(window_i, window_q, correlators)
            check(scalar == vector, "%s window, %d correlators: scalar %s, vector %s"
                  % (name, correlators, scalar, vector))


# ----------------------------------------------------------------
# Search offsets
# ----------------------------------------------------------------

def offset_checks():
    print("Search peaks at offsets 0, 30 and the pass boundaries")
    frame = model.frame_bytes([9])
    chips = model.transmit(model.air_bytes(frame))
    for offset in (0, 30, 2, 3, 4, 5):
        burst = model.Burst(chips, 4 * (CHIP0_WORD + offset) + 0.5, 0.0, 1.3)
        sample_i, sample_q = model.converter_samples(CHIP0_WORD + 400, [burst], 0.0, SNR_DB, 20 + offset)
        chip_i, chip_q = model.front_end(model.pack_converter_words(sample_i, sample_q))
        search = model.search_window(chip_i, chip_q, CHIP0_WORD)
        check(search.found and search.offset == offset,
              "preamble at chip %2d: found %d, offset %2d, phase %d, peak/mean %.1f"
              % (offset, int(search.found), search.offset, search.phase, search.ratio()))


# ----------------------------------------------------------------
# Packets
# ----------------------------------------------------------------

def packet(cfo_hz, corrupt_byte):
    payload = [(53 * i + 7) & 0xFF for i in range(PAYLOAD_LENGTH)]
    frame = model.frame_bytes(payload)
    sent = list(frame)
    if corrupt_byte is not None:
        sent[1 + corrupt_byte] ^= 0x01

    chips = model.transmit(model.air_bytes(sent))
    burst = model.Burst(chips, 4 * (CHIP0_WORD + LEAD_CHIPS) + 2.5, cfo_hz, 2.1)
    words = burst.last_word(CLOCK_PPM) + 40
    seed = 300 + int(cfo_hz / 1000)
    sample_i, sample_q = model.converter_samples(words, [burst], CLOCK_PPM, SNR_DB, seed)
    chip_i, chip_q = model.front_end(model.pack_converter_words(sample_i, sample_q))
    result = model.receive_slot(chip_i, chip_q, CHIP0_WORD)

    print("Packet at %+.0f kHz, %+.0f ppm, %.0f dB SNR, seed %d" % (cfo_hz / 1000, CLOCK_PPM, SNR_DB, seed))
    for entry, search in result.searches:
        print("  window %d: found %d, offset %d, phase %d, energy %d, E_sum %d, peak/mean %.1f, result at symbol %d"
              % (entry["window"], int(search.found), search.offset, search.phase, search.energy,
                 search.energy_sum, search.ratio(), entry["result_symbol"]))
    check(result.accepted is not None, "acquisition in window 1")
    if result.tracker is None:
        check(False, "tracking")
        return

    tracker = result.tracker
    expected_frequency = cfo_hz / model.CHIP_RATE_HZ * model.NCO_TURN / (1.0 + CLOCK_PPM * 1.0e-6)
    moves = [record["symbol"] for record in tracker.history if record["chip_move"] != 0]
    print("  tracking from chip %d (symbol %.1f of the slot), SFD after %s symbols, %d symbols tracked"
          % (result.tracking_start, result.tracking_start / model.CODE_LENGTH,
             result.deframer.sfd_symbol, tracker.symbol))
    print("  frequency word %d (offset gives %.0f), prompt index %d, chip moves %d"
          % (tracker.frequency, expected_frequency, tracker.history[-1]["prompt_index"], len(moves)))
    check(abs(tracker.frequency - expected_frequency) < 20, "frequency word within 20 steps of the offset")
    check(result.crc_good, "CRC good (%s)" % result.result)
    check(result.frame == frame, "received bytes equal the frame (%d bytes)" % len(frame))
    beats = result.mac_beats
    check(len(beats) == len(frame) and beats[-1] == (frame[-1], 1, 1) and all(beat[1] == 0 for beat in beats[:-1]),
          "MAC stream: %d beats, tlast and tuser on the last" % len(beats))


# ----------------------------------------------------------------
# Window schedule
# ----------------------------------------------------------------

def schedule():
    print("Window schedule, core cycles from the slot start")
    print("  chip 0 valid at cycle %d, %.4f cycles a chip, replay %d, lane latency %d (estimates)"
          % (model.CHIP0_VALID_CYCLES, model.CYCLES_PER_CHIP, model.REPLAY_LATENCY, model.LANE_LATENCY))
    for correlators in SIZES:
        rows = correlators // model.PHASES
        passes, cycles = model.search_cycles(correlators)
        cap = model.WINDOW_CAP[correlators]
        print("CORRELATORS %d: %d passes, search %d x 248 + %d + %d + %d = %d cycles, window cap %d"
              % (correlators, passes, passes, model.REPLAY_LATENCY, rows, model.LANE_LATENCY, cycles, cap))
        print("  window  chips        pause  search from  result  symbol  by symbol %d  searched"
              % model.LATEST_SYMBOL)
        for entry in model.search_schedule(correlators, SCHEDULE_WINDOWS):
            in_time = entry["result_symbol"] <= model.LATEST_SYMBOL
            print("  %-6d  %4d..%-5d  %5d  %11d  %6d  %6d  %-12s  %s"
                  % (entry["window"], entry["start_chip"], entry["end_chip"], entry["pause_chips"],
                     entry["search_start"], entry["result_cycle"], entry["result_symbol"],
                     "yes" if in_time else "no", "yes" if entry["window"] <= cap else "no (cap)"))
        searched = model.search_schedule(correlators, cap)
        late = [entry["window"] for entry in searched if entry["result_symbol"] > model.LATEST_SYMBOL]
        if late:
            print("  window %s of the cap lands after symbol %d" % (",".join(str(n) for n in late), model.LATEST_SYMBOL))
        check(searched[0]["result_symbol"] <= model.LATEST_SYMBOL, "%d correlators: window 1 by symbol %d"
              % (correlators, model.LATEST_SYMBOL))
        check(cycles <= 2800 and cycles <= 256 * passes, "%d correlators: %d cycles within 256 a pass and 2,800"
              % (correlators, cycles))


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt-byte", type=int, default=None,
                        help="flip bit 0 of this payload byte after the CRC is computed")
    arguments = parser.parse_args()

    self_checks()
    offset_checks()
    for cfo_hz in CARRIER_OFFSETS_HZ:
        packet(cfo_hz, arguments.corrupt_byte)
    schedule()

    if failures:
        print("DEMO FAIL: %d checks failed" % len(failures))
        return 1
    print("DEMO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
