import pya

# gcell table
die_points = []
macros = []
gcells = []
for line in open(data_file):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "die":
        values = [float(value) for value in fields[1:]]
        die_points = [pya.DPoint(values[k], values[k + 1]) for k in range(0, len(values), 2)]
    elif fields[0] == "macro":
        name = fields[1].replace("\\", "")
        macros.append((name, fields[2], pya.DBox(*[float(value) for value in fields[3:7]])))
    elif fields[0] == "gcell":
        i, j = int(fields[1]), int(fields[2])
        box = pya.DBox(*[float(value) for value in fields[3:7]])
        tracks = [int(value) for value in fields[7:13]]
        gcells.append((i, j, box, tracks))

die = pya.DPolygon(die_points)
die_box = die.bbox()


# Usage is the wire demand over the tracks left after obstructions, straps and the layer adjustment.
def usage(capacity, routed, blocked):
    free = capacity - blocked
    wire = max(routed - blocked, 0)
    if free <= 0:
        return 0.0 if wire == 0 else float("inf")
    return wire / free


cells = []
for i, j, box, tracks in gcells:
    if not die.inside(box.center()):
        continue
    horizontal = usage(*tracks[0:3])
    vertical = usage(*tracks[3:6])
    cells.append((i, j, box, horizontal, vertical, max(horizontal, vertical)))

# regions
# Banks in one row that do not abut face each other across a pin channel. The write bus runs in the
# band between the two rows.
banks = sorted([macro for macro in macros if macro[1] == "fakeram_256x64"],
               key=lambda macro: (round(macro[2].bottom), macro[2].left))
rows = {}
for bank in banks:
    rows.setdefault(round(bank[2].bottom), []).append(bank)
regions = []
letter = iter("ABCDEFGHIJ")
for row in sorted(rows.values(), key=lambda row: row[0][2].bottom):
    for west, east in zip(row, row[1:]):
        if east[2].left - west[2].right > 1.0:
            channel = pya.DBox(west[2].right, west[2].bottom, east[2].left, west[2].top)
            title = "pin channel %s | %s" % (west[0].split(".")[0], east[0].split(".")[0])
            regions.append((next(letter), title, channel))
row_boxes = []
for row in sorted(rows.values(), key=lambda row: row[0][2].bottom):
    row_boxes.append(pya.DBox(row[0][2].left, row[0][2].bottom, row[-1][2].right, row[-1][2].top))
regions.append((next(letter), "write bus between bank rows",
                pya.DBox(row_boxes[0].left, row_boxes[0].top, row_boxes[-1].right, row_boxes[-1].bottom)))

# The inside corner is the one die vertex off the bounding box.
corner_reach = 20.0
for point in die_points:
    if die_box.left < point.x < die_box.right and die_box.bottom < point.y < die_box.top:
        corner = point
title = "inside corner of the notch, %.0f um around (%.1f, %.1f)" % (corner_reach, corner.x, corner.y)
regions.append((next(letter), title, pya.DBox(corner.x - corner_reach, corner.y - corner_reach,
                                              corner.x + corner_reach, corner.y + corner_reach)))
regions.append(("-", "whole block", die_box))


def percent(value):
    return "over" if value == float("inf") else "%.0f%%" % (100 * value)


# summary
print("global route usage per gcell (wire demand over free tracks, M2 to M7)")
print("%-2s %-52s %7s %6s %6s %6s %6s %5s  %s" % ("", "region", "gcells", "peak", "mean", "mean H", "mean V", "over",
                                                 "peak at gcell (i, j), (x, y) um"))
for name, title, box in regions:
    inside = [cell for cell in cells if box.contains(cell[2].center())]
    if not inside:
        continue
    peak = max(inside, key=lambda cell: cell[5])
    count = len(inside)
    finite = [cell for cell in inside if cell[5] != float("inf")]
    mean = sum(cell[5] for cell in finite) / max(len(finite), 1)
    mean_h = sum(cell[3] for cell in finite) / max(len(finite), 1)
    mean_v = sum(cell[4] for cell in finite) / max(len(finite), 1)
    over = sum(1 for cell in inside if cell[5] > 1.0)
    direction = "H" if peak[3] >= peak[4] else "V"
    print("%-2s %-52s %7d %6s %6s %6s %6s %5d  %s (%d, %d), (%.1f, %.1f)" % (
        name, title, count, percent(peak[5]), percent(mean), percent(mean_h), percent(mean_v), over,
        direction, peak[0], peak[1], peak[2].center().x, peak[2].center().y))

hot = sorted(cells, key=lambda cell: cell[5], reverse=True)
print("gcells at 90%% or more: %d of %d" % (sum(1 for cell in cells if cell[5] >= 0.9), len(cells)))
for cell in hot[:8]:
    places = [name for name, title, box in regions[:-1] if box.contains(cell[2].center())]
    print("  %4s H %4s V %4s at gcell (%d, %d), (%.1f, %.1f) um, region %s" % (
        percent(cell[5]), percent(cell[3]), percent(cell[4]), cell[0], cell[1],
        cell[2].center().x, cell[2].center().y, ", ".join(places) or "none"))

# picture
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")


def add_layer(number, colour, dither, width):
    index = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = width
    return index, properties


# colour scale in 5% steps up to full, and one colour for overflow
anchors = [(0.0, (48, 32, 120)), (0.25, (40, 110, 200)), (0.5, (50, 175, 100)),
           (0.7, (235, 220, 60)), (0.85, (245, 140, 40)), (1.0, (200, 30, 30))]


def ramp(value):
    for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            channels = [round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return 0xc81e1e


steps = 20
scale = [ramp((step + 0.5) / steps) for step in range(steps)] + [0x800080]
layers = []
properties_list = []
for step, colour in enumerate(scale):
    index, properties = add_layer(100 + step, colour, 0, 0)
    layers.append(index)
    properties_list.append(properties)


def step_of(value):
    if value > 1.0:
        return steps
    return min(int(value * steps), steps - 1)


for cell in cells:
    top.shapes(layers[step_of(cell[5])]).insert(cell[2])

outline_layer, outline_properties = add_layer(1, 0x000000, 1, 2)
macro_layer, macro_properties = add_layer(2, 0xffffff, 1, 2)
region_layer, region_properties = add_layer(3, 0x000000, 1, 1)
text_layer, text_properties = add_layer(4, 0x000000, 0, 0)
properties_list += [region_properties, macro_properties, outline_properties, text_properties]

top.shapes(outline_layer).insert(die)
for name, master, box in macros:
    top.shapes(macro_layer).insert(box)

text = pya.TextGenerator.default_generator()
dbu = layout.dbu
text_height = text.height() * text.dbu()


def label(string, x, y, height=4.0):
    shapes = text.text(string, dbu, height / text_height)
    shapes.move(round(x / dbu), round(y / dbu))
    top.shapes(text_layer).insert(shapes)


for name, title, box in regions[:-1]:
    top.shapes(region_layer).insert(box)
    if box.width() < 15.0:
        label(name, box.center().x - 1.5, box.top + 1.0)
    else:
        label(name, box.left + 1.0, box.top - 5.0)

# legend
bar_left = die_box.right + 8.0
bar_width = 8.0
bar_bottom = die_box.bottom + 10.0
bar_step = (die_box.height() - 40.0) / (steps + 2)
for step in range(steps):
    y = bar_bottom + step * bar_step
    top.shapes(layers[step]).insert(pya.DBox(bar_left, y, bar_left + bar_width, y + bar_step))
overflow_bottom = bar_bottom + (steps + 1) * bar_step
top.shapes(layers[steps]).insert(pya.DBox(bar_left, overflow_bottom, bar_left + bar_width, overflow_bottom + bar_step))
top.shapes(region_layer).insert(pya.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_bottom + steps * bar_step))
for value in (0, 25, 50, 75, 100):
    label("%d%%" % value, bar_left + bar_width + 2.0, bar_bottom + value / 100.0 * steps * bar_step - 2.0)
label("over", bar_left + bar_width + 2.0, overflow_bottom + bar_step / 2 - 2.0)
label("usage", bar_left, overflow_bottom + bar_step + 4.0)
label("global route, max of H and V usage per gcell, M2 to M7, macros in white",
      die_box.left, die_box.bottom - 8.0, 4.0)

view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for properties in properties_list:
    view.insert_layer(view.end_layers(), properties)

frame = pya.DBox(die_box.left - 4.0, die_box.bottom - 12.0, bar_left + bar_width + 24.0, die_box.top + 4.0)
image_width = 960
image_height = round(image_width * frame.height() / frame.width())
view.zoom_box(frame)
view.save_image(image_file, image_width, image_height)
print("picture %s, %d x %d px" % (image_file, image_width, image_height))
