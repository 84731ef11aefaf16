"""Istres-ALIC reference model"""

TAPS = 16
ZONES = 32
GROUPS = 256
POINTS = 2048
LANE_SLOTS = 8

NODE = 1
OP_WRITE = 1
OP_READ = 2
OP_RESPONSE = 3

KERNEL_END = 0x400
DESC_END = 0x500
CONTROL = 0x800
STATUS = 0x801
TIMING = 0x802
DS_COUNT = 0x803
US_COUNT = 0x804

ORDER = 1 << 1
RELEASED = 1 << 2
MAP_ORDER = 1 << 3
SATURATED = 1 << 4


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def round_leak(acc):
    return (acc + 1024) >> 11


def complex_product(tap, point):
    tap_i, tap_q = tap
    point_i, point_q = point
    return (tap_i * point_i - tap_q * point_q, tap_i * point_q + tap_q * point_i)


def accumulate(k, offset, taps_a, taps_b, points_a, points_b):
    """Full-precision 32-tap sum for subcarrier k; absent symbols are None."""
    acc_i = 0
    acc_q = 0
    for taps, points in ((taps_a, points_a), (taps_b, points_b)):
        if points is None:
            continue
        for d in range(-8, 8):
            position = k + offset + d
            if not 0 <= position < POINTS:
                continue
            product_i, product_q = complex_product(taps[d + 8], points[position])
            acc_i += product_i
            acc_q += product_q
    return acc_i, acc_q


def cancel(value, leak):
    return sat16(value - leak)


def overflows(value, leak):
    return not -32768 <= value - leak <= 32767


def ring_word(node, op, address, data, retry=0, error=0):
    return (node << 48) | (retry << 47) | (error << 46) | (op << 44) | (address << 32) | (data & 0xFFFFFFFF)


def split_ring_word(word):
    return {
        "node": (word >> 48) & 0xF,
        "retry": (word >> 47) & 1,
        "error": (word >> 46) & 1,
        "op": (word >> 44) & 3,
        "address": (word >> 32) & 0xFFF,
        "data": word & 0xFFFFFFFF,
    }


class UpstreamSymbol:
    def __init__(self, number):
        self.number = number
        self.points = [(0, 0)] * POINTS
        self.last_index = -1
        self.complete = False


class Alic:
    def __init__(self, node=NODE):
        self.node = node
        self.kernel = [None] * (2 * ZONES * TAPS)
        self.desc = [None] * GROUPS
        self.reset_core()

    # Core reset keeps tables
    def reset_core(self):
        self.control = 0
        self.applied = 0
        self.sticky = 0
        self.timing = 0
        self.ds_count = 0
        self.us_count = 0
        self.timing_words = []
        self.upstream = []
        self.base = 0
        self.in_symbol = False
        self.symbol_error = False
        self.symbol_a = None
        self.symbol_b = None
        self.previous_index = None
        self.group = None
        self.groups = []

    # Ring commands
    def table_locked(self):
        return (self.control & 1) or self.applied

    def read_register(self, address):
        if address < KERNEL_END:
            tap = self.kernel[address]
            if tap is None:
                raise ModelError("kernel tap 0x%03x read before it was loaded" % address)
            return ((tap[0] & 0xFFF) << 12) | (tap[1] & 0xFFF), 0
        if address < DESC_END:
            desc = self.desc[address & 0xFF]
            if desc is None:
                raise ModelError("descriptor 0x%03x read before it was loaded" % address)
            offset, enable, zone = desc
            return (offset & 0xFFF) | (enable << 12) | (zone << 16), 0
        if address == CONTROL:
            return self.control, 0
        if address == STATUS:
            return self.sticky | self.applied, 0
        if address == TIMING:
            return self.timing, 0
        if address == DS_COUNT:
            return self.ds_count & 0xFFFFFFFF, 0
        if address == US_COUNT:
            return self.us_count & 0xFFFFFFFF, 0
        return 0, 1

    def write_register(self, address, data):
        if address < DESC_END:
            if self.table_locked():
                return 1
            if address < KERNEL_END:
                self.kernel[address] = (signed(data >> 12, 12), signed(data, 12))
            else:
                self.desc[address & 0xFF] = (signed(data, 12), (data >> 12) & 1, (data >> 16) & 0x1F)
            return 0
        if address == CONTROL:
            self.control = data & 1
            return 0
        if address == STATUS:
            self.sticky &= ~data
            return 0
        return 1

    def takes(self, word):
        fields = split_ring_word(word)
        return (fields["node"] == self.node and fields["op"] in (OP_WRITE, OP_READ)
                and not fields["retry"] and not fields["error"])

    def ring(self, word):
        """Execute one ring command and return its response word."""
        if not self.takes(word):
            raise ModelError("ring word %013x is not a command for this node" % word)
        fields = split_ring_word(word)
        address = fields["address"]
        if fields["op"] == OP_READ:
            data, error = self.read_register(address)
        else:
            data = fields["data"]
            error = self.write_register(address, data)
        return ring_word(self.node, OP_RESPONSE, address, data, error=error)

    # Upstream points
    def map_beat(self, sos, index, point_i, point_q):
        if sos:
            if self.upstream:
                self.upstream[-1].complete = True
            self.upstream.append(UpstreamSymbol(self.us_count % 4))
            self.us_count += 1
        elif not self.upstream:
            return
        symbol = self.upstream[-1]
        if index <= symbol.last_index:
            self.sticky |= MAP_ORDER
            return
        symbol.points[index] = (signed(point_i, 8), signed(point_q, 8))
        symbol.last_index = index
        if index == POINTS - 1:
            symbol.complete = True

    def map_presented(self, sos):
        if sos and self.upstream:
            self.upstream[-1].complete = True

    # Timing words
    def tim_word(self, word):
        self.timing_words.append(word & 0xFFFF)

    def start_symbol(self):
        if not self.timing_words:
            raise ModelError("downstream symbol %d has no timing word" % self.ds_count)
        word = self.timing_words.pop(0)
        self.timing = word
        self.applied = self.control & 1
        self.ds_count += 1
        self.in_symbol = True
        present_a = (word >> 15) & 1
        present_b = (word >> 14) & 1
        first = ((word >> 11) + (1 if present_b and not present_a else 0)) & 3
        d = (first - self.base) % 4
        self.symbol_a = None
        self.symbol_b = None
        if d == 3:
            self.sticky |= RELEASED
            self.symbol_error = True
            return
        self.symbol_error = False
        self.base += d
        if present_a:
            self.symbol_a = self.buffered(self.base)
        if present_b:
            self.symbol_b = self.buffered(self.base + present_a)

    def buffered(self, position):
        if position >= len(self.upstream) or not self.upstream[position].complete:
            raise ModelError("upstream symbol %d is named before it is complete" % position)
        return self.upstream[position].points

    # Lane groups
    def form_group(self, sos, index):
        lane_group = index >> 3
        joins = (self.group is not None and not sos and lane_group == self.group[0]
                 and index > self.previous_index)
        if self.previous_index is not None and not sos and index <= self.previous_index:
            self.sticky |= ORDER
        if not joins:
            self.group = (lane_group, [])
            self.groups.append(self.group)
        self.group[1].append(index & 7)
        if index & 7 == 7:
            self.group = None
        self.previous_index = index

    # Downstream beats
    def leak(self, index):
        if not self.in_symbol or not self.applied or self.symbol_error:
            return 0, 0
        desc = self.desc[index >> 4]
        if desc is None:
            raise ModelError("descriptor %d used before it was loaded" % (index >> 4))
        offset, enable, zone = desc
        if not enable:
            return 0, 0
        taps = []
        for symbol in (0, 1):
            first = (symbol << 9) | (zone << 4)
            zone_taps = self.kernel[first:first + TAPS]
            if None in zone_taps:
                raise ModelError("zone %d used before it was loaded" % zone)
            taps.append(zone_taps)
        acc_i, acc_q = accumulate(index, offset, taps[0], taps[1], self.symbol_a, self.symbol_b)
        return round_leak(acc_i), round_leak(acc_q)

    def fft_beat(self, sos, index, value_i, value_q):
        """Accept one downstream beat and return its eq beat."""
        if sos:
            self.start_symbol()
        self.form_group(sos, index)
        leak_i, leak_q = self.leak(index)
        value_i = signed(value_i, 16)
        value_q = signed(value_q, 16)
        if overflows(value_i, leak_i) or overflows(value_q, leak_q):
            self.sticky |= SATURATED
        out_i = cancel(value_i, leak_i)
        out_q = cancel(value_q, leak_q)
        return sos, index, out_i & 0xFFFF, out_q & 0xFFFF
