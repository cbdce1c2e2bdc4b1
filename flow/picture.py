import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# cell sizes from the LEF views
sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(platform, name)) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# colours by unit, in the order they are tried
units = [
    ("ingress", r"^u_ingress\.", 0x2b8cbe),
    ("bank", r"^g_bank\\?\[", 0x41ab5d),
    ("sequencer", r"^u_sequencer\.", 0xe31a1c),
    ("crossbar", r"^u_crossbar\.", 0xfd8d3c),
    ("tracker", r"^u_tracker\.", 0x807dba),
    ("rail", r"^g_rail\\?\[", 0xc51b7d),
    ("ledger", r"^g_ledger\\?\[", 0x8c6d31),
    ("registers", r"^(u_regs|u_core_reset|u_fabric_reset)\.", 0x000000),
    ("logic", r".", 0xd9d9d9),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, (name, pattern, colour) in enumerate(units)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)

with open(def_file) as text:
    design = text.read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design).groups()]
scale = 1000.0 / units_per_micron
top.shapes(outline_layer).insert(pya.Box(*[round(value * scale) for value in die]))

components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
placed = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
for name, master, x, y, orient in placed.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = round(int(x) * scale)
    bottom = round(int(y) * scale)
    box = pya.Box(left, bottom, left + round(width * 1000), bottom + round(height * 1000))
    if master.startswith("fake"):
        top.shapes(macro_layer).insert(box)
        continue
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    for unit, pattern, colour in units:
        if re.search(pattern, name):
            top.shapes(layers[unit]).insert(box)
            break

# gcells over the router's adjusted capacity, from its congestion report, when one is given
congestion_layer = layout.layer(102, 0)
if "congestion" in globals() and congestion:
    edge = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)")
    with open(congestion) as report:
        for x1, y1, x2, y2 in edge.findall(report.read()):
            middle_x = (float(x1) + float(x2)) / 2
            middle_y = (float(y1) + float(y2)) / 2
            top.shapes(congestion_layer).insert(pya.Box(round((middle_x - 0.75) * 1000), round((middle_y - 0.75) * 1000),
                                                        round((middle_x + 0.75) * 1000), round((middle_y + 0.75) * 1000)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)

def show(layer_index, colour, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_index}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

show(101, 0xffffff, 0x000000)
for position, (unit, pattern, colour) in enumerate(units):
    if unit == "logic":
        show(position + 1, colour)
for position, (unit, pattern, colour) in enumerate(units):
    if unit != "logic":
        show(position + 1, colour)
show(100, 0x737373, 0x252525)
show(102, 0xff0000)

view.max_hier()
view.zoom_fit()
view.save_image(image, 960, 620)
