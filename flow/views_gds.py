# Hand-off GDS: the flow's GDS with every pin shape also on its layer's drawing datatype
# Usage: views_gds.py FLOW_GDS HANDOFF_GDS ABSTRACT_LEF
#        views_gds.py --check HANDOFF_GDS ABSTRACT_LEF

import re
import sys

import klayout.db as db

PIN = 16
DRAWING = 20
LABEL = 5
ROUTING_LAYERS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}


def fail(message):
    sys.exit(f"views_gds: {message}")


def read_top(gds_file, design):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} in {gds_file}")
    return layout, top


def read_abstract(lef_file):
    with open(lef_file) as lef:
        text = lef.read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.MULTILINE)
    if macro is None:
        fail(f"no MACRO in {lef_file}")
    pins = re.findall(r"^\s*PIN\s+(\S+)", text, re.MULTILINE)
    if not pins:
        fail(f"no PIN in {lef_file}")
    return macro.group(1), pins


def shapes(layout, top, layer, datatype):
    return db.Region(top.shapes(layout.layer(layer, datatype)))


# pin shapes copied to the drawing datatype
def copy_pins(layout, top):
    for layer in ROUTING_LAYERS:
        missing = shapes(layout, top, layer, PIN) - shapes(layout, top, layer, DRAWING)
        top.shapes(layout.layer(layer, DRAWING)).insert(missing)
        print(f"views_gds: {ROUTING_LAYERS[layer]} {missing.count()} pin shapes added on datatype {DRAWING}")


# Every pin of the abstract must have a label on a pin shape of the GDS, and every pin shape
# must lie on drawn metal of its layer, because the top's router connects to the drawing datatype.
def check_pins(layout, top, pins):
    faults = []
    labelled = {}
    shape_count = 0
    for layer, name in ROUTING_LAYERS.items():
        pin_shapes = shapes(layout, top, layer, PIN)
        shape_count += pin_shapes.count()
        bare = pin_shapes - shapes(layout, top, layer, DRAWING)
        if not bare.is_empty():
            faults.append(f"{name}: {bare.count()} pin shapes not on datatype {DRAWING}")
        for shape in top.shapes(layout.layer(layer, LABEL)).each():
            if not shape.is_text():
                continue
            text = shape.text
            spot = db.Region(db.Box(text.x - 1, text.y - 1, text.x + 1, text.y + 1))
            if not (pin_shapes & spot).is_empty():
                labelled.setdefault(text.string, name)
    for pin in pins:
        if pin not in labelled:
            faults.append(f"pin {pin} of the abstract has no labelled pin shape")
    for fault in faults[:20]:
        print(f"views_gds: {fault}")
    if faults:
        fail(f"{len(faults)} pin faults")
    print(f"views_gds: {len(pins)} pins labelled, {shape_count} pin shapes on datatypes {PIN} and {DRAWING}")


arguments = sys.argv[1:]
if arguments[:1] == ["--check"] and len(arguments) == 3:
    gds_file, lef_file = arguments[1:]
    design, pins = read_abstract(lef_file)
    layout, top = read_top(gds_file, design)
    check_pins(layout, top, pins)
elif len(arguments) == 3:
    flow_gds, gds_file, lef_file = arguments
    design, pins = read_abstract(lef_file)
    layout, top = read_top(flow_gds, design)
    copy_pins(layout, top)
    layout.write(gds_file)
    layout, top = read_top(gds_file, design)
    check_pins(layout, top, pins)
else:
    fail("usage: views_gds.py FLOW_GDS HANDOFF_GDS ABSTRACT_LEF, or --check HANDOFF_GDS ABSTRACT_LEF")
