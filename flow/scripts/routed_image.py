# Routed layout picture
import sys

import pya

# Take the arguments given with -rd: boxes, out, run and an optional width
image_width = int(globals().get("width", "640"))
run_name = globals().get("run", "")
tick = 3.0
margin = 14.0
legend_height = 36.0

# Read one shape a line: kind x0 y0 x1 y1 [name] in um
# A SystemExit with a message leaves klayout's exit code at 0, so a missing
# kind is reported with sys.exit(1).
print(f"routed_image: reading {boxes}")
shapes = {}
with open(boxes) as source:
    for line in source:
        kind, x0, y0, x1, y1, *name = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        shapes.setdefault(kind, []).append((box, name[0] if name else ""))
for kind in ("die", "row", "cell", "macro", "pin", "M8", "M9"):
    if kind not in shapes:
        print(f"routed_image: ERROR no {kind} shapes in {boxes}")
        sys.exit(1)
die = shapes["die"][0][0]

# Styles, bottom first: frame, fill, dither pattern
styles = {
    "die": (0x000000, 0xffffff, 1),
    "row": (0xe4e8ee, 0xe4e8ee, 0),
    "cell": (0x90a8d0, 0x90a8d0, 0),
    "macro": (0x101860, 0x3048a8, 0),
    "M8": (0x20a020, 0x20a020, 0),
    "M9": (0xf07800, 0xf07800, 0),
    "pin_other": (0x606060, 0x606060, 0),
    "pin_ahb": (0x008080, 0x008080, 0),
    "pin": (0xd01010, 0xd01010, 0),
    "text": (0x000000, 0x000000, 0),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("routed")
layers = {kind: layout.layer(number + 1, 0, kind) for number, kind in enumerate(styles)}

def add(kind, box):
    top.shapes(layers[kind]).insert(box)

def label(text, x, y):
    top.shapes(layers["text"]).insert(pya.DText(text, x, y))

# Draw the outline, rows, cells and macros
add("die", die)
for kind in ("row", "cell", "macro"):
    for box, _ in shapes[kind]:
        add(kind, box)

# Draw the straps as centre lines over the north-east quarter
# At their true width and pitch the straps cover more than 80% of the core,
# so drawn in full they would hide the cells and macros below.
quarter = pya.DBox(die.center().x, die.center().y, die.right, die.top)
for kind in ("M8", "M9"):
    for box, _ in shapes[kind]:
        centre = box.center()
        if kind == "M9":
            line = pya.DBox(centre.x - 0.3, box.bottom, centre.x + 0.3, box.top)
        else:
            line = pya.DBox(box.left, centre.y - 0.3, box.right, centre.y + 0.3)
        line &= quarter
        if not line.empty():
            add(kind, line)

# Draw each pin as a tick outside its edge
# The pins are a few tens of nm wide, so each tick is widened to stay visible.
sides = {}
for box, group in shapes["pin"]:
    centre = box.center()
    distances = {
        "left": box.left - die.left,
        "right": die.right - box.right,
        "bottom": box.bottom - die.bottom,
        "top": die.top - box.top,
    }
    side = min(distances, key=distances.get)
    if side == "left":
        tick_box = pya.DBox(die.left - tick, centre.y - 0.2, die.left, centre.y + 0.2)
    elif side == "right":
        tick_box = pya.DBox(die.right, centre.y - 0.2, die.right + tick, centre.y + 0.2)
    elif side == "bottom":
        tick_box = pya.DBox(centre.x - 0.2, die.bottom - tick, centre.x + 0.2, die.bottom)
    else:
        tick_box = pya.DBox(centre.x - 0.2, die.top, centre.x + 0.2, die.top + tick)
    if group.startswith("p"):
        add("pin", tick_box)
    elif group == "AHB":
        add("pin_ahb", tick_box)
    else:
        add("pin_other", tick_box)
    sides.setdefault((group, side), []).append(centre)

# Name the link ports and the AHB group at their edges
for (group, side), centres in sorted(sides.items()):
    if group in ("scan", "control", "clk"):
        continue
    x = sum(point.x for point in centres) / len(centres)
    y = sum(point.y for point in centres) / len(centres)
    if side == "left":
        label(group, die.left - margin + 1, y)
    elif side == "right":
        label(group, die.right + tick + 1.5, y)
    elif side == "bottom":
        label(group, x - 2, die.bottom - tick - 4.5)
    else:
        label(group, x - 2, die.top + tick + 1.5)
print("routed_image: pin sides " + ", ".join(f"{group} {side} {len(centres)}" for (group, side), centres in sorted(sides.items())))

# Legend below the die
macro_count = len(shapes["macro"])
macro_name = shapes["macro"][0][1]
entries = [
    ("macro", f"{macro_name} ({macro_count})"),
    ("cell", f"standard cells ({len(shapes['cell']):,})"),
    ("row", "rows with fill and taps"),
    ("M8", "M8 straps (VDD, VSS)"),
    ("M9", "M9 straps (VDD, VSS)"),
    ("pin", "link port pins p0 to p5"),
    ("pin_ahb", "AHB pins"),
    ("pin_other", "clk, reset, scan, time base, node ID"),
]
column_width = (die.width() + 2 * margin) / 2
for number, (kind, text) in enumerate(entries):
    column, line = divmod(number, 4)
    x = die.left - margin + 2 + column * column_width
    y = die.bottom - margin - 5 - line * 5.5
    add(kind, pya.DBox(x, y, x + 6, y + 3.5))
    label(text, x + 8, y + 1.75)
caption = f"xbar, {die.width():.2f} x {die.height():.2f} um die, routed and filled"
if run_name:
    caption += f", run {run_name}"
label("Straps are drawn as centre lines over the north-east quarter only.", die.left - margin + 2, die.bottom - margin - 5 - 4 * 5.5)
label(caption, die.left - margin + 2, die.bottom - margin - 5 - 5 * 5.5)

# Render at three times the size and scale down
view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("routed"), index)
view.clear_layers()
for number, (frame, fill, dither) in enumerate(styles.values()):
    props = pya.LayerPropertiesNode()
    props.source = f"{number + 1}/0@{index + 1}"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.max_hier()
area = pya.DBox(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
image_height = round(image_width * area.height() / area.width())
view.save_image_with_options(out, image_width, image_height, 0, 3, 0, area, False)
print(f"routed_image: wrote {out}, {image_width} x {image_height} px")
