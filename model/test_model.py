"""Reference model self-tests"""

import sys

from alic_model import (Alic, ModelError, CONTROL, STATUS, TIMING, DS_COUNT, US_COUNT, OP_READ, OP_WRITE,
                        ORDER, RELEASED, MAP_ORDER, SATURATED, accumulate, ring_word, round_leak, sat16,
                        split_ring_word)

failures = 0


def check(name, seen, expected):
    global failures
    if seen == expected:
        print("  ok    %s" % name)
    else:
        failures += 1
        print("  FAIL  %s: expected %r, seen %r" % (name, expected, seen))


def write(model, address, data):
    return split_ring_word(model.ring(ring_word(1, OP_WRITE, address, data)))


def read(model, address):
    return split_ring_word(model.ring(ring_word(1, OP_READ, address, 0)))


def kernel_address(symbol, zone, tap):
    return (symbol << 9) | (zone << 4) | tap


def load_zone(model, zone, taps_a, taps_b):
    for symbol, taps in ((0, taps_a), (1, taps_b)):
        for tap, (tap_i, tap_q) in enumerate(taps):
            write(model, kernel_address(symbol, zone, tap), ((tap_i & 0xFFF) << 12) | (tap_q & 0xFFF))


def timing_word(present_a, present_b, number):
    return (present_a << 15) | (present_b << 14) | (number << 11)


def send_symbol(model, points):
    first = True
    for index in sorted(points):
        point_i, point_q = points[index]
        model.map_beat(first, index, point_i & 0xFF, point_q & 0xFF)
        first = False


def test_rounding():
    print("rounding and saturation")
    check("acc 1023 rounds to 0", round_leak(1023), 0)
    check("acc 1024 rounds half up to 1", round_leak(1024), 1)
    check("acc -1024 rounds half up to 0", round_leak(-1024), 0)
    check("acc -1025 rounds to -1", round_leak(-1025), -1)
    check("acc 3072 rounds to 2", round_leak(3072), 2)
    check("sat16 low", sat16(-32769), -32768)
    check("sat16 high", sat16(32768), 32767)


def test_single_tap():
    print("single hand-computed tap")
    zero = [(0, 0)] * 16
    taps = list(zero)
    taps[8] = (1000, -500)
    points = [(0, 0)] * 2048
    points[40] = (100, 50)

    # Compute (1000 - 500j)(100 + 50j) = 125000 + 0j by hand
    check("accumulator", accumulate(40, 0, taps, zero, points, None), (125000, 0))
    check("leak", round_leak(125000), 61)

    model = Alic()
    load_zone(model, 3, taps, zero)
    write(model, 0x400 + 2, (3 << 16) | (1 << 12) | (-2 & 0xFFF))
    write(model, CONTROL, 1)
    send_symbol(model, {40: (100, 50), 2047: (0, 0)})
    model.tim_word(timing_word(1, 0, 0))
    beat = model.fft_beat(1, 42, 5000, -32768)
    check("eq beat for k = 42, o = -2", beat, (1, 42, (5000 - 61) & 0xFFFF, 0x8000))

    # Check one subcarrier lower, where the only tap misses the point
    beat = model.fft_beat(0, 41, 0, 0)
    check("point missed at k = 41", beat, (0, 41, 0, 0))


def test_extreme_accumulator():
    print("accumulator width")
    taps = [(-2048, 2047)] * 16
    points = [(-128, -128)] * 2048
    acc_i, acc_q = accumulate(100, 0, taps, taps, points, points)
    check("32 extreme products", (acc_i, acc_q), (32 * 524160, 32 * 128))
    check("fits the 27-bit accumulator", -(1 << 26) <= acc_i < (1 << 26), True)
    check("leak of the extreme sum", round_leak(acc_i), 8190)


def test_edges():
    print("points outside 0..2047 and points not sent")
    taps = [(1, 0)] * 16
    points = [(1, 0)] * 2048
    check("k + o + d below 0", accumulate(3, 0, taps, taps, points, None), (11, 0))
    check("k + o + d above 2047", accumulate(2045, 0, taps, taps, points, None), (11, 0))
    check("offset -2048 from k 2050", accumulate(2050, -2048, taps, taps, points, None), (10, 0))


def test_timing_words():
    print("timing word rules")
    model = Alic()
    taps = [(0, 0)] * 16
    taps[8] = (2048 - 1, 0)
    load_zone(model, 0, taps, taps)
    write(model, 0x400, 1 << 12)
    write(model, CONTROL, 1)
    for number in range(6):
        send_symbol(model, {0: (number + 1, 0)})
    model.map_beat(1, 2047, 0, 0)

    # Present symbols 0 and 1, expect (n + 1) * 2047 / 2048 rounded from each
    model.tim_word(timing_word(1, 1, 0))
    check("A and B present", model.fft_beat(1, 0, 0, 0)[2], (-(round_leak(2047 * 1) + round_leak(2047 * 2))) & 0xFFFF)

    # Skip one symbol: d = 2 releases 0 and 1
    model.tim_word(timing_word(1, 0, 2))
    check("d = 2 names symbol 2", model.fft_beat(1, 0, 0, 0)[2], (-round_leak(2047 * 3)) & 0xFFFF)
    check("base moved to 2", model.base, 2)

    # Name symbol 1 again: it has been released
    model.tim_word(timing_word(1, 1, 1))
    check("released symbol gives zero leakage", model.fft_beat(1, 0, 7, 0), (1, 0, 7, 0))
    check("RELEASED set", read(model, STATUS)["data"], RELEASED | 1)
    check("base kept", model.base, 2)

    # Only B, symbol 4 wraps to number 0
    model.tim_word(timing_word(0, 1, 3))
    check("only B present", model.fft_beat(1, 0, 0, 0)[2], (-round_leak(2047 * 5)) & 0xFFFF)

    # Neither present, releasing up to symbol 5
    model.tim_word(timing_word(0, 0, 1))
    check("gap word gives zero leakage", model.fft_beat(1, 0, 9, 9)[2:], (9, 9))
    check("base moved to 5", model.base, 5)
    check("DS_COUNT", read(model, DS_COUNT)["data"], 5)
    check("TIMING", read(model, TIMING)["data"], timing_word(0, 0, 1))

    # Only B after a gap word: n = 0 names symbol 5 as B
    model.tim_word(timing_word(0, 1, 0))
    check("only B after a gap word", model.fft_beat(1, 0, 0, 0)[2], (-round_leak(2047 * 6)) & 0xFFFF)
    check("base kept at 5", model.base, 5)

    # Name symbol 7, which has not started
    model.tim_word(timing_word(1, 1, 2))
    try:
        model.fft_beat(1, 0, 0, 0)
        check("incomplete symbol detected", False, True)
    except ModelError:
        check("incomplete symbol detected", True, True)


def test_ring():
    print("register map")
    model = Alic()
    check("invalid read", read(model, 0x600), {"node": 1, "retry": 0, "error": 1, "op": 3, "address": 0x600, "data": 0})
    check("write to TIMING refused", write(model, TIMING, 5)["error"], 1)
    check("desc write while disabled", write(model, 0x4FF, 0xFFFFFFFF)["error"], 0)
    check("desc readback keeps its fields", read(model, 0x4FF)["data"], 0x1F1FFF)
    write(model, CONTROL, 1)
    check("kernel write while enabled refused", write(model, 0x123, 0x00ABCDEF)["error"], 1)
    check("refused write echoes data", write(model, 0x123, 0x00ABCDEF)["data"], 0x00ABCDEF)
    write(model, CONTROL, 0)
    check("kernel write while disabled", write(model, 0x123, 0xFF800801)["error"], 0)
    check("kernel readback", read(model, 0x123)["data"], 0x800801)

    # APPLIED alone also locks the tables
    write(model, 0x400, 0)
    model.map_beat(1, 2047, 0, 0)
    write(model, CONTROL, 1)
    model.tim_word(timing_word(0, 0, 1))
    model.fft_beat(1, 0, 0, 0)
    write(model, CONTROL, 0)
    check("APPLIED locks tables", write(model, 0x124, 1)["error"], 1)
    check("STATUS write does not clear APPLIED", write(model, STATUS, 0xF)["error"], 0)
    check("STATUS after W1C", read(model, STATUS)["data"], 1)


def test_order():
    print("lane groups and order errors")
    model = Alic()
    for index in (96, 99, 97, 104, 111, 112):
        model.fft_beat(0, index, 0, 0)
    check("groups", [(group, slots) for group, slots in model.groups], [(12, [0, 3]), (12, [1]), (13, [0, 7]), (14, [0])])
    check("ORDER set", read(model, STATUS)["data"], ORDER)

    print("upstream numbering and order errors")
    model = Alic()
    send_symbol(model, {5: (1, 1)})
    model.map_beat(0, 5, 2, 2)
    model.map_beat(0, 4, 3, 3)
    model.map_beat(0, 6, 4, 4)
    check("MAP_ORDER set", read(model, STATUS)["data"], MAP_ORDER)
    check("dropped points keep the first value", model.upstream[0].points[4:7], [(0, 0), (1, 1), (4, 4)])
    for _ in range(5):
        send_symbol(model, {0: (0, 0)})
    check("numbers continue modulo 4", [symbol.number for symbol in model.upstream], [0, 1, 2, 3, 0, 1])
    model.reset_core()
    model.map_beat(0, 1, 1, 1)
    send_symbol(model, {0: (0, 0)})
    check("points before map_sos dropped, numbering restarts", [symbol.number for symbol in model.upstream], [0])


def test_saturated():
    print("saturation flag")
    zero = [(0, 0)] * 16
    taps = list(zero)
    taps[8] = (2000, 0)
    points = {index: (100, -100) for index in range(40, 44)}
    points[2047] = (0, 0)

    # Leak of (2000 + 0j)(100 - 100j), rounded: 98 - 98j
    check("leak pair", (round_leak(200000), round_leak(-200000)), (98, -98))

    model = Alic()
    load_zone(model, 3, taps, zero)
    write(model, 0x400 + 2, (3 << 16) | (1 << 12))
    write(model, CONTROL, 1)
    send_symbol(model, points)
    for _ in range(4):
        model.tim_word(timing_word(1, 0, 0))

    # Exact rails without overflow leave the flag clear
    model.fft_beat(1, 39, 0, 0)
    check("I result 0x8000 without overflow", model.fft_beat(0, 40, (-32768 + 98) & 0xFFFF, 0)[2], 0x8000)
    check("Q result 0x7FFF without overflow", model.fft_beat(0, 41, 0, 32767 - 98)[3], 0x7FFF)
    check("flag clear after exact rails", read(model, STATUS)["data"], 1)

    # Overflow of I downwards, then Q upwards
    check("I saturates low", model.fft_beat(0, 42, (-32768 + 97) & 0xFFFF, 0)[2], 0x8000)
    check("flag set by I", read(model, STATUS)["data"], SATURATED | 1)
    check("write of 0 keeps the flag", write(model, STATUS, 0)["data"], 0)
    check("clearing bits 1 to 3 keeps the flag", write(model, STATUS, 0xE)["data"], 0xE)
    check("flag still set", read(model, STATUS)["data"], SATURATED | 1)
    write(model, STATUS, SATURATED)
    check("flag cleared by writing 1", read(model, STATUS)["data"], 1)
    check("Q saturates high", model.fft_beat(0, 43, 0, 32767 - 97)[3], 0x7FFF)
    check("flag set by Q", read(model, STATUS)["data"], SATURATED | 1)

    # Core reset clears the flag, and no leak means no saturation
    model.reset_core()
    check("flag cleared by core reset", read(model, STATUS)["data"], 0)
    model.fft_beat(0, 40, 0x7FFF, 0x8000)
    check("rails without leak leave the flag clear", read(model, STATUS)["data"], 0)


def test_mapper_lag():
    print("upstream symbols released before the mapper sends them")
    zero = [(0, 0)] * 16
    taps_a = list(zero)
    taps_b = list(zero)
    taps_a[8] = (2047, 0)
    taps_b[8] = (0, 2047)
    for lag in range(1, 8):
        model = Alic()
        load_zone(model, 3, taps_a, taps_b)
        write(model, 0x400, (3 << 16) | (1 << 12))
        write(model, CONTROL, 1)

        # Words with neither symbol present move n forward by two at most, before the mapper sends anything
        number = 0
        while number < lag:
            number = min(number + 2, lag)
            model.tim_word(timing_word(0, 0, number % 4))
            model.fft_beat(1, 5, 0, 0)
        model.tim_word(timing_word(1, 1, lag % 4))

        # Upstream symbol s carries point 5 = (s + 1, -(s + 1)), the last one ends at 2047
        points = []
        for symbol in range(lag + 2):
            points.append({5: (symbol + 1, -(symbol + 1))})
            if symbol == lag + 1:
                points[-1][2047] = (0, 0)
            send_symbol(model, points[-1])
        beat = model.fft_beat(1, 5, 0, 0)

        def leak(symbol_a, symbol_b):
            arrays = []
            for symbol in (symbol_a, symbol_b):
                array = [(0, 0)] * 2048
                array[5] = points[symbol][5]
                arrays.append(array)
            acc_i, acc_q = accumulate(5, 0, taps_a, taps_b, *arrays)
            return (-round_leak(acc_i)) & 0xFFFF, (-round_leak(acc_q)) & 0xFFFF

        check("lag %d: A and B are upstream symbols %d and %d" % (lag, lag, lag + 1), beat[2:], leak(lag, lag + 1))
        if lag >= 4:
            check("lag %d: not the symbols of the same numbers modulo 4" % lag, beat[2:] != leak(lag - 4, lag - 3), True)
        check("lag %d: US_COUNT counts the dropped symbols" % lag, read(model, US_COUNT)["data"], lag + 2)
        check("lag %d: RELEASED clear" % lag, read(model, STATUS)["data"], 1)


def main():
    test_rounding()
    test_single_tap()
    test_extreme_accumulator()
    test_edges()
    test_timing_words()
    test_ring()
    test_order()
    test_saturated()
    test_mapper_lag()
    if failures:
        print("%d model checks failed" % failures)
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
