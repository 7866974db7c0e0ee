"""Layout pictures from a DEF: the parts of the DEF that they draw, and the drawing with KLayout."""

import re

import klayout.db as db
import klayout.lay as lay


class Design:
    """The text of a DEF, with its units and die area in microns."""

    def __init__(self, path):
        self.text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text).groups()
        self.die = [int(value) / self.units for value in corners]

    def components(self):
        """Name, master, place in microns and orientation of each placed or fixed component."""
        section = self.text[self.text.index("\nCOMPONENTS"):self.text.index("END COMPONENTS")]
        for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
            name, master, x, y, orient = match.groups()
            yield name, master, int(x) / self.units, int(y) / self.units, orient

    def nets(self):
        """Name and text of each entry of the NETS section."""
        section = self.text[self.text.index("\nNETS "):self.text.index("END NETS")]
        for entry in section.split("\n    - ")[1:]:
            yield entry.split()[0], entry

    def wires(self, entry):
        """Layer and end points in microns of each routed segment of a net entry. Vias and the
        rectangles of tapered ends are left out."""
        segments = []
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split("RECT")[0]):
                px = points[-1][0] if x == "*" else int(x) / self.units
                py = points[-1][1] if y == "*" else int(y) / self.units
                points.append((px, py))
            layer = piece.split()[0]
            segments.extend((layer, start, end) for start, end in zip(points, points[1:]))
        return segments


def pins(entry):
    """Instance and pin of each connection of a net entry."""
    connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", connections)


def macro_size(lef_path):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef_path).read())
    return float(size.group(1)), float(size.group(2))


def footprint(x, y, orient, size):
    """Box of a macro of the given size placed at x, y in the orientation."""
    width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
    return x, y, x + width, y + height


class Picture:
    """Boxes on named layers, each layer in its own colour. The layers are drawn in the order of
    the colours, so that a later one covers an earlier one."""

    def __init__(self, name, colours):
        self.colours = colours
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.layers = {layer: self.layout.layer(number, 0, layer) for number, layer in enumerate(colours, 1)}

    def box(self, layer, x1, y1, x2, y2):
        self.top.shapes(self.layers[layer]).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def outline(self, layer, die, width):
        left, bottom, right, top = die
        self.box(layer, left, bottom, right, bottom + width)
        self.box(layer, left, top - width, right, top)
        self.box(layer, left, bottom, left + width, top)
        self.box(layer, right - width, bottom, right, top)

    def wire(self, layer, start, end, width):
        half = width / 2
        self.box(layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                 max(start[0], end[0]) + half, max(start[1], end[1]) + half)

    def square(self, layer, x, y, half):
        self.box(layer, x - half, y - half, x + half, y + half)

    def save(self, path, window, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.active_cellview().cell = self.top
        for number, (name, colour) in enumerate(self.colours.items(), 1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(db.DBox(*window))
        view.save_image(path, width, height)
