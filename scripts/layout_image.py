#!/usr/bin/env python3
# RXLL placement picture and channel demand

import argparse
import collections

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("boxes", help="outlines written by scripts/congestion.tcl")
parser.add_argument("guides", help="global route guides of the placed design")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# Read outlines
boxes = collections.defaultdict(list)
macro_boxes = {}
with open(args.boxes) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "dbu":
            dbu = int(fields[1])
            continue
        box = tuple(int(value) for value in fields[1:5])
        boxes[fields[0]].append(box)
        if fields[0] == "macro":
            macro_boxes[fields[5]] = box
die = boxes["die"][0]
core = boxes["core"][0]

# Read guides: each guide rectangle on a vertical layer takes one track where it crosses a line
vertical = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
guides = []
with open(args.guides) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5:
            guides.append((*(int(value) for value in fields[:4]), fields[4]))

# Vertical demand where the SRAM pin channels and the central gap meet the logic below
macros = sorted((box for name, box in macro_boxes.items() if "u_pay" in name), key=lambda box: box[0])
row_bottom = min(box[1] for box in macros)
spans = {
    "u_pay0 channel": (macros[0][2], macros[1][0]),
    "central gap": (macros[1][2], macros[2][0]),
    "u_pay3 channel": (macros[2][2], macros[3][0]),
}
print("Vertical route guides crossing the bottom edge of the SRAM row")
for label, (left, right) in spans.items():
    crossing = [guide for guide in guides if guide[4] in vertical and guide[1] < row_bottom <= guide[3]
                and left <= guide[0] and guide[2] <= right]
    tracks = sum((right - left) / dbu / pitch for pitch in vertical.values())
    print(f"  {label:15s} {(right - left) / dbu:6.2f} um: {len(crossing):5d} guides on "
          f"{int(tracks):5d} vertical tracks ({100 * len(crossing) / tracks:.0f}%)")

# Draw the outlines
layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("rxll")
styles = [
    ("die", 0xffffff, 0x000000, 1),
    ("logic", 0x66bb66, 0x66bb66, 0),
    ("buffer", 0xe0c040, 0xe0c040, 0),
    ("flop", 0x4477dd, 0x4477dd, 0),
    ("gate", 0xdd2222, 0xdd2222, 0),
    ("tap", 0xbbbbbb, 0xbbbbbb, 0),
    ("macro", 0x888888, 0x333333, 0),
    ("pin", 0xff8800, 0xff8800, 0),
]
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for index, (kind, fill, frame, pattern) in enumerate(styles):
    layer = layout.layer(index, 0)
    for box in boxes.get(kind, []):
        top.shapes(layer).insert(db.Box(*box))
    properties = lay.LayerProperties()
    properties.source = f"{index}/0"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(die[0] / dbu - 2, die[1] / dbu - 2, die[2] / dbu + 2, die[3] / dbu + 2))
height = int(args.width * (die[3] - die[1] + 4 * dbu) / (die[2] - die[0] + 4 * dbu))
view.save_image(args.image, args.width, height)
print(f"Wrote {args.image}")
