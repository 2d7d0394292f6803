import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
# further arguments name instance prefixes shown as units of their own (u_table.u_state)
own_units = sys.argv[4:]

# Registers keep their unit's name after flat synthesis and gates do not, so each unit
# shows as the colour of its registers and the gates stay grey.
die = None
groups = {}
macros = []
others = []
with open(boxes_file) as boxes:
    for line in boxes:
        name, master, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if name == "die":
            die = box
        elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        elif master.startswith(("fakeram", "hfc_slice")):
            macros.append(box)
        elif "." in name and not name.startswith("u_slice"):
            unit = next((prefix for prefix in own_units if name.startswith(prefix + ".")), name.split(".")[0])
            groups.setdefault(unit, []).append(box)
        else:
            others.append(box)
if die is None:
    sys.exit(f"{boxes_file}: no die line")

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("picture")
top.shapes(picture.layer(0, 0)).insert(die)
for box in others:
    top.shapes(picture.layer(1, 0)).insert(box)
for box in macros:
    top.shapes(picture.layer(2, 0)).insert(box)
colours = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0xbfef45,
           0x469990, 0x9a6324, 0x800000, 0x000075]
largest = sorted(groups, key=lambda unit: -len(groups[unit]))[:len(colours)]
for number, unit in enumerate(largest):
    for box in groups[unit]:
        top.shapes(picture.layer(10 + number, 0)).insert(box)
    print(f"picture: {unit} {len(groups[unit])} registers, colour {colours[number]:06x}")

with tempfile.NamedTemporaryFile(suffix=".gds") as scratch:
    picture.write(scratch.name)
    view = lay.LayoutView()
    view.load_layout(scratch.name, True)
    view.clear_layers()

    def show(layer, colour, frame, pattern):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = colour
        node.frame_color = frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    show(0, 0xffffff, 0x000000, 1)
    show(1, 0xc0c0c0, 0xc0c0c0, 0)
    for number, unit in enumerate(largest):
        show(10 + number, colours[number], colours[number], 0)
    show(2, 0x606060, 0x000000, 5)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, width, int(width * die.height() / die.width()))
