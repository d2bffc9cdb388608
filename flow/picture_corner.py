"""A close view of places that the ECO's corner repair (flow/eco_corner.tcl) lengthened, drawn from the final GDS.

Each panel is a square of 0.16 um around one patch: the patched metal (M2 blue, M3 green) as the GDS has it, the
vias V1 and V2 as dark outlines, and the patch's outline in red. Panels are drawn one after another into one picture, left to right.

    klayout -zz -rd gds_file=GDS -rd patch_file=corner_patches.txt -rd png_file=OUT.png \
      -rd places="net1 net2" -r flow/picture_corner.py

places names the patched nets to draw (their first patch each), in the patch file's names.
"""
import pya

layers = {"M2": (20, 0), "V1": (21, 0), "M3": (30, 0), "V2": (25, 0)}
colours = {"M2": 0x3060d0, "V1": 0x202020, "M3": 0x30a050, "V2": 0x202020}
half_um = 0.08
panel_px = 500

source = pya.Layout()
source.read(gds_file)
tops = source.top_cells()
if len(tops) != 1:
    raise SystemExit(f"corner picture: {len(tops)} top cells in {gds_file}")
source_top = tops[0]

patches = {}
with open(patch_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            raise SystemExit(f"corner picture: unparsed line in {patch_file}: {line.strip()}")
        name = fields[0].strip("{}")
        patches.setdefault(name, (fields[1], [int(value) for value in fields[2:]]))

wanted = places.split()
view = pya.LayoutView()
index = view.create_layout(False)
layout = view.cellview(index).layout()
layout.dbu = source.dbu
top = layout.create_cell("corner_repair")
view.cellview(index).cell = top
targets = {name: layout.layer(*numbers) for name, numbers in layers.items()}
patch_layer = layout.layer(100, 0)

span = round(2 * half_um / source.dbu)
gap = round(0.05 / source.dbu)
for order, name in enumerate(wanted):
    if name not in patches:
        raise SystemExit(f"corner picture: {name} has no patch in {patch_file}")
    layer_name, (x1, y1, x2, y2) = patches[name]
    # the routed database counts 1000 units a micron (DATABASE MICRONS of the technology LEF)
    box = pya.DBox(x1 / 1000.0, y1 / 1000.0, x2 / 1000.0, y2 / 1000.0)
    centre = box.center()
    window = pya.DBox(centre.x - half_um, centre.y - half_um, centre.x + half_um, centre.y + half_um)
    window_dbu = window.to_itype(source.dbu)
    shift = pya.Trans(order * (span + gap) - window_dbu.left, -window_dbu.bottom)
    for layer, numbers in layers.items():
        if layer.startswith("M") and layer != layer_name:
            continue
        found = source.find_layer(*numbers)
        if found is None:
            raise SystemExit(f"corner picture: no layer {layer} in {gds_file}")
        region = pya.Region(source_top.begin_shapes_rec_touching(found, window_dbu)) & pya.Region(window_dbu)
        top.shapes(targets[layer]).insert(region.transformed(shift))
    top.shapes(patch_layer).insert(pya.Region(box.to_itype(source.dbu)).transformed(shift))

view.clear_layers()
for layer, numbers in layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{numbers[0]}/{numbers[1]}@1"
    props.fill_color = colours[layer]
    props.frame_color = colours[layer]
    props.dither_pattern = 1 if layer.startswith("V") else 0
    props.width = 2 if layer.startswith("V") else 1
    props.name = layer
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "100/0@1"
props.fill_color = 0xff0000
props.frame_color = 0xff0000
props.dither_pattern = 1
props.width = 3
props.name = "patch"
view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(0, 0, len(wanted) * (span + gap) * source.dbu - 0.05, 2 * half_um))
view.save_image(png_file, panel_px * len(wanted), panel_px)
