"""Draws the block for a floorplan review from the shapes that floorplan_shapes.tcl lists."""
import argparse
import collections
import re

import klayout.db as db
import klayout.lay as lay

# UNITS
# Name, fill colour and dither pattern (0 solid, 2 sparse dots) of each class of cell.
UNITS = [
    ("datapath0", "chain 0 datapath", 0x2f6fb5),
    ("capture0", "chain 0 capture", 0x7fb2e5),
    ("datapath1", "chain 1 datapath", 0x2e8b57),
    ("capture1", "chain 1 capture", 0x8fd19e),
    ("estimator", "estimator", 0xd9822b),
    ("registers", "registers, clocks, resets", 0xa05195),
    ("other", "not traced to a unit", 0xb0b0b0),
]
CLOCK_COLOUR = 0x202020
STRAP_COLOUR = 0xc8a000
MACRO_COLOUR = 0x000000
EDGE_COLOURS = {"west": 0xc0392b, "east": 0x16a085, "north": 0x8e44ad, "south": 0x2c3e50}


def read_shapes(path):
    shapes = collections.defaultdict(list)
    cells = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            kind = fields[0]
            if kind == "cell":
                box = tuple(float(value) for value in fields[2:6])
                cells.append([fields[1], box, [int(net) for net in fields[6:]]])
            elif kind in ("die", "core"):
                shapes[kind] = tuple(float(value) for value in fields[1:5])
            elif kind == "macro":
                shapes["macro"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "pin":
                shapes["pin"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "strap":
                shapes["strap"].append((fields[1], tuple(float(value) for value in fields[2:6])))
    return shapes, cells


def trace_units(cells):
    """Gives each unnamed cell the unit of the nearest named register, by breadth-first search over nets."""
    on_net = collections.defaultdict(list)
    for index, (unit, _, nets) in enumerate(cells):
        for net in nets:
            on_net[net].append(index)
    queue = collections.deque(index for index, cell in enumerate(cells) if cell[0] not in ("other", "clock"))
    while queue:
        index = queue.popleft()
        for net in cells[index][2]:
            for neighbour in on_net[net]:
                if cells[neighbour][0] == "other":
                    cells[neighbour][0] = cells[index][0]
                    queue.append(neighbour)


def edge_of(box, die):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--pixels-per-um", type=float, default=8.0)
    arguments = parser.parse_args()

    shapes, cells = read_shapes(arguments.shapes)
    trace_units(cells)
    die = shapes["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}
    for number, name in enumerate([unit for unit, _, _ in UNITS] + ["clock", "strap", "macro", "die", "text", "leader"]
                                  + list(EDGE_COLOURS)):
        layers[name] = layout.layer(number + 1, 0, name)

    def add_box(layer, box):
        top.shapes(layers[layer]).insert(db.DBox(*box))

    generator = db.TextGenerator.default_generator()

    # Text is drawn as polygons of the layout's own font, so that it scales and turns with the
    # picture. Size is the height of a capital in um.
    def add_text(text, x, y, size, halign=db.HAlign.HAlignCenter, rotate=False):
        magnification = size / 0.8
        glyphs = generator.text(text, layout.dbu, magnification, False, -0.02 * magnification)
        frame = glyphs.bbox()
        if halign == db.HAlign.HAlignCenter:
            shift_x = -frame.center().x
        elif halign == db.HAlign.HAlignRight:
            shift_x = -frame.right
        else:
            shift_x = -frame.left
        glyphs.transform(db.Trans(shift_x, -frame.center().y))
        if rotate:
            glyphs.transform(db.Trans(1, False, 0, 0))
        glyphs.transform(db.Trans(int(round(x / layout.dbu)), int(round(y / layout.dbu))))
        top.shapes(layers["text"]).insert(glyphs)

    # CELLS AND GRID
    counts = collections.Counter()
    for unit, box, _ in cells:
        add_box(unit, box)
        counts[unit] += 1
    for layer, box in shapes["strap"]:
        add_box("strap", box)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                               db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                               db.DPoint(die[0], die[1])], 0.3))

    # MACROS
    for name, master, box in shapes["macro"]:
        outline = [db.DPoint(box[0], box[1]), db.DPoint(box[2], box[1]), db.DPoint(box[2], box[3]),
                   db.DPoint(box[0], box[3]), db.DPoint(box[0], box[1])]
        top.shapes(layers["macro"]).insert(db.DPath(outline, 0.5))
        unit = re.match(r"u_chain(\d)\.u_(\w+?)\.", name)
        label = "chain %s %s" % (unit.group(1), unit.group(2).replace("_", " ")) if unit else name
        # Narrow macros are labelled along their height.
        upright = (box[2] - box[0]) < (box[3] - box[1]) / 2
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        if upright:
            add_text(label, centre_x - 1.6, centre_y, 2.2, rotate=True)
            add_text(master, centre_x + 1.6, centre_y, 1.6, rotate=True)
        else:
            add_text(label, centre_x, centre_y + 1.5, 1.8)
            add_text(master, centre_x, centre_y - 1.5, 1.4)

    # PINS
    # Each pin is drawn as a mark across the die edge, and each bus is named once beside it.
    groups = collections.defaultdict(list)
    for name, box in shapes["pin"]:
        if name in ("VDD", "VSS"):
            continue
        edge = edge_of(box, die)
        bus = re.sub(r"\[\d+\]$", "", name)
        groups[(edge, bus)].append(box)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if edge in ("west", "east"):
            mark = (die[0] - 2.5, y - 0.12, die[0] + 1.0, y + 0.12) if edge == "west" else \
                   (die[2] - 1.0, y - 0.12, die[2] + 2.5, y + 0.12)
        else:
            mark = (x - 0.12, die[1] - 2.5, x + 0.12, die[1] + 1.0) if edge == "south" else \
                   (x - 0.12, die[3] - 1.0, x + 0.12, die[3] + 2.5)
        add_box(edge, mark)
    # Labels along an edge are spread to a fixed pitch and joined to their bus by a leader.
    pitch = 2.4
    for edge in EDGE_COLOURS:
        labels = []
        for (group_edge, bus), boxes in groups.items():
            if group_edge != edge:
                continue
            along = [((box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2) for box in boxes]
            label = bus if len(boxes) == 1 else "%s[%d]" % (bus, len(boxes))
            labels.append([sum(along) / len(along), label])
        labels.sort()
        places = [centre for centre, _ in labels]
        for _ in range(200):
            moved = False
            for index in range(1, len(places)):
                overlap = places[index - 1] + pitch - places[index]
                if overlap > 1e-6:
                    places[index - 1] -= overlap / 2
                    places[index] += overlap / 2
                    moved = True
            if not moved:
                break
        for (centre, label), place in zip(labels, places):
            if edge == "west":
                leader = [db.DPoint(die[0] - 2.5, centre), db.DPoint(die[0] - 6.0, place), db.DPoint(die[0] - 7.0, place)]
                add_text(label, die[0] - 7.5, place, 1.6, db.HAlign.HAlignRight)
            elif edge == "east":
                leader = [db.DPoint(die[2] + 2.5, centre), db.DPoint(die[2] + 6.0, place), db.DPoint(die[2] + 7.0, place)]
                add_text(label, die[2] + 7.5, place, 1.6, db.HAlign.HAlignLeft)
            elif edge == "south":
                leader = [db.DPoint(centre, die[1] - 2.5), db.DPoint(place, die[1] - 6.0), db.DPoint(place, die[1] - 7.0)]
                add_text(label, place, die[1] - 7.5, 1.6, db.HAlign.HAlignRight, rotate=True)
            else:
                leader = [db.DPoint(centre, die[3] + 2.5), db.DPoint(place, die[3] + 6.0), db.DPoint(place, die[3] + 7.0)]
                add_text(label, place, die[3] + 7.5, 1.6, db.HAlign.HAlignLeft, rotate=True)
            top.shapes(layers["leader"]).insert(db.DPath(leader, 0.08))

    # LEGEND
    legend_x = die[2] + 40.0
    legend_y = die[3] - 4.0
    entries = [(unit, "%s (%d cells)" % (text, counts[unit])) for unit, text, _ in UNITS]
    entries += [("clock", "clock tree buffers (%d)" % counts["clock"]), ("strap", "M8 and M9 supply straps"),
                ("macro", "SRAM macro")]
    entries += [(edge, "pins on the %s edge" % edge) for edge in EDGE_COLOURS]
    for row, (layer, text) in enumerate(entries):
        y = legend_y - 6.0 * row
        add_box(layer, (legend_x, y - 2.0, legend_x + 4.0, y + 2.0))
        add_text(text, legend_x + 6.0, y, 2.4, db.HAlign.HAlignLeft)
    if arguments.title:
        add_text(arguments.title, legend_x, legend_y + 8.0, 2.6, db.HAlign.HAlignLeft)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.set_config("default-text-size", "1.6")
    view.set_config("text-color", "#000000")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, True)
    view.clear_layers()

    def style(layer, colour, dither=0, frame=None, width=0, transparent=False):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (list(layers).index(layer) + 1)
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    for unit, _, colour in UNITS:
        style(unit, colour)
    style("clock", CLOCK_COLOUR)
    style("strap", STRAP_COLOUR, dither=9, transparent=True)
    style("macro", MACRO_COLOUR, width=2)
    style("die", 0x000000, width=1)
    for edge, colour in EDGE_COLOURS.items():
        style(edge, colour)
    style("leader", 0x606060)
    style("text", 0x000000)
    view.max_hier()
    left = die[0] - 40.0
    right = die[2] + 130.0
    bottom = die[1] - 28.0
    upper = die[3] + 28.0
    width = int((right - left) * arguments.pixels_per_um)
    height = int((upper - bottom) * arguments.pixels_per_um)
    view.save_image_with_options(arguments.out, width, height, 0, 0, 0, db.DBox(left, bottom, right, upper), False)


if __name__ == "__main__":
    main()
