"""Draws where the ECO put its cells: every standard cell of the ECO's final DEF, new ones marked, and the places of the removed ones."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Fill colour of each class
COLOURS = {"kept": 0xb8b8b8, "added": 0xc0392b, "removed": 0x2f6fb5, "macro": 0x000000, "die": 0x000000}


def read_cells(path):
    cells = {}
    die = None
    units = 1000
    with open(path) as lines:
        in_components = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIESIZE") or line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match and not SKIPPED.match(match.group(2)):
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    return cells, die


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    master = fields[1]
                elif master and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start database's final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--start-name", default="release 1.0", help="the start database, as the legend names it")
    parser.add_argument("--title", default="")
    parser.add_argument("--pixels-per-um", type=float, default=6.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    start, _ = read_cells(arguments.start)
    final, die = read_cells(arguments.final)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    number = {name: position + 1 for position, name in enumerate(COLOURS)}
    layers = {name: layout.layer(number[name], 0, name) for name in COLOURS}

    def add_cell(layer, master, x, y):
        width, height = sizes.get(master, (0.216, 0.27))
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))

    # Removed cells are drawn first, so that cells placed over their old places hide them.
    counts = {"kept": 0, "added": 0, "removed": 0}
    for name, (master, x, y) in start.items():
        if name not in final:
            add_cell("removed", master, x, y)
            counts["removed"] += 1
    for name, (master, x, y) in final.items():
        if master.startswith("fake"):
            add_cell("macro", master, x, y)
        elif name in start:
            add_cell("kept", master, x, y)
            counts["kept"] += 1
        else:
            add_cell("added", master, x, y)
            counts["added"] += 1
    outline = [db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
               db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])]
    top.shapes(layers["die"]).insert(db.DPath(outline, 0.3))

    # LEGEND
    generator = db.TextGenerator.default_generator()
    legend = [("kept", "cell of %s, in place (%d)" % (arguments.start_name, counts["kept"])),
              ("added", "cell added by the ECO (%d)" % counts["added"]),
              ("removed", "place of a removed cell (%d)" % counts["removed"])]
    if arguments.title:
        legend.insert(0, ("die", arguments.title))
    y = die[3] + 4.0 + 4.0 * len(legend)
    for layer, text in legend:
        if layer != "die":
            top.shapes(layers[layer]).insert(db.DBox(die[0], y - 1.0, die[0] + 2.0, y + 1.0))
        glyphs = generator.text(text, layout.dbu, 2.5, False, -0.05)
        glyphs.transform(db.Trans(int((die[0] + 3.0) / layout.dbu), int((y - 1.0) / layout.dbu)))
        top.shapes(layers["die"]).insert(glyphs)
        y -= 4.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("bitmap-oversampling", "2")
    view.show_layout(layout, True)
    view.clear_layers()
    for name, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % number[name]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox().enlarged(2.0, 2.0)
    view.save_image_with_options(arguments.out, int(box.width() * arguments.pixels_per_um),
                                 int(box.height() * arguments.pixels_per_um), 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
