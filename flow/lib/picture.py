# Layout picture from a box list

import argparse
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes", help="lines of: kind x0 y0 x1 y1 (um)")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# colours and fill by kind, drawn in this order
styles = {
    "die": (0x808080, 0x000000, 1),
    "blockage": (0xd04040, 0x401010, 9),
    "macro": (0x9090a0, 0x303040, 0),
    "logic": (0x40a040, 0x206020, 0),
    "flop": (0x4080e0, 0x2050a0, 0),
    "buffer": (0xe0a030, 0x805010, 0),
    "tap": (0x606060, 0x303030, 0),
    "pin": (0xffff40, 0xffff40, 0),
}

# build a layout with one layer a kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
counts = dict.fromkeys(styles, 0)
with open(args.boxes) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        counts[kind] += 1
print("picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))

# draw
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (frame, fill, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern if kind != "die" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
print(f"picture: wrote {args.png_file} ({args.width} x {height})")
