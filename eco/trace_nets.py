#!/usr/bin/env python3
# Net tracing for the saturation change
#
# Finds, by simulation of the base netlist, the existing nets that the change connects to: each channel's
# overflow select (or the two difference bits that give it), the FIFO pop, the STATUS write strobe, a read select
# for STATUS and the read value's bit 4 ahead of the response register. Registers are cut: each flop output is a
# free variable, set at random with the biases that the RTL needs (a one-hot state, STATUS among the addresses).
# A net is taken when its value equals the RTL function, or its inverse, on every vector where the function
# matters; exactly one net (with its buffered copies) must qualify for each target that is used.

import gzip
import glob
import os
import random
import re
import sys

VECTORS = 8192
MASK = (1 << VECTORS) - 1
SEQUENTIAL = ("SDFH", "DFF", "ICG", "DHL", "DLL", "fakeram")

failures = []


def fail(message):
    failures.append(message)
    print(f"trace_nets: FAIL {message}", flush=True)


# Read the netlist
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    body = text[text.index(");", text.index("module alic")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.([A-Za-z0-9_]+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
    for found in pattern.finditer(body):
        master, name, pins = found.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in connection.findall(pins) if net})
    assigns = dict((left.lstrip("\\"), right.lstrip("\\"))
                   for left, right in re.findall(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*;", body))
    return instances, assigns


# Read the cell functions
def read_functions(masters):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_TT_nldm_2*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            name = cell.group(1)
            if name not in masters or name in functions:
                continue
            end = text.find("\n  cell (", cell.end())
            block = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", block):
                chunk = block[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            functions[name] = pins
    return functions


def to_python(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"pins['\1']", expression).strip()


class Simulator:
    def __init__(self, instances, assigns, functions):
        self.drivers = {}
        self.functions = {}
        for name, (master, pins) in instances.items():
            cell = functions.get(master)
            if cell is None and not master.startswith("fakeram"):
                fail(f"no Liberty function for {master} ({name})")
                continue
            for pin, net in pins.items():
                if cell and cell.get(pin, ("", None))[0] == "output":
                    self.drivers[net] = (name, master, pin)
            if cell:
                for pin, (direction, function) in cell.items():
                    if direction == "output" and function:
                        self.functions[(master, pin)] = compile(to_python(function), master, "eval")
        self.instances = instances
        self.assigns = assigns
        self.values = {}
        self.generator = random.Random(2)

    def free(self, net, value):
        self.values[net] = value & MASK

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.assigns:
            result = self.value(self.assigns[net])
        elif net not in self.drivers:
            result = self.generator.getrandbits(VECTORS)
        else:
            name, master, pin = self.drivers[net]
            if master.startswith(SEQUENTIAL) or master.startswith("TIE"):
                if master.startswith("TIEHI"):
                    result = MASK
                elif master.startswith("TIELO"):
                    result = 0
                else:
                    result = self.generator.getrandbits(VECTORS)
            else:
                pins = {other: self.value(connected) for other, connected in self.instances[name][1].items()
                        if other != pin and self.instances[name][1][other] != net}
                result = eval(self.functions[(master, pin)], {}, {"pins": pins}) & MASK
        self.values[net] = result
        return result

    def cone(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigns:
                stack.append(self.assigns[net])
                continue
            if net not in self.drivers:
                continue
            name, master, pin = self.drivers[net]
            if master.startswith(SEQUENTIAL) or master.startswith("TIE"):
                continue
            stack.extend(other for key, other in self.instances[name][1].items() if key != pin)
        return seen


def flop_pin(instances, name, pin):
    pattern = re.compile(re.escape(name) + r"\$_")
    found = [inst for inst in instances if pattern.match(inst) and instances[inst][0].startswith(("SDFH", "DFF"))]
    if len(found) != 1:
        fail(f"register {name}: {len(found)} flops")
        return None
    return instances[found[0]][1][pin]


def flop_output(instances, name):
    # Flops store D and give only QN
    return flop_pin(instances, name, "QN")


def flop_input(instances, name):
    return flop_pin(instances, name, "D")


def pack(bits):
    word = 0
    for index, bit in enumerate(bits):
        word |= bit << index
    return word


def difference(value, leak):
    # The RTL's subtraction: round half up, 17 bits, before saturation
    total = ((((value << 1) | 1) & 0x1FFFF) | ((value >> 15) << 17)) + ((~(leak | ((leak >> 16) << 17))) & 0x3FFFF)
    return (total & 0x3FFFF) >> 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_nets.py NETLIST OUTPUT")
    netlist_path, output_path = sys.argv[1:]
    if not os.path.isfile(netlist_path):
        sys.exit(f"trace_nets: FAIL {netlist_path} is missing")
    print(f"trace_nets: reading {netlist_path}", flush=True)
    instances, assigns = read_netlist(netlist_path)
    masters = {master for master, _ in instances.values()}
    functions = read_functions(masters)
    print(f"trace_nets: {len(instances)} instances, {len(functions)} cell functions", flush=True)
    simulator = Simulator(instances, assigns, functions)
    generator = random.Random(1)

    # Draw register values, one word of VECTORS bits for each register bit
    def bind(names, chooser):
        values = [chooser() for _ in range(VECTORS)]
        for bit, name in enumerate(names):
            qn = flop_output(instances, name)
            if qn is not None:
                simulator.free(qn, ~pack([(value >> bit) & 1 for value in values]))
        return values

    def gated(prefix, width):
        return [f"{prefix}.g_chunk[{bit // 16}].bits[{bit}]" for bit in range(width)]

    def word(values, test):
        return pack([1 if test(value) else 0 for value in values])

    # Output stage: head beat, rounded leak, pop terms
    head = bind(gated("u_output.head", 46), lambda: generator.getrandbits(46))
    leak = bind(gated("u_output.head_sums", 34), lambda: generator.getrandbits(34))
    head_valid = bind(["u_output.head_valid_q"], lambda: generator.getrandbits(1))
    bank_valid = bind(["u_output.bank_valid"], lambda: generator.getrandbits(1))
    bank_used = bind(["u_output.bank_used_q"], lambda: generator.getrandbits(1))
    stall = bind(["u_stall.stall_q"], lambda: generator.getrandbits(1))

    # Core registers: one-hot state, STATUS among the likely addresses
    prefix = "u_control.u_core_registers"
    state = bind([f"{prefix}.state[{bit}]" for bit in range(4)], lambda: 1 << generator.randrange(4))
    is_read = bind([f"{prefix}.command_is_read"], lambda: generator.getrandbits(1))
    addresses = [0x801, 0x801, 0x801, 0x800, 0x802, 0x803, 0x804, 0x805, 0x881, 0x001, 0x401]
    address = bind([f"{prefix}.command_address[{bit}]" for bit in range(12)],
                   lambda: generator.choice(addresses) if generator.random() < 0.9 else generator.getrandbits(12))
    value = bind([f"{prefix}.command_value[{bit}]" for bit in range(32)], lambda: generator.getrandbits(32))

    # RTL functions of the targets, each with the vectors where it matters
    targets = []
    for channel, low, leak_low in (("i", 0, 17), ("q", 16, 0)):
        differences = [difference((h >> low) & 0xFFFF, (l >> leak_low) & 0x1FFFF) for h, l in zip(head, leak)]
        targets.append((f"overflow_{channel}", word(differences, lambda d: ((d >> 16) ^ (d >> 15)) & 1), MASK, "output"))
        targets.append((f"difference_{channel}[16]", word(differences, lambda d: (d >> 16) & 1), MASK, "output"))
        targets.append((f"difference_{channel}[15]", word(differences, lambda d: (d >> 15) & 1), MASK, "output"))
    pop = [hv & bv & ~((h >> 45) & bu) & ~st & 1 for hv, bv, h, bu, st in zip(head_valid, bank_valid, head, bank_used, stall)]
    targets.append(("pop", pack(pop), MASK, "output"))
    is_status = word(address, lambda a: a == 0x801)
    for index in range(4):
        execute = word(state, lambda s: (s >> index) & 1)
        targets.append((f"status_write[state {index}]", execute & is_status & ~pack(is_read) & MASK, MASK, "control"))
        targets.append((f"status_read[state {index}]", is_status & pack(is_read), execute, "control"))
    targets.append(("status_select", is_status, MASK, "control"))

    # The TABLE state is the bit that response_load reads besides EXECUTE
    load_net = f"{prefix}.response_load"
    for index in range(4):
        other = word(state, lambda s: (s >> index) & 1)
        execute = word(state, lambda s: (s >> 2) & 1)
        targets.append((f"response_load[state {index} clear]", execute, ~other & MASK, "load"))

    # Core reset: the synchronizer's second stage, or the pin in test mode
    test_mode = generator.getrandbits(VECTORS)
    reset_pin = generator.getrandbits(VECTORS)
    simulator.free("test_mode", test_mode)
    simulator.free("rst_n", reset_pin)
    second_stage = flop_output(instances, "u_control.u_reset_control.u_core_reset_core.second_stage")
    if second_stage is not None:
        stage_value = generator.getrandbits(VECTORS)
        simulator.free(second_stage, ~stage_value)
        targets.append(("core_reset", (test_mode & ~reset_pin) | (~test_mode & ~stage_value), MASK, "output"))

    # Search the cones of the registers that read the targets
    output_ends = [f"u_output.g_queue[2].result.d[{bit}]" for bit in range(32)]
    output_ends += [f"u_output.g_queue[{k}].result.enable" for k in range(3)]
    output_ends += [flop_input(instances, name) for name in ("u_output.head_valid_q", "u_output.bank_used_q")]
    control_ends = [flop_input(instances, f"{prefix}.{name}") for name in ("status_order", "status_released", "status_map_order")]
    control_ends += [flop_input(instances, f"{prefix}.response_value[{bit}]") for bit in range(5)]
    cones = {"output": simulator.cone([net for net in output_ends if net]),
             "control": simulator.cone([net for net in control_ends if net]),
             "load": {load_net}}
    print(f"trace_nets: {len(cones['output'])} nets in the output stage's cone, {len(cones['control'])} in the core registers'", flush=True)

    found = {}
    for name, target, care, cone in targets:
        for net in sorted(cones[cone]):
            try:
                signature = simulator.value(net)
            except KeyError:
                continue
            if (signature ^ target) & care == 0:
                found.setdefault(name, []).append((net, "true"))
            elif (signature ^ ~target) & care == 0:
                found.setdefault(name, []).append((net, "inverted"))

    # Name each net's driver, so that the edit can check it
    response_d = flop_input(instances, f"{prefix}.response_value[4]")
    with open(output_path, "w") as file:
        file.write(f"# Nets of the base netlist for the saturation change, written by eco/trace_nets.py from {netlist_path}\n")
        file.write("# target net polarity driver\n")
        for name, _, _, _ in targets:
            for net, polarity in found.get(name, []):
                driver = simulator.drivers.get(net, ("-", "-", "-"))
                file.write(f"{name.replace(' ', '_')} {net} {polarity} {driver[0]}/{driver[2]}\n")
                print(f"trace_nets: {name}: {net} ({polarity}, from {driver[1]} {driver[0]})", flush=True)
            if name not in found:
                print(f"trace_nets: {name}: no net", flush=True)
        file.write(f"response_value[4].D {response_d} true -\n")
        for name, register in (("command_value[4].QN", "command_value[4]"), ("command_is_read.QN", "command_is_read")):
            file.write(f"{name} {flop_output(instances, f'{prefix}.{register}')} inverted -\n")
        for index in range(4):
            file.write(f"state[{index}].QN {flop_output(instances, f'{prefix}.state[{index}]')} inverted -\n")
    print(f"trace_nets: response_value[4] D is {response_d}")
    if failures:
        sys.exit(f"trace_nets: FAIL, {len(failures)} problems")
    print(f"trace_nets: wrote {output_path}")


if __name__ == "__main__":
    main()
