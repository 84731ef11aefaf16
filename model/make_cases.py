"""Testbench case generator"""

import copy
import os
import random
import sys

from alic_model import (Alic, CONTROL, STATUS, TIMING, DS_COUNT, US_COUNT, OP_READ, OP_WRITE,
                        OP_RESPONSE, SATURATED, overflows, ring_word)

GENERATOR = "model/make_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

BACKGROUND = 1 << 12
BURST = 1 << 13
STOP_CLOCK = 1 << 14
FOREIGN = 1 << 15
PULSE = 1 << 16
RACE = 1 << 17
VARIANT = 1 << 18
GROUP_HOLD = 1 << 19
DELAY_SHIFT = 20

STALL_FFT = 1
STALL_MAP = 2
STALL_TIM = 4
STALL_EQ = 8

FIGURE_LATENCY = 1
FIGURE_SYMBOL = 2

OPTION_POINTER = 1
OPTION_HELD = 2
OPTION_AHEAD = 4
OPTION_PROBE = 8
OPTION_MAP_HOLD = 16

HEADER = [
    "fft_count", "map_count", "tim_count", "ring_count", "symbol_count",
    "fft_split", "map_split", "tim_split", "ring_split", "symbol_split",
    "stall_mask", "stall_percent", "core_reset_at", "core_reset_cycles",
    "ring_reset_at", "ring_reset_cycles", "eq_hold_at", "eq_hold_cycles",
    "background_gap", "figures", "time_limit_us", "stop_clock_cycles",
    "options", "pulse_pointer", "held_symbol", "held_from", "held_to", "ahead_symbol", "ahead_from",
    "map_hold_symbol", "map_hold_from", "stall_hold_at", "stall_hold_cycles",
]

# Later fields in groups, each group left out, with the groups after it, when a case leaves them all at zero.
# The bench reads a missing field as zero.
LATE_HEADER = [
    ["map_period", "map_burst", "map_burst_gap", "open_hold_at", "open_hold_cycles", "release_at", "release_again_at"],
    ["twin_retries"],
]
for group in LATE_HEADER:
    HEADER += group

# Cycles of one 20 us symbol at 889 ps
SYMBOL_CYCLES = 22497

# Core cycles from the restart of a stopped core clock to the release of the held equalizer, so that the held beat
# pops in the cycle in which the STATUS write that went out with the stop executes. The command FIFO's synchronizers
# and the register state machine set it; one cycle less pops the beat just before the write.
RELEASE_CYCLES = 2


def kernel_address(symbol, zone, tap):
    return (symbol << 9) | (zone << 4) | tap


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = Alic()
        self.fft = []
        self.eq = []
        self.eq_late = []
        self.race_model = None
        self.map = []
        self.map_waits = {}
        self.tim = []
        self.ring = []
        self.needs = []
        self.executed = 0
        self.pending_background = []
        self.header = {key: 0 for key in HEADER}
        self.header["background_gap"] = 4
        self.header["time_limit_us"] = 200
        self.begin_phase()

    # Phase bookkeeping
    def begin_phase(self):
        self.phase_tim = len(self.tim)
        self.phase_map = len(self.map)
        self.symbol_starts = []
        self.symbol_ends = []
        self.symbol_last = []
        self.base = 0
        self.phase_symbol = 0
        self.fed = len(self.map)

    def split(self):
        self.finish_background()
        self.header["fft_split"] = len(self.fft)
        self.header["map_split"] = len(self.map)
        self.header["tim_split"] = len(self.tim)
        self.header["ring_split"] = len(self.ring)
        self.header["symbol_split"] = len(self.needs)
        self.model.reset_core()
        self.begin_phase()

    # Values
    def fft_value(self):
        if self.random.random() < 0.05:
            return self.random.choice((0x8000, 0x8001, 0x7FFF, 0x7FFE))
        return self.random.getrandbits(16)

    def point(self):
        return self.random.getrandbits(8), self.random.getrandbits(8)

    def half_taps(self):
        """Taps of 1024 put every odd point on a rounding tie."""
        taps_a = [(0, 0)] * 16
        taps_b = [(0, 0)] * 16
        taps_a[8] = (1024, -1024)
        taps_b[3] = (-1024, 0)
        return taps_a, taps_b

    def taps(self, extreme=False):
        if extreme:
            return [(self.random.choice((-2048, 2047)), self.random.choice((-2048, 2047))) for _ in range(16)]
        return [(self.random.randint(-2048, 2047), self.random.randint(-2048, 2047)) for _ in range(16)]

    # Ring commands
    def command(self, op, address, data=0, slot=None, flags=0):
        if slot is None:
            slot = len(self.needs)
        self.ring.append({"word": ring_word(1, op, address, data), "slot": slot, "flags": flags, "response": None,
                          "late": None})

    def write(self, address, data, **options):
        self.command(OP_WRITE, address, data, **options)

    def read(self, address, **options):
        self.command(OP_READ, address, **options)

    def foreign(self, word, **options):
        self.ring.append({"word": word, "slot": options.get("slot", len(self.needs)),
                          "flags": options.get("flags", 0) | FOREIGN, "response": 0, "late": None})

    def load_zone(self, zone, taps_a, taps_b, **options):
        for symbol, taps in ((0, taps_a), (1, taps_b)):
            for tap, (tap_i, tap_q) in enumerate(taps):
                spare = self.random.getrandbits(8) if self.random.random() < 0.25 else 0
                data = (spare << 24) | ((tap_i & 0xFFF) << 12) | (tap_q & 0xFFF)
                self.write(kernel_address(symbol, zone, tap), data, **options)

    def load_descriptor(self, group, offset, enable, zone, **options):
        spare = 0
        if self.random.random() < 0.25:
            spare = self.random.getrandbits(32) & ~0x001F1FFF
        self.write(0x400 + group, spare | (zone << 16) | (enable << 12) | (offset & 0xFFF), **options)

    def load_band(self, groups, zones, enable_share=0.9, spread=False, **options):
        groups = list(groups)
        for number, group in enumerate(groups):
            target = self.random.randint(-24, 2070)
            if spread:
                target = number * 2048 // len(groups) + self.random.randint(-8, 8)
            offset = max(-2048, min(2047, target - 16 * group))
            enable = 1 if self.random.random() < enable_share else 0
            self.load_descriptor(group, offset, enable, zones[group % len(zones)], **options)

    def race_write(self, value, delay_ns):
        """CONTROL write that the bench sends delay_ns ahead of the next start of symbol."""
        self.write(CONTROL, value, flags=RACE | (int(round(delay_ns * 10)) << DELAY_SHIFT))

    def run_commands(self, slot, stop_at_race=False, after_beats=False):
        while self.executed < len(self.ring) and self.ring[self.executed]["slot"] <= slot:
            entry = self.ring[self.executed]
            if stop_at_race and entry["flags"] & RACE:
                return
            if entry.get("after_beats") and not after_beats:
                return
            self.executed += 1
            if entry["flags"] & FOREIGN:
                continue
            if not entry["flags"] & BACKGROUND:
                self.finish_background()
            entry["response"] = self.model.ring(entry["word"])
            if self.race_model is not None:
                late = self.race_model.ring(entry["word"])
                if entry["flags"] & VARIANT:
                    entry["late"] = late
            if entry["flags"] & BACKGROUND:
                self.pending_background.append(entry)

    def finish_background(self):
        # Background commands run at an unknown time, so check that their answer cannot change
        for entry in self.pending_background:
            late = copy.deepcopy(self.model).ring(entry["word"])
            if late != entry["response"]:
                raise RuntimeError("%s: background command %013x depends on its timing" % (self.name, entry["word"]))
        self.pending_background = []

    # Upstream symbols
    def add_upstream(self, symbols, burst_end=True):
        for position, points in enumerate(symbols):
            points = list(points)
            if burst_end and position == len(symbols) - 1 and points[-1][0] != 2047:
                points.append((2047, 0, 0))
            self.symbol_starts.append(len(self.map))
            for number, (index, point_i, point_q) in enumerate(points):
                self.map.append((1 if number == 0 else 0, index, point_i, point_q))
            self.symbol_ends.append(len(self.map))
            self.symbol_last.append(points[-1][0])

    def hold_map(self, symbol):
        """Hold the next map point until downstream symbol `symbol` has started and taken its word."""
        self.map_waits[len(self.map)] = symbol

    def loose_points(self, points):
        for index, point_i, point_q in points:
            self.map.append((0, index, point_i, point_q))

    def band_points(self, first, count):
        return [(index,) + self.point() for index in range(first, first + count)]

    def sparse_points(self, count, low=0, high=2047):
        return [(index,) + self.point() for index in sorted(self.random.sample(range(low, high + 1), count))]

    def complete_at(self, symbol):
        """Map beats that must be accepted before upstream symbol `symbol` counts as complete."""
        if symbol >= len(self.symbol_starts):
            raise RuntimeError("%s: upstream symbol %d never sent" % (self.name, symbol))
        if self.symbol_last[symbol] == 2047:
            return self.symbol_ends[symbol]
        if symbol + 1 >= len(self.symbol_starts):
            raise RuntimeError("%s: upstream symbol %d never completes" % (self.name, symbol))
        return self.symbol_starts[symbol + 1]

    def feed_map(self, count):
        while self.fed < count:
            self.model.map_beat(*self.map[self.fed])
            self.fed += 1
        if self.fed < len(self.map):
            self.model.map_presented(self.map[self.fed][0])

    # Timing words
    def add_timing(self, windows, upstream_times, released=()):
        base = 0
        for window, (start, end) in enumerate(windows):
            overlapping = [symbol for symbol, (first, last) in enumerate(upstream_times) if first < end and last > start]
            if len(overlapping) >= 2:
                present_a, present_b, number = 1, 1, overlapping[0]
            elif overlapping:
                symbol = overlapping[0]
                if start < upstream_times[symbol][0]:
                    present_a, present_b, number = 0, 1, symbol - 1
                else:
                    present_a, present_b, number = 1, 0, symbol
            else:
                later = [symbol for symbol, (first, _) in enumerate(upstream_times) if first >= end]
                present_a, present_b = 0, 0
                number = later[0] if later else len(upstream_times)
            first = number + (1 if present_b and not present_a else 0)
            if window in released:
                present_a, present_b, number = 1, 1, base - 1
            elif not 0 <= first - base <= 2:
                raise RuntimeError("%s: window %d moves base from %d to %d" % (self.name, window, base, first))
            else:
                base = first
            boundary = self.random.getrandbits(11)
            self.tim.append((present_a << 15) | (present_b << 14) | ((number % 4) << 11) | boundary)
        for word in self.tim[self.phase_tim:]:
            self.model.tim_word(word)

    def timing_words(self, words):
        """Timing words given as (A, B, n, boundary), for a timing unit that runs ahead of the mapper."""
        for present_a, present_b, number, boundary in words:
            word = (present_a << 15) | (present_b << 14) | ((number % 4) << 11) | boundary
            self.tim.append(word)
            self.model.tim_word(word)

    def named(self, word):
        present_a = (word >> 15) & 1
        present_b = (word >> 14) & 1
        first = ((word >> 11) + (1 if present_b and not present_a else 0)) & 3
        d = (first - self.base) % 4
        if d == 3:
            return []
        self.base += d
        names = [self.base] if present_a else []
        if present_b:
            names.append(self.base + present_a)
        return names

    # Downstream beats
    def beat(self, sos, index, late_model=None, race_entry=None, values=None):
        value_i, value_q = values(sos, index) if values else (self.fft_value(), self.fft_value())
        self.fft.append((sos, index, value_i, value_q))
        self.eq.append(self.model.fft_beat(sos, index, value_i, value_q))
        if late_model is None:
            self.eq_late.append(self.eq[-1])
            return
        self.eq_late.append(late_model.fft_beat(sos, index, value_i, value_q))
        if sos and late_model.ring(race_entry["word"]) != race_entry["response"]:
            raise RuntimeError("%s: the racing write answers differently after the start" % self.name)

    def loose_beats(self, indices):
        for index in indices:
            self.beat(0, index)

    def add_symbol(self, indices, wait=True, values=None):
        symbol = len(self.needs)
        word = self.tim[self.phase_tim + self.phase_symbol]
        held = self.base
        names = self.named(word)
        self.phase_symbol += 1

        # Gate the start on what three buffers can hold before this word releases any
        reachable = self.complete_at(held + 2) if held + 2 < len(self.symbol_starts) else len(self.map)
        need = self.phase_map
        feed = self.phase_map
        if names:
            feed = self.complete_at(names[-1])
            need = min(feed, reachable)
        need = max(need, self.needs[-1] if len(self.needs) > self.header["symbol_split"] else 0)
        self.needs.append(need if wait else self.phase_map)

        # Keep a second model in which a racing CONTROL write lands after the start
        self.run_commands(symbol, stop_at_race=True)
        self.race_model = None
        self.feed_map(max(feed, self.fed))
        late_model = None
        race_entry = None
        if (self.executed < len(self.ring) and self.ring[self.executed]["slot"] <= symbol
                and not self.ring[self.executed].get("after_beats")):
            race_entry = self.ring[self.executed]
            late_model = copy.deepcopy(self.model)
            self.run_commands(symbol)
            if self.ring[self.executed - 1] is not race_entry:
                raise RuntimeError("%s: the racing write must be the last command before symbol %d" % (self.name, symbol))
        for number, index in enumerate(indices):
            self.beat(1 if number == 0 else 0, index, late_model, race_entry, values)
        self.run_commands(symbol, after_beats=True)
        self.race_model = late_model

    def symbol_position(self, symbol):
        starts = [position for position, beat in enumerate(self.fft) if beat[0]]
        return starts[symbol]

    def finish(self):
        self.feed_map(len(self.map))
        self.run_commands(len(self.needs))
        self.finish_background()

    def final_reads(self, slot=None):
        for address in (STATUS, CONTROL, TIMING, DS_COUNT, US_COUNT):
            self.read(address, slot=slot)

    # Output files
    def write_files(self):
        self.header["fft_count"] = len(self.fft)
        self.header["map_count"] = len(self.map)
        self.header["tim_count"] = len(self.tim)
        self.header["ring_count"] = len(self.ring)
        self.header["symbol_count"] = len(self.needs)
        for key in ("fft", "map", "tim", "ring", "symbol"):
            if not self.header[key + "_split"]:
                self.header[key + "_split"] = self.header[key + "_count"]
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        title = "// Generated by %s, case %s. Do not edit." % (GENERATOR, self.name)

        def emit(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(title + "\n")
                for line in lines:
                    handle.write(line + "\n")

        length = len(HEADER) - sum(len(group) for group in LATE_HEADER)
        fields = HEADER[:length]
        for group in LATE_HEADER:
            length += len(group)
            if any(self.header[key] for key in HEADER[length - len(group):]):
                fields = HEADER[:length]
        emit("header.mem", ["%08x // %s" % (self.header[key], key) for key in fields])
        emit("fft.mem", ["%012x" % pack_fft(*beat) for beat in self.fft])
        emit("eq.mem", ["%012x" % pack_fft(*beat) for beat in self.eq])
        emit("eq_late.mem", ["%012x" % pack_fft(*beat) for beat in self.eq_late])
        emit("map.mem", ["%07x" % (pack_map(*beat) | (self.map_waits.get(position, -1) + 1) << 28)
                         for position, beat in enumerate(self.map)])
        emit("tim.mem", ["%04x" % word for word in self.tim])
        emit("symbol.mem", ["%06x" % need for need in self.needs])
        emit("ring_cmd.mem", ["%013x" % entry["word"] for entry in self.ring])
        emit("ring_rsp.mem", ["%013x" % entry["response"] for entry in self.ring])
        emit("ring_late.mem", ["%013x" % (entry["response"] if entry["late"] is None else entry["late"])
                               for entry in self.ring])
        emit("ring_slot.mem", ["%08x" % (entry["flags"] | entry["slot"]) for entry in self.ring])
        print("  %-11s %5d fft beats, %5d map beats, %3d timing words, %4d ring words, %3d symbols"
              % (self.name, len(self.fft), len(self.map), len(self.tim), len(self.ring), len(self.needs)))


def pack_fft(sos, index, value_i, value_q):
    return (sos << 44) | (index << 32) | (value_i << 16) | value_q


def pack_map(sos, index, point_i, point_q):
    return (sos << 27) | (index << 16) | (point_i << 8) | point_q


def regular_timeline(symbols, windows, upstream_period=20, window_period=20, lead=7):
    upstream = [(upstream_period * symbol - lead, upstream_period * (symbol + 1) - lead) for symbol in range(symbols)]
    return [(window_period * window, window_period * (window + 1)) for window in range(windows)], upstream


def sparse_pattern(case, first_group, groups):
    """Lane groups with gaps, partial groups and lone slot-7 beats."""
    indices = []
    group = first_group
    while len(indices) < 1 or group < first_group + groups:
        shape = case.random.choice(("full", "full", "head", "tail", "seven", "zero", "random", "skip"))
        slots = {
            "full": list(range(8)),
            "head": list(range(case.random.randint(1, 7))),
            "tail": list(range(case.random.randint(1, 7), 8)),
            "seven": [7],
            "zero": [0],
            "random": sorted(case.random.sample(range(8), case.random.randint(1, 7))),
            "skip": [],
        }[shape]
        indices.extend(8 * group + slot for slot in slots)
        group += 1 + (case.random.randint(1, 3) if case.random.random() < 0.3 else 0)
    return indices


# Cases
def workload():
    case = Case("workload", 1)
    zones = [0, 5, 17, 31, 12]
    for zone in zones[:4]:
        case.load_zone(zone, case.taps(extreme=zone == 31), case.taps())
    case.load_zone(12, *case.half_taps())
    case.load_band(range(8, 248), zones)
    for address in (kernel_address(0, 5, 0), kernel_address(1, 31, 15), 0x400 + 8, 0x400 + 247):
        case.read(address)
    case.read(STATUS)
    case.write(CONTROL, 1)
    case.read(CONTROL)

    # Read taps of both halves throughout the traffic, so that ring reads fall between kernel reads
    for number in range(600):
        case.read(kernel_address(number & 1, zones[(number >> 1) % 4], (number * 7) % 16), slot=0, flags=BACKGROUND)

    # Both upstream symbols present in every window, 1,920 points each
    windows, upstream = regular_timeline(4, 3)
    case.add_upstream([case.band_points(64, 1920) for _ in upstream])
    case.add_timing(windows, upstream)
    for _ in windows[:2]:
        case.add_symbol(range(128, 128 + 3840))

    # Add a short symbol with a repeated and a descending index. The stalls test holds the FFT at beat 210 and
    # the equalizer longer, so that the repeated beat arrives under the stall.
    indices = list(range(128, 448))
    indices.insert(indices.index(8 * 26 + 3) + 1, 8 * 26 + 3)
    indices.insert(indices.index(8 * 40 + 6) + 1, 8 * 40 + 2)
    case.add_symbol(indices)
    case.header["stall_hold_at"] = case.symbol_position(2) + indices.index(8 * 26 + 2)
    case.header["stall_hold_cycles"] = 150

    case.final_reads()
    case.finish()
    case.header["figures"] = FIGURE_LATENCY | FIGURE_SYMBOL
    return case


def gaps():
    case = Case("gaps", 3)
    zones = [2, 9, 22]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 256), zones, enable_share=0.8, spread=True)
    case.write(CONTROL, 1)

    # Short upstream symbols so that the mapper stays ahead of every frame
    windows, upstream = regular_timeline(10, 8)
    case.add_upstream([case.sparse_points(160) for _ in upstream])
    case.add_timing(windows, upstream)
    symbols = [
        sparse_pattern(case, 0, 40),
        [13] + sparse_pattern(case, 2, 30),
        [1001],
        [4 * 8 + 7] + sparse_pattern(case, 5, 30) + [8 * 60 + 3],
        [8 * 60 + 5, 8 * 60 + 6] + sparse_pattern(case, 61, 40),
        [8 * 300 + 7, 8 * 301 + 7, 8 * 302 + 7] + sparse_pattern(case, 303, 60),
        sparse_pattern(case, 450, 50) + [8 * 511 + 7],
    ]

    # Excluded band from 960 to 1006, so that group 125 holds slot 7 alone
    symbols.append(list(range(896, 960)) + list(range(1007, 1104)))
    for indices in symbols:
        case.add_symbol(indices)
    case.final_reads()
    case.finish()
    case.header["figures"] = FIGURE_LATENCY
    return case


def bursts():
    case = Case("bursts", 4)
    zones = [3, 16]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 64), zones, spread=True)
    case.write(CONTROL, 1)

    # Bursts of 9, 4 and 4 upstream symbols every 21 us under a 20 us FFT window every 25 us.
    # Window 5 overlaps upstream 5 and 6, and window 6 overlaps 7 and 8.
    starts = [21 * symbol for symbol in range(9)] + [205 + 21 * symbol for symbol in range(4)]
    starts += [360 + 21 * symbol for symbol in range(4)]
    upstream = [(start, start + 21) for start in starts]
    windows = [(25 * window, 25 * window + 20) for window in range(17)]
    symbols = [case.sparse_points(case.random.randint(60, 200)) for _ in upstream]
    symbols[10] = [(0, 0, 0)]
    case.add_upstream(symbols[0:9])
    case.add_upstream(symbols[9:13])
    case.add_upstream(symbols[13:17])
    case.add_timing(windows, upstream)
    for window in windows:
        first = 8 * case.random.randint(0, 105)
        case.add_symbol(range(first, first + 8 * case.random.randint(10, 20)))
    case.final_reads()
    case.finish()
    case.header["stall_mask"] = STALL_MAP | STALL_TIM | STALL_EQ
    case.header["stall_percent"] = 30
    case.header["eq_hold_at"] = case.symbol_position(11) + 20
    case.header["eq_hold_cycles"] = 3000

    # Window 6 starts while the mapper is held inside upstream 8 with 5, 6 and 7 buffered
    fields = [((word >> 15) & 1, (word >> 14) & 1, (word >> 11) & 3) for word in case.tim]
    if fields[5] != (1, 1, 5 % 4) or fields[6] != (1, 1, 7 % 4):
        raise RuntimeError("bursts: windows 5 and 6 do not skip a pair")
    case.header["held_symbol"] = 6
    case.header["held_from"] = case.symbol_starts[8]
    case.header["held_to"] = case.symbol_ends[8]

    # Window 12 carries a gap word once the stalled equalizer has let the mapper buffer upstream 13
    if fields[12] != (0, 0, 13 % 4):
        raise RuntimeError("bursts: window 12 is not a gap word")
    case.header["ahead_symbol"] = 12
    case.header["ahead_from"] = case.symbol_ends[13]
    case.header["options"] = OPTION_HELD | OPTION_AHEAD
    return case


def reset_core():
    case = Case("reset_core", 5)
    zones = [4, 12]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 48), zones, spread=True)
    case.write(CONTROL, 1)
    for tap in range(16):
        case.read(kernel_address(tap & 1, zones[tap % 2], tap), flags=BACKGROUND)

    # Traffic cut by the core reset in the middle of symbol 1
    windows, upstream = regular_timeline(5, 3)
    case.add_upstream([case.sparse_points(300) for _ in upstream])
    case.add_timing(windows, upstream)
    for _ in windows:
        case.add_symbol(range(128, 384))
    case.header["core_reset_at"] = 256 + 100
    case.header["core_reset_cycles"] = 100
    case.split()

    # Restart with loose beats and points, then enable again
    for tap in range(4):
        case.read(kernel_address(1, zones[0], tap), slot=0, flags=BACKGROUND)
    case.loose_beats([130, 133, 135])
    case.loose_points([(7, 1, 1), (9, 2, 2)])
    case.read(CONTROL)
    case.read(STATUS)
    case.read(DS_COUNT)
    case.write(CONTROL, 1)
    # Symbol 0 is released by the first word while its points still arrive
    windows, upstream = regular_timeline(6, 3, lead=27)
    case.add_upstream([case.sparse_points(600 if symbol == 0 else 300) for symbol in range(len(upstream))])
    case.add_timing(windows, upstream)
    for window in range(len(windows)):
        case.add_symbol(range(64, 320), wait=window > 0)
    case.final_reads()
    case.finish()

    # Bring the command FIFO pointers to 5, then send reads across a short core reset
    end = len(case.needs)
    for group in range(6):
        case.read(0x400 + group, slot=end)
    for tap in range(12):
        flags = BURST | (PULSE if tap == 2 else 0)
        case.read(kernel_address(0, zones[1], tap), slot=end, flags=flags)
    case.run_commands(end)
    case.model.reset_core()
    case.final_reads(slot=end)
    case.run_commands(end)
    case.header["options"] = OPTION_POINTER | OPTION_PROBE
    case.header["pulse_pointer"] = 5
    return case


def reset_ring():
    case = Case("reset_ring", 6)
    zones = [6, 27]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 64), zones)
    case.write(CONTROL, 1)
    for number in range(120):
        address = case.random.choice((kernel_address(number & 1, case.random.choice(zones), number % 16),
                                      0x400 + case.random.randint(0, 63)))
        case.read(address, slot=0, flags=BACKGROUND)

    # Open a window every 40 units over one upstream symbol, so that each word also releases a symbol
    # that no word names. Upstream 0 ends its burst, and the mapper holds upstream 1 back until the
    # word that releases it has been taken.
    upstream = [(20 * symbol - 7, 20 * symbol + 13) for symbol in range(8)]
    windows = [(40 * window, 40 * window + 13) for window in range(4)]
    points = [case.sparse_points(400) for _ in upstream]
    case.add_upstream(points[:1])
    case.add_upstream(points[1:])
    case.add_timing(windows, upstream)
    for window in range(len(windows)):
        case.add_symbol(range(200, 520), wait=window != 1)
    case.final_reads()
    case.finish()
    case.header["map_hold_symbol"] = 1
    case.header["map_hold_from"] = case.symbol_starts[1]
    case.header["options"] = OPTION_MAP_HOLD
    case.header["ring_reset_at"] = 320 + 150
    case.header["ring_reset_cycles"] = 3
    case.header["background_gap"] = 5
    return case


def ring():
    case = Case("ring", 7)

    # Load while disabled, with words for other nodes in between
    case.foreign(ring_word(2, OP_WRITE, 0x800, 1))
    case.foreign(ring_word(1, OP_RESPONSE, 0x801, 0x55))
    case.foreign(ring_word(1, 0, 0x800, 1))
    case.foreign(ring_word(0, OP_READ, 0x123, 0))
    case.foreign(ring_word(15, OP_WRITE, 0x000, 0xFFFFFFFF))
    zones = [1, 30]
    taps = {}
    for zone in zones:
        taps[zone] = (case.taps(), case.taps())
        case.load_zone(zone, *taps[zone])
    case.load_band(range(0, 64), zones)
    for tap in range(32):
        case.read(kernel_address(tap >> 4, zones[tap & 1], tap & 15))
    for group in range(0, 64, 7):
        case.read(0x400 + group)

    # Overfill the command FIFO while the core clock is stopped
    burst = []
    for value in (0x11, 0x22, 0x33):
        burst.append((OP_WRITE, 0x400 + 5, (zones[0] << 16) | (1 << 12) | value))
    burst.append((OP_WRITE, kernel_address(0, zones[0], 8), 0x00000001))
    burst.append((OP_WRITE, kernel_address(0, zones[0], 8), (taps[zones[0]][0][8][0] & 0xFFF) << 12 | 0x7FF))
    burst.append((OP_WRITE, 0x400 + 6, (zones[1] << 16) | (1 << 12) | 0xFF0))
    burst += [(OP_READ, 0x400 + 5, 0), (OP_READ, kernel_address(0, zones[0], 8), 0)]
    burst.append((OP_WRITE, STATUS, 0xF))
    burst.append((OP_WRITE, CONTROL, 1))
    burst += [(OP_WRITE, 0x400 + 7, 0x1234), (OP_READ, 0x400 + 7, 0), (OP_READ, CONTROL, 0)]
    burst += [(OP_READ, kernel_address(1, zones[1], tap), 0) for tap in range(5)]
    for number, (op, address, data) in enumerate(burst):
        case.command(op, address, data, flags=BURST | (STOP_CLOCK if number == 0 else 0))
        if number == 9:
            case.foreign(ring_word(3, OP_READ, 0x801, 0), flags=BURST)
    case.header["stop_clock_cycles"] = 16

    # Reads and refused writes during traffic
    for number in range(60):
        case.read(kernel_address(number & 1, zones[(number >> 1) & 1], number % 16), slot=0, flags=BACKGROUND)
        if number % 15 == 3:
            case.write(kernel_address(0, zones[0], number % 16), 0x00FFFFFF, slot=0, flags=BACKGROUND)
            case.write(0x400 + number, 0, slot=0, flags=BACKGROUND)
            case.read(0x7FF, slot=0, flags=BACKGROUND)
            case.write(DS_COUNT, 3, slot=0, flags=BACKGROUND)
            case.foreign(ring_word(4, OP_WRITE, 0x400, number), slot=0, flags=BACKGROUND)

    windows, upstream = regular_timeline(7, 5)
    case.add_upstream([case.sparse_points(500) for _ in upstream])
    case.add_timing(windows, upstream)
    for symbol in range(3):
        if symbol == 2:
            case.write(CONTROL, 0)
            case.write(0x400 + 9, 0x0100)
            case.read(STATUS)

            # Write descriptors once the disabled symbol runs, so that writes wait for stalls and descriptor reads
            for group in range(32, 56):
                case.load_descriptor(group, 16 * group, 1, zones[group & 1], slot=3, flags=BACKGROUND)
        case.add_symbol(range(0, 384))

    # Read the tables while the last group of a symbol is still open and the FFT waits
    case.add_symbol(range(0, 61))
    case.read(kernel_address(0, zones[0], 3))
    case.read(0x400 + 2)
    case.add_symbol(range(0, 64))

    # Tables are writable once the request and APPLIED are both clear
    case.write(0x400 + 9, 0x0100)
    case.read(0x400 + 9)
    case.write(0x900, 1)
    case.write(0x500, 1)
    case.final_reads()
    case.finish()
    case.header["stall_mask"] = STALL_FFT | STALL_MAP | STALL_TIM | STALL_EQ
    case.header["stall_percent"] = 25
    return case


def errors():
    case = Case("errors", 8)
    zones = [7, 19, 20]
    for zone in zones[:2]:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_zone(20, *case.half_taps())
    case.load_band(range(0, 40), zones, spread=True)
    case.write(CONTROL, 1)

    # Loose beats and points before the first start of symbol
    case.loose_beats([200, 201, 207])
    case.loose_points([(3, 1, 1), (2, 2, 2)])
    windows, upstream = regular_timeline(6, 4)
    symbols = [case.sparse_points(200) for _ in upstream]
    repeated = symbols[0][50]
    symbols[0] = symbols[0][:51] + [repeated, (repeated[0] - 1,) + case.point()] + symbols[0][51:]
    case.add_upstream(symbols)
    case.add_timing(windows, upstream, released=(2,))

    # Descending and repeated downstream index
    case.add_symbol(list(range(0, 52)) + [49] + list(range(52, 61)) + [60] + list(range(61, 128)))
    case.read(STATUS)
    case.write(STATUS, 0xB)
    case.read(STATUS)
    case.add_symbol(range(128, 256))
    case.add_symbol(range(0, 256))
    case.read(STATUS)
    case.read(TIMING)
    case.write(STATUS, 0x4)
    case.read(STATUS)
    case.add_symbol(range(256, 512))
    case.read(0x805)
    case.write(0x802, 1)
    case.write(0xFFF, 1)
    case.write(0x400 + 3, 0)
    case.final_reads()
    case.finish()
    return case


def race():
    case = Case("race", 9)
    zones = [8, 23]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 32), zones, enable_share=1.0, spread=True)
    case.write(CONTROL, 1)

    # Toggle the enable with a write sent a little ahead of each start of symbol
    delays = [8.0, 14.0, 16.0, 17.0, 18.0, 18.5, 19.0, 19.5, 20.0, 21.0, 22.0, 24.0, 30.0]
    windows, upstream = regular_timeline(len(delays) + 3, len(delays) + 1)
    case.add_upstream([case.sparse_points(400) for _ in upstream])
    case.add_timing(windows, upstream)
    case.add_symbol(range(0, 256))
    value = 1
    for delay in delays:
        value ^= 1
        case.race_write(value, delay)
        case.add_symbol(range(0, 256))
        case.read(STATUS, flags=VARIANT)
        case.read(CONTROL)
    case.final_reads()
    case.finish()
    return case


def rate():
    case = Case("rate", 10)
    zones = [10, 25]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(8, 248), zones)
    case.write(CONTROL, 1)

    # One upstream symbol of 1,920 points every 20 us, released in bursts of 64 points every 703 cycles.
    # The bench requires every point of a symbol to be taken within its period.
    windows, upstream = regular_timeline(4, 3)
    case.add_upstream([case.band_points(64, 1920) for _ in upstream])
    case.add_timing(windows, upstream)
    case.header["map_period"] = SYMBOL_CYCLES
    case.header["map_burst"] = 64
    case.header["map_burst_gap"] = SYMBOL_CYCLES // 32
    for _ in windows[:2]:
        case.add_symbol(range(128, 128 + 3840))

    # Hold the FFT after slots 0 to 2 of group 150 in symbol 1, and read every table meanwhile
    case.header["open_hold_at"] = case.symbol_position(1) + 8 * 150 + 3 - 128
    case.header["open_hold_cycles"] = 2000
    for number in range(12):
        address = kernel_address(number & 1, zones[(number >> 1) & 1], (number * 5) % 16)
        if number % 3 == 2:
            address = 0x400 + 8 + 19 * number
        case.read(address, flags=GROUP_HOLD)
    case.add_symbol(range(128, 448))
    case.final_reads()
    case.finish()
    return case


class Saturation:
    """Beat values that force or avoid an overflow of the leak subtraction, one request at a time."""

    def __init__(self, case):
        self.case = case
        self.requests = []
        self.seen = set()
        self.target = None

    def plan(self, *requests):
        if self.requests:
            raise RuntimeError("%s: saturation requests left over: %r" % (self.case.name, self.requests))
        self.requests = list(requests)

    def channel(self, kind, leak):
        draw = self.case.random
        if kind == "quiet":
            return draw.randint(-16384, 16383)
        if kind == "over":
            kind = "high" if leak < 0 else "low"
        if kind == "high" and leak < 0:
            return draw.randint(32768 + leak, 32767)
        if kind == "low" and leak > 0:
            return draw.randint(-32768, -32769 + leak)
        if kind == "top" and leak < 0:
            return 32767 + leak
        if kind == "bottom" and leak > 0:
            return -32768 + leak
        return None

    def __call__(self, sos, index):
        quiet = (self.channel("quiet", 0) & 0xFFFF, self.channel("quiet", 0) & 0xFFFF)
        if sos or not self.requests:
            return quiet
        first, kind_i, kind_q, target = self.requests[0]
        if index < first or (target and index & 7 != 7):
            return quiet

        # Take the request only where the signs of the leaks allow it
        leak_i, leak_q = self.case.model.leak(index)
        value_i = self.channel(kind_i, leak_i)
        value_q = self.channel(kind_q, leak_q)
        if value_i is None or value_q is None:
            return quiet
        self.requests.pop(0)
        for name, value, leak in (("I", value_i, leak_i), ("Q", value_q, leak_q)):
            if overflows(value, leak):
                self.seen.add((name, "high" if value - leak > 0 else "low"))
            elif value - leak in (32767, -32768):
                self.seen.add((name, "exact"))
        if overflows(value_i, leak_i) and overflows(value_q, leak_q):
            self.seen.add(("IQ", "both"))
        if target:
            self.target = len(self.case.fft)
        return value_i & 0xFFFF, value_q & 0xFFFF

    def symbol(self, indices):
        self.case.add_symbol(indices, values=self)
        if self.requests:
            raise RuntimeError("%s: saturation requests not met: %r" % (self.case.name, self.requests))

    def flag(self):
        return bool(self.case.model.sticky & SATURATED)


def saturated():
    case = Case("saturated", 11)
    saturation = Saturation(case)
    zones = [13, 26]
    for zone in zones:
        case.load_zone(zone, case.taps(extreme=True), case.taps(extreme=True))
    case.load_band(range(0, 64), zones, enable_share=1.0, spread=True)
    case.read(STATUS)
    case.write(CONTROL, 1)
    beats = range(128, 384)

    # Saturate, then cut the next symbol by a core reset
    windows, upstream = regular_timeline(5, 3)
    case.add_upstream([case.sparse_points(300) for _ in upstream])
    case.add_timing(windows, upstream)
    saturation.plan((140, "over", "quiet", False), (200, "quiet", "over", False))
    saturation.symbol(beats)
    case.read(STATUS)
    saturation.plan((130, "over", "over", False))
    saturation.symbol(beats)
    saturation.symbol(beats)
    case.header["core_reset_at"] = case.symbol_position(1) + 120
    case.header["core_reset_cycles"] = 60
    case.split()

    # Restart with loose beats and points, then enable again
    case.loose_beats([130, 133, 135])
    case.loose_points([(7, 1, 1), (9, 2, 2)])
    case.read(STATUS)
    case.write(CONTROL, 1)
    windows, upstream = regular_timeline(8, 6)
    case.add_upstream([case.sparse_points(300) for _ in upstream])
    case.add_timing(windows, upstream)

    # Exact rails without overflow
    saturation.plan((140, "top", "quiet", False), (170, "bottom", "quiet", False), (200, "quiet", "top", False),
                    (230, "quiet", "bottom", False), (260, "top", "bottom", False), (300, "bottom", "top", False))
    saturation.symbol(beats)
    if saturation.flag():
        raise RuntimeError("saturated: exact rails set the flag")
    case.read(STATUS)

    # I alone in both directions, then clear by writing 1.
    # The last beat saturates too, so that the head register still holds it when the clear arrives.
    saturation.plan((140, "high", "quiet", False), (220, "low", "quiet", False), (383, "over", "quiet", False))
    saturation.symbol(beats)
    case.read(STATUS)
    case.write(STATUS, SATURATED)
    case.read(STATUS)

    # Q alone, then writes that leave the flag set
    saturation.plan((140, "quiet", "low", False), (220, "quiet", "high", False))
    saturation.symbol(beats)
    case.read(STATUS)
    case.write(STATUS, 0)
    case.read(STATUS)
    case.write(STATUS, 0xE)
    case.read(STATUS)
    case.write(STATUS, 0x1F)
    case.read(STATUS)

    # Both channels in one beat
    saturation.plan((140, "high", "low", False), (220, "low", "high", False))
    saturation.symbol(beats)
    case.read(STATUS)
    case.write(STATUS, SATURATED)
    case.read(STATUS)

    # Clear in the cycle of the last saturated pop: the pop wins
    saturation.plan((140, "over", "over", False), (300, "over", "quiet", True))
    case.write(STATUS, SATURATED, flags=BACKGROUND | STOP_CLOCK | RELEASE_CYCLES << DELAY_SHIFT)
    saturation.symbol(beats)
    case.header["release_at"] = saturation.target - 3
    if not saturation.flag():
        raise RuntimeError("saturated: the clear in the cycle of the pop left the flag clear")
    case.read(STATUS)
    case.write(STATUS, SATURATED)
    case.read(STATUS)

    # Clear in the cycle after the last saturated pop, which the model takes after the symbol's beats
    saturation.plan((140, "quiet", "over", False), (300, "quiet", "over", True))
    case.write(STATUS, SATURATED, flags=BACKGROUND | STOP_CLOCK | (RELEASE_CYCLES - 1) << DELAY_SHIFT)
    case.ring[-1]["after_beats"] = True
    saturation.symbol(beats)
    case.header["release_again_at"] = saturation.target - 3
    if saturation.flag():
        raise RuntimeError("saturated: the clear after the last pop left the flag set")
    case.final_reads()
    case.finish()

    wanted = {(name, side) for name in "IQ" for side in ("high", "low", "exact")} | {("IQ", "both")}
    if wanted - saturation.seen:
        raise RuntimeError("saturated: beats missing: %r" % sorted(wanted - saturation.seen))
    case.header["stall_mask"] = STALL_FFT | STALL_MAP | STALL_TIM | STALL_EQ
    case.header["stall_percent"] = 20
    case.header["stop_clock_cycles"] = 16
    return case


def retry_program(case, slot, flags):
    """W1 and W3 write CONTROL 1, W2 writes 0 and four reads of TIMING lie between, then CONTROL is read.
    Executed in order, CONTROL ends at 1. Taking W3 in the place of W1 leaves it at 0."""
    program = [(OP_WRITE, CONTROL, 1), (OP_WRITE, CONTROL, 0)] + [(OP_READ, TIMING, 0)] * 4 + [(OP_WRITE, CONTROL, 1)]
    for number, (op, address, data) in enumerate(program):
        case.command(op, address, data, slot=slot, flags=BURST | (flags if number == 0 else 0))
    if case.ring[-1]["word"] != case.ring[-7]["word"]:
        raise RuntimeError("%s: W3 differs from W1" % case.name)
    case.read(CONTROL, slot=slot)


def retry_order():
    """A new command equal to the first retried one, which must be retried too until the resent word is taken."""
    case = Case("retry_order", 12)
    zones = [14, 29]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 32), zones, enable_share=1.0, spread=True)
    case.write(CONTROL, 1)
    windows, upstream = regular_timeline(4, 2)
    case.add_upstream([case.sparse_points(300) for _ in upstream])
    case.add_timing(windows, upstream)
    for _ in windows:
        case.add_symbol(range(0, 256))
    end = len(case.needs)
    case.feed_map(len(case.map))

    # Retry started by a core reset. A word for another node in the slot before W1 starts a short pulse, so that
    # the reset asserts 9.5 ns before W1 reaches the node and W1 comes back retried. The node leaves reset within
    # four ring cycles, so W3, six slots after W1, arrives after that and before W1 comes round again.
    case.foreign(ring_word(2, OP_WRITE, CONTROL, 0), slot=end, flags=BURST | PULSE)
    case.run_commands(end)
    case.model.reset_core()
    retry_program(case, end, 0)

    # Retry started by a full command FIFO. The clock stops with the first of eight reads, which fill the FIFO, so
    # W1 comes back retried. The clock restarts while W2 to R4 pass, so that W3 finds room in the FIFO.
    reads = [STATUS, TIMING, DS_COUNT, US_COUNT, CONTROL, 0x400 + 3, kernel_address(0, zones[0], 5), STATUS]
    for number, address in enumerate(reads):
        case.read(address, slot=end, flags=BURST | (STOP_CLOCK if number == 0 else 0))
    retry_program(case, end, 0)
    case.final_reads(slot=end)
    case.finish()
    case.header["stop_clock_cycles"] = 11
    case.header["options"] = OPTION_PROBE
    case.header["twin_retries"] = 2
    return case


def mapper_lag():
    """Upstream symbols released before the mapper sends them: four as in the fault, then five, six and seven."""
    case = Case("mapper_lag", 13)
    zones = [11, 24]
    for zone in zones:
        case.load_zone(zone, case.taps(), case.taps())
    case.load_band(range(0, 64), zones, enable_share=1.0, spread=True)
    case.write(CONTROL, 1)

    # Each round: words with neither symbol present release the symbols still buffered and then `lag` symbols
    # that the mapper has not sent, at most two a word. The mapper waits until the last of them has been taken,
    # then sends the released symbols, which are dropped, and three more: the next word names the first two
    # (A and B) and the word after it the last two.
    base = 0
    sent = 0
    for lag, points, first in ((4, 1500, 0), (5, 150, 8), (6, 150, 8), (7, 150, 8)):
        target = sent + lag
        numbers = [sent] if base < sent else []
        number = sent
        while number < target:
            number = min(number + 2, target)
            numbers.append(number)
        boundary = (lambda: 0) if lag == 4 else (lambda: case.random.getrandbits(11))
        words = [(0, 0, number, boundary()) for number in numbers]
        words += [(1, 1, target, boundary()), (1, 1, target + 1, boundary())]
        case.hold_map(len(case.needs) + len(numbers) - 1)
        if lag == 4:
            symbols = [case.sparse_points(points) for _ in range(target + 3 - sent)]
        else:
            symbols = [case.sparse_points(points, 0, 639) for _ in range(target + 3 - sent)]
        case.add_upstream(symbols)
        case.timing_words(words)
        for number in range(len(numbers)):
            case.add_symbol(range(0, first + 5 + number))
        if case.base != target:
            raise RuntimeError("mapper_lag: base %d after the gap words, expected %d" % (case.base, target))
        case.add_symbol(range(0, 300), wait=False)
        case.add_symbol(range(0, 300))
        base = target + 1
        sent = target + 3
    if [word for word in case.tim[:4]] != [0x1000, 0x0000, 0xC000, 0xC800]:
        raise RuntimeError("mapper_lag: first words %r" % ["%04x" % word for word in case.tim[:4]])
    case.final_reads()
    case.finish()
    if case.ring[-1]["response"] & 0xFFFFFFFF != sent:
        raise RuntimeError("mapper_lag: US_COUNT %d, expected %d" % (case.ring[-1]["response"] & 0xFFFFFFFF, sent))
    return case


def main():
    print("writing cases to tests/cases")
    cases = [workload(), gaps(), bursts(), reset_core(), reset_ring(), ring(), errors(), race(), rate(), saturated(),
             retry_order(), mapper_lag()]
    for case in cases:
        case.write_files()
    print("%d cases written" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
