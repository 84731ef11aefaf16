# Layout picture

import glob
import os

import pya

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# Shown layers with frame and fill colors: cell outlines, top straps and pins
SHOWN = {
    (235, 0): (0x1f4e79, 0x9dc3e6),
    (90, 0): (0xc55a11, 0xf4b183),
    (40, 251): (0x375623, 0x70ad47),
    (50, 251): (0x375623, 0x70ad47),
}

def_path = globals().get("def_path")
image_path = globals().get("image_path")
window = globals().get("window")
if not def_path or not image_path:
    raise SystemExit("layout_image: pass -rd def_path=... -rd image_path=...")

# Read the DEF with the kit's LEFs
print(f"layout_image: reading {def_path}")
technology = pya.Technology()
technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")]
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
config.macro_resolution_mode = 1
options.lefdef_config = config
options.dbu = 0.001

view = pya.LayoutView()
view.load_layout(def_path, options, "", True)

# Draw only the shown layers
view.clear_layers()
layout = view.cellview(0).layout()
for (layer, datatype), (frame, fill) in SHOWN.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 5 if layer == 235 else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
if window:
    left, bottom, right, top = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(left, bottom, right, top))
else:
    view.zoom_fit()
width = int(globals().get("width", 2400))
view.save_image(image_path, width, width // 2)
print(f"layout_image: wrote {image_path}")
