"""Picture of a metal-only ECO: the die, the macros, the nets that the ECO routed again and the
spares it used, drawn from the final DEF with KLayout.

Usage: eco_picture.py FINAL_DEF CHANGED_NETS SPARES_USED SRAM_LEF OUTPUT_PNG

Wires are drawn 8 um wide so that they show at the scale of the die; the colour gives the layer.
"""

import sys

from def_picture import Design, Picture, footprint, macro_size

WIDTH = 8.0
COLOURS = {"met1": 0x3060ff, "met2": 0xe03030, "met3": 0x20a040, "met4": 0xa040c0, "spare": 0xff9900,
           "macro": 0xd8d8d8, "die": 0x404040}


def main():
    def_path, changed_path, used_path, sram_lef, output = sys.argv[1:6]
    design = Design(def_path)
    size = macro_size(sram_lef)
    changed = {line.split()[0] for line in open(changed_path) if line.strip()}
    used = set(open(used_path).read().strip().split(","))

    picture = Picture("eco", COLOURS)
    picture.outline("die", design.die, 4)

    for name, master, x, y, orient in design.components():
        if master.startswith("sky130_sram_"):
            picture.box("macro", *footprint(x, y, orient, size))
        elif name in used:
            picture.square("spare", x, y, 6)

    for name, entry in design.nets():
        if name not in changed:
            continue
        for layer, start, end in design.wires(entry):
            if layer in COLOURS:
                picture.wire(layer, start, end, WIDTH)

    picture.save(output, design.die, 1560, 1040)


if __name__ == "__main__":
    main()
