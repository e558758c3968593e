import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", default="", help="layer/datatype pairs to show, such as 19/0,20/0; all if empty")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()
view.add_missing_layers()

# a picture of every layer is a grey blur at this scale, so only the named ones are drawn
if args.layers:
    shown = {tuple(int(value) for value in pair.split("/")) for pair in args.layers.split(",")}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        node.next()

box = view.active_cellview().cell.dbbox()
height = round(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.out, args.width, height)
