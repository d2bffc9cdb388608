import glob
import os
import re

import pya

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(kit, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(kit, "fakeregfile_128x64.lef"), os.path.join(kit, "fakeregfile_32x46.lef")]
config.instance_property_name = "NAME"
config.produce_routing = False
config.produce_special_routing = False
placed = pya.Layout()
placed.read(def_file, options)
placed_top = placed.top_cell()

# cells come in as empty cells, so their outlines are taken from the LEF
macro_size = {}
for name in ("fakeregfile_128x64", "fakeregfile_32x46"):
    with open(os.path.join(kit, name + ".lef")) as lef:
        width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read()).groups()
    macro_size[name] = pya.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))
cell_size = {}
for path in config.lef_files:
    with open(path) as lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef.read(), re.S):
            cell_size[name] = pya.Box(0, 0, round(float(width) / placed.dbu), round(float(height) / placed.dbu))

# a drawing of its own: cell and macro outlines, pins and the die edge
view = pya.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = placed.dbu
top = layout.create_cell(placed_top.name)
view.cellview(index).cell = top
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
pin_layer = layout.layer(3, 0)
die_layer = layout.layer(4, 0)
# standard cells coloured by the unit that they belong to
units = ["u_mac_in", "u_buffer_ram", "u_core/u_context", "u_core/u_read_control", "u_core/u_encode_stage",
         "u_core/u_scramble_stage", "u_core/u_lane_stage", "u_core", "u_out_fifo", "u_ahb_slave", "u_config_active",
         "u_status"]
unit_colors = [0xe6194b, 0xb03a1c, 0xf58231, 0xffe119, 0x3cb44b, 0x42d4f4, 0x4363d8, 0x911eb4, 0xf032e6,
               0x469990, 0x9a6324, 0x808000]
unit_layers = [layout.layer(10 + number, 0) for number in range(len(units))]
# cells that an ECO report lists, drawn large enough to show at this scale
mark_layer = layout.layer(5, 0)
marked = set()
if "mark_file" in globals():
    with open(mark_file) as handle:
        marked = {line.split()[0].replace("\\", "") for line in handle if line.startswith("  ")}
for instance in placed_top.each_inst():
    if instance.cell.name in macro_size:
        top.shapes(macro_layer).insert(instance.trans * macro_size[instance.cell.name])
        continue
    if instance.cell.name.startswith("VIA"):
        continue
    name = str(instance.property("NAME") or "").replace("\\", "")
    target = cell_layer
    for unit, unit_layer in zip(units, unit_layers):
        if name.startswith(unit + "/") or name.startswith(unit + "."):
            target = unit_layer
            break
    if instance.cell.name in cell_size:
        top.shapes(target).insert(instance.trans * cell_size[instance.cell.name])
        if name in marked:
            top.shapes(mark_layer).insert((instance.trans * cell_size[instance.cell.name]).enlarged(round(1.2 / placed.dbu)))
for layer_index in placed.layer_indexes():
    if placed.get_info(layer_index).name.endswith(".PIN"):
        for shape in placed_top.shapes(layer_index).each():
            if shape.is_box():
                top.shapes(pin_layer).insert(shape.box.enlarged(400))
die = placed_top.bbox()
corners = [pya.Point(die.left, die.bottom), pya.Point(die.left, die.top), pya.Point(die.right, die.top), pya.Point(die.right, die.bottom), pya.Point(die.left, die.bottom)]
top.shapes(die_layer).insert(pya.Path(corners, 300))

view.clear_layers()
for layer, color in [(cell_layer, 0xc8c8c8)] + list(zip(unit_layers, unit_colors)) + [(macro_layer, 0x303030), (pin_layer, 0x208040), (die_layer, 0x000000), (mark_layer, 0xff0000)]:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 1080)
