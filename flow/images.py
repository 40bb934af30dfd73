import os

import klayout.db as db
import klayout.lay as lay

out = os.environ["LEVEL_DIR"]
stage = os.environ.get("IMAGE_STAGE", "place")

# boxes written by the stage: kind, then the box in database units
kinds = {
    "die": (0xffffff, 0x000000, 0),
    "macro": (0xa0a0a0, 0x404040, 0),
    "logic": (0x93c47d, 0x6aa84f, 0),
    "buffer": (0xf6b26b, 0xe69138, 0),
    "flop": (0x6fa8dc, 0x3d85c6, 0),
    "gate": (0xcc0000, 0xcc0000, 0),
    "pin": (0xcc0000, 0xcc0000, 0),
}
layout = db.Layout()
top = layout.create_cell(stage)
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
with open(f"{out}/images/{stage}.boxes") as boxes:
    for line in boxes:
        kind, *box = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, box)))

view = lay.LayoutView()
view.show_layout(layout, False)
for number, (kind, (fill, frame, pattern)) in enumerate(kinds.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
view.save_image(f"{out}/images/{stage}.png", 1600, int(1600 * box.height() / box.width()))
print(f"images: {out}/images/{stage}.png")
