# Layout picture from a GDS

import argparse
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("layer_properties", help="the platform's .lyp")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# load the layout with the platform's colours
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds_file, False)
view.load_layer_props(args.layer_properties)
view.max_hier()
view.zoom_fit()
print(f"picture: {args.gds_file} loaded")

# save at the die's aspect ratio
box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
print(f"picture: wrote {args.png_file} ({args.width} x {height})")
