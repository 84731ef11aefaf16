# Layout pictures

import collections
import glob
import os
import re

import pya

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")

# Routed picture: signal wires on M5 to M7, with the die and macros
ROUTED_LAYERS = {
    "M5": ((50, 0), 0x2e75b6),
    "M6": ((60, 0), 0xc00000),
    "M7": ((70, 0), 0x548235),
}

# Units by instance prefix, in the order they are matched, with their colors
UNITS = [
    ("spare cells", ("spare_",), 0x000000),
    ("lanes", ("g_lane[",), 0x4472c4),
    ("window", ("u_window.",), 0xed7d31),
    ("kernel unit", ("u_kernel.",), 0x70ad47),
    ("transmit unit", ("u_transmit.",), 0x7030a0),
    ("group former", ("u_group.",), 0xffc000),
    ("subcarrier FIFO and output stage", ("u_output.",), 0x00b0f0),
    ("frame control", ("u_frame.",), 0x9e480e),
    ("stall", ("u_stall.",), 0xff0000),
    ("control and ring", ("u_control.",), 0x636363),
]
SPARE = 0
OTHER_COLOR = 0xd9d9d9
MACRO_COLOR = 0x404040
CLOCK_COLOR = 0xe00080

# Nets with more loads than this are left out when cells inherit a unit from their neighbours
PROPAGATION_FANOUT = 24

def_path = globals().get("def_path")
image_path = globals().get("image_path")
window = globals().get("window")
picture = globals().get("picture", "routed")
if not def_path or not image_path:
    raise SystemExit("layout_image: pass -rd def_path=... -rd image_path=... [-rd picture=routed|units]")
width = int(globals().get("width", 2400))


def kit_lefs():
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]
    return lefs


def add_layer(view, layout, layer, frame, fill, dither=1, width_px=1, name=""):
    index = layout.layer(layer, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = width_px
    if name:
        properties.name = name
    view.insert_layer(view.end_layers(), properties)
    return index


def save(view, box):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.max_hier()
    if window:
        left, bottom, right, top = (float(value) for value in window.split(","))
        box = pya.DBox(left, bottom, right, top)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(image_path, width, height)
    print(f"layout_image: wrote {image_path} ({width} x {height})")


def read_def(path):
    """Die, placed components, pins and net connections of a DEF."""
    die = None
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = numbers[:4]
                elif re.match(r"(COMPONENTS|PINS|NETS) ", stripped):
                    section = stripped.split()[0]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement).replace("\\", "")
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                match = re.match(r"- (\S+) .*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    name, layer = match.group(1), match.group(2)
                    pins[name] = (layer, int(match.group(7)), int(match.group(8)))
            elif section == "NETS":
                head = text.split(" + ")[0]
                name = head.split()[1]
                nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return die, units, components, pins, nets


def master_sizes():
    sizes = {}
    for path in kit_lefs()[1:]:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


def routed_picture():
    # Read the DEF with the kit's LEFs
    print(f"layout_image: reading {def_path}")
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = kit_lefs()
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    options.dbu = 0.001
    source = pya.Layout()
    source.read(def_path, options)
    top = source.top_cell()

    # Copy the signal wires, leaving out the power straps by their width
    # Straps are 0.12 um wide and more on M5 to M7, signal wires 0.04 um at most.
    layout = pya.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell("picture")
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    die = top.dbbox()
    outline = add_layer(view, layout, 1, 0x000000, 0xffffff, dither=1, width_px=2)
    cell.shapes(outline).insert(pya.DPath([pya.DPoint(die.left, die.bottom), pya.DPoint(die.left, die.top),
                                           pya.DPoint(die.right, die.top), pya.DPoint(die.right, die.bottom),
                                           pya.DPoint(die.left, die.bottom)], 0.3))
    cells = add_layer(view, layout, 5, 0xe7e6e6, 0xe7e6e6, dither=0)
    standard = master_sizes()
    for instance in top.each_inst():
        if instance.cell.name in standard and instance.cell.name not in MACROS:
            cell.shapes(cells).insert(instance.dbbox())
    for number, (name, ((layer, datatype), color)) in enumerate(ROUTED_LAYERS.items()):
        target = add_layer(view, layout, 10 + number, color, color, dither=0, width_px=2 if name == "M7" else 1, name=name)
        shapes = top.shapes(source.layer(layer, datatype))
        for shape in shapes.each():
            box = shape.dbbox()
            if min(box.width(), box.height()) < 0.1:
                cell.shapes(target).insert(box)

    # Draw the macros with their names
    macros = add_layer(view, layout, 2, MACRO_COLOR, 0xbfbfbf, dither=0, width_px=2)
    for instance in top.each_inst():
        if instance.cell.name in MACROS:
            box = instance.dbbox()
            cell.shapes(macros).insert(box)
            y = box.bottom - 4 if box.width() < 10 else box.center().y
            words = instance.cell.name.rsplit("_", 1)[1]
            cell.shapes(macros).insert(pya.DText(words, pya.DTrans(pya.DVector(box.left + 1, y))))

    # Name the layers under the die
    legend = add_layer(view, layout, 3, 0x000000, 0x000000)
    for number, (name, (_, color)) in enumerate(ROUTED_LAYERS.items()):
        x = die.left + 30 * number
        key = add_layer(view, layout, 20 + number, color, color, dither=0)
        cell.shapes(key).insert(pya.DBox(x, die.bottom - 8, x + 6, die.bottom - 4))
        cell.shapes(legend).insert(pya.DText(name, pya.DTrans(pya.DVector(x + 8, die.bottom - 6))))
    save(view, pya.DBox(die.left - 4, die.bottom - 11, die.right + 4, die.top + 4))


def units_picture():
    print(f"layout_image: reading {def_path}")
    die, units, components, pins, nets = read_def(def_path)
    sizes = master_sizes()
    left, bottom, right, top = (value / units for value in die)

    # Label the named cells by prefix, then let the others take their neighbours' unit
    label = {name: unit_of(name) for name in components}
    neighbours = collections.defaultdict(list)
    for net, connections in nets.items():
        cells = [instance for instance, _ in connections if instance != "PIN" and instance in components]
        if 1 < len(cells) <= PROPAGATION_FANOUT:
            for instance in cells:
                neighbours[instance].append(cells)
    for sweep in range(30):
        changes = {}
        for name, unit in label.items():
            if unit is not None:
                continue
            votes = collections.Counter()
            for cells in neighbours[name]:
                for other in cells:
                    if label.get(other) not in (None, SPARE):
                        votes[label[other]] += 1
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        label.update(changes)
    counts = collections.Counter(label[name] for name in components if sizes.get(components[name][0]))
    print(f"layout_image: units after {sweep + 1} sweeps: " +
          ", ".join(f"{UNITS[index][0] if index is not None else 'other'} {count}" for index, count in counts.items()))

    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("picture")
    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()

    # Draw the placed cells by unit; fill, taps and decaps stay out
    other = add_layer(view, layout, 100, OTHER_COLOR, OTHER_COLOR, dither=0)
    layers = [add_layer(view, layout, 101 + index, color, color, dither=0) for index, (_, _, color) in enumerate(UNITS)]
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master in MACROS:
            macros.append((name, master, x / units, y / units, orient))
            continue
        if master not in sizes or re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        unit = label[name]
        target = other if unit is None else layers[unit]
        cell.shapes(target).insert(pya.DBox(x / units, y / units, x / units + size_x, y / units + size_y))

    # Frame each spare cluster
    clusters = {}
    for name, (master, x, y, orient) in components.items():
        if label[name] == SPARE and master in sizes:
            cluster = re.match(r"spare_\d+", name).group(0)
            box = pya.DBox(x / units, y / units, x / units + sizes[master][0], y / units + sizes[master][1])
            clusters[cluster] = clusters[cluster] + box if cluster in clusters else box
    spare_frame = add_layer(view, layout, 6, 0x000000, 0x000000, width_px=2)
    for box in clusters.values():
        cell.shapes(spare_frame).insert(box.enlarged(1.0, 1.0))

    # Outline and name the macros
    outline = add_layer(view, layout, 2, MACRO_COLOR, 0xf2f2f2, dither=0, width_px=2)
    for name, master, x, y, orient in macros:
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = pya.DBox(x, y, x + size_x, y + size_y)
        cell.shapes(outline).insert(box)
        # Label narrow macros below them, where the channel is free
        y = box.bottom - 3 if box.width() < 10 else box.top - 4
        for offset, words in ((0, name.rsplit(".", 1)[0]), (-3.5, master)):
            cell.shapes(outline).insert(pya.DText(words, pya.DTrans(pya.DVector(box.left + 1, y + offset))))

    # Die outline
    frame = add_layer(view, layout, 1, 0x000000, 0x000000, width_px=2)
    cell.shapes(frame).insert(pya.DPath([pya.DPoint(left, bottom), pya.DPoint(left, top), pya.DPoint(right, top),
                                         pya.DPoint(right, bottom), pya.DPoint(left, bottom)], 0.3))

    # Label each side with the port groups on it
    sides = collections.defaultdict(lambda: collections.defaultdict(set))
    for name, (layer, x, y) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        x, y = x / units, y / units
        distances = {"left": x - left, "right": right - x, "bottom": y - bottom, "top": top - y}
        side = min(distances, key=distances.get)
        group = re.sub(r"\[\d+\]$", "", name)
        group = group if group in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode") else group.split("_")[0] + "_*"
        sides[side][layer].add(group)
    texts = add_layer(view, layout, 3, 0x000000, 0x000000)
    for side, layers_on_side in sides.items():
        words = "; ".join(f"{', '.join(sorted(groups))} on {layer}" for layer, groups in sorted(layers_on_side.items()))
        if side == "left":
            transform = pya.DTrans(pya.DVector(left - 36, (bottom + top) / 2))
        elif side == "right":
            transform = pya.DTrans(pya.DVector(right + 2, bottom + 5))
        elif side == "bottom":
            transform = pya.DTrans(pya.DVector(left + 2, bottom - 5))
        else:
            transform = pya.DTrans(pya.DVector(left + 2, top + 2))
        cell.shapes(texts).insert(pya.DText(f"{side}: {words}" if side in ("top", "bottom") else words, transform))

    # Mark the clock root and trunk: the net from the clk pin and two levels of buffers below the root
    outputs = {}
    loads = {}
    for net, connections in nets.items():
        driver = None
        for instance, pin in connections:
            if instance in components and re.match(r"(Y|Q|QN|GCLK)$", pin):
                driver = instance
                outputs[instance] = net
            if instance == "PIN" and pin == "clk":
                clock_net = net
        loads[net] = [instance for instance, _ in connections if instance in components and instance != driver]

    def center(instance):
        master, x, y, _ = components[instance]
        size_x, size_y = sizes.get(master, (0, 0))
        return pya.DPoint(x / units + size_x / 2, y / units + size_y / 2)

    trunk = add_layer(view, layout, 4, CLOCK_COLOR, CLOCK_COLOR, dither=0, width_px=3)
    clock_pin = pins["clk"]
    start = pya.DPoint(clock_pin[1] / units, clock_pin[2] / units)
    cell.shapes(texts).insert(pya.DText("clk pin", pya.DTrans(start + pya.DVector(1, 2))))
    frontier = [(start, clock_net, 0)]
    root_depth = None
    while frontier:
        origin, net, depth = frontier.pop()
        for instance in loads.get(net, []):
            point = center(instance)
            cell.shapes(trunk).insert(pya.DPath([origin, pya.DPoint(point.x, origin.y), point], 0.5))
            cell.shapes(trunk).insert(pya.DBox(point.x - 1.2, point.y - 1.2, point.x + 1.2, point.y + 1.2))
            if instance.startswith("clkbuf_0_"):
                root_depth = depth
                cell.shapes(texts).insert(pya.DText(f"clock root {instance}", pya.DTrans(point + pya.DVector(2, 2))))
            limit = 6 if root_depth is None else root_depth + 2
            if depth < limit and instance in outputs:
                frontier.append((point, outputs[instance], depth + 1))

    # Name the units beside the die
    key_x = right + 12
    rows = [(name, layers[index]) for index, (name, _, _) in enumerate(UNITS)]
    rows += [("other buffers and logic", other), ("clock pin, trunk and root", trunk)]
    for index, (name, target) in enumerate(rows):
        y = top - 4 - 8 * index
        cell.shapes(target).insert(pya.DBox(key_x, y - 2.5, key_x + 6, y + 2.5))
        cell.shapes(texts).insert(pya.DText(name, pya.DTrans(pya.DVector(key_x + 8, y - 1))))
    save(view, pya.DBox(left - 38, bottom - 9, right + 80, top + 6))


if picture == "units":
    units_picture()
else:
    routed_picture()
