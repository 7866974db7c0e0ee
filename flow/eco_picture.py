"""Picture of a metal-only ECO: the die, the macros, the nets that the ECO routed again and the
spares it used, drawn from the final DEF with KLayout.

Usage: eco_picture.py FINAL_DEF CHANGED_NETS SPARES_USED SRAM_LEF OUTPUT_PNG

Wires are drawn 8 um wide so that they show at the scale of the die; the colour gives the layer.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 8.0
COLOURS = {"met1": 0x3060ff, "met2": 0xe03030, "met3": 0x20a040, "met4": 0xa040c0, "spare": 0xff9900,
           "macro": 0xd8d8d8, "die": 0x404040}


def main():
    def_path, changed_path, used_path, sram_lef, output = sys.argv[1:6]
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(sram_lef).read())
    macro_w, macro_h = float(size.group(1)), float(size.group(2))
    changed = {line.split()[0] for line in open(changed_path) if line.strip()}
    used = set(open(used_path).read().strip().split(","))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(COLOURS, 1)}

    def box(layer, x1, y1, x2, y2):
        top.shapes(layers[layer]).insert(db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    box("die", die[0], die[1], die[2], die[1] + 4)
    box("die", die[0], die[3] - 4, die[2], die[3])
    box("die", die[0], die[1], die[0] + 4, die[3])
    box("die", die[2] - 4, die[1], die[2], die[3])

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+)[^;]*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        if master.startswith("sky130_sram_"):
            w, h = (macro_h, macro_w) if orient in ("E", "W", "FE", "FW") else (macro_w, macro_h)
            box("macro", x, y, x + w, y + h)
        elif name in used:
            box("spare", x - 6, y - 6, x + 6, y + 6)

    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for entry in nets.split("\n    - ")[1:]:
        if entry.split()[0] not in changed or "+ ROUTED" not in entry:
            continue
        for piece in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = piece.split()
            layer = words[0]
            if layer not in layers:
                continue
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece.split("RECT")[0]):
                px = points[-1][0] if x == "*" else int(x) / units
                py = points[-1][1] if y == "*" else int(y) / units
                points.append((px, py))
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                half = WIDTH / 2
                box(layer, x1 - half, y1 - half, x2 + half, y2 + half)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top
    for name, colour in COLOURS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{list(COLOURS).index(name) + 1}/0"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
    view.save_image(output, 1560, 1040)


if __name__ == "__main__":
    main()
