#!/usr/bin/env python3
"""Cuts the branches to lost pins out of the wiring that a metal-only ECO keeps.

Usage: eco_trim.py EDITED_DEF CHANGED_NETS TECH_LEF OUTPUT_DEF CUTS


CHANGED_NETS lists each kept net ("NET keep"), the boxes of the pins that it lost ("NET lost X1
Y1 X2 Y2") and of the pins that it still has ("NET pin X1 Y1 X2 Y2"). From each contact on a lost
pin, wires and vias that lead nowhere else are removed, back to a branch, a remaining pin or a
shape above ECO_TOP_LAYER, which is never removed. CUTS lists where each net's wiring was cut
("NET cut LAYER X Y"): its new branches are to join it there.
"""

import sys

from eco_def import LEVELS, net_entries, parse_routing, top_layer, via_layers, write_lines

TOP_LAYER = top_layer()


def elements_of(pieces, vias):
    elements = []
    for number, piece in enumerate(pieces):
        layer, points = piece["layer"], piece["points"]
        for first, second in zip(points, points[1:]):
            elements.append({"kind": "wire", "layer": layer, "from": first, "to": second, "piece": number})
        if piece["via"]:
            if piece["via"] not in vias:
                raise SystemExit(f"trim: via {piece['via']} has no layers")
            bottom, top = vias[piece["via"]][0], vias[piece["via"]][-1]
            elements.append({"kind": "via", "name": piece["via"], "layer": bottom, "top": top,
                             "at": points[-1], "piece": number})
        if piece["rect"]:
            elements.append({"kind": "patch", "layer": layer, "at": points[-1], "rect": piece["rect"],
                             "piece": number})
    return elements


def nodes_of(element):
    if element["kind"] == "wire":
        return [(element["layer"],) + element["from"], (element["layer"],) + element["to"]]
    if element["kind"] == "via":
        return [(element["layer"],) + element["at"], (element["top"],) + element["at"]]
    return [(element["layer"],) + element["at"]]


def on_wire(node, element):
    layer, x, y = node
    if element["kind"] != "wire" or element["layer"] != layer:
        return False
    (x1, y1), (x2, y2) = element["from"], element["to"]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def removable(element):
    top = element["top"] if element["kind"] == "via" else element["layer"]
    return LEVELS[top] <= LEVELS[TOP_LAYER]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def contact_on(element, boxes):
    """A contact from li1 up, or an li1 shape, on one of the boxes."""
    if element["layer"] != "li1":
        return False
    point = element["at"] if element["kind"] != "wire" else element["from"]
    return any(inside(point, box) for box in boxes)


def trim(text, lost, pins, vias, name):
    pieces = parse_routing(text)
    elements = elements_of(pieces, vias)
    count = len(elements)
    touching = [set() for _ in range(count)]
    for index, element in enumerate(elements):
        for node in nodes_of(element):
            for other in range(count):
                if other == index:
                    continue
                if node in nodes_of(elements[other]) or on_wire(node, elements[other]):
                    touching[index].add((node, other))
                    touching[other].add((node, index))
    anchored = {index for index, element in enumerate(elements) if contact_on(element, pins)}
    seeds = {index for index, element in enumerate(elements) if contact_on(element, lost)}
    if not seeds:
        raise SystemExit(f"trim: net {name} has no contact on the pins that it lost")
    # The wire and the via next to a shape above TOP_LAYER stay, so that the cut comes down to a
    # lower layer, where the new branch can reach it on a track.
    joins_above = {index for index in range(count) if not removable(elements[index])}
    for _ in range(2):
        joins_above |= {other for index in joins_above for _, other in touching[index]}
    removed = set(seeds)
    work = [other for seed in seeds for _, other in touching[seed]]
    while work:
        index = work.pop()
        if index in removed or index in anchored or index in joins_above or not removable(elements[index]):
            continue
        element = elements[index]
        live = {(node, other) for node, other in touching[index] if other not in removed}
        if element["kind"] == "patch":
            dangling = not any(elements[other]["kind"] != "patch" for _, other in live)
        else:
            dangling = len({node for node, _ in live}) <= 1
        if dangling:
            removed.add(index)
            work.extend(other for _, other in touching[index])
    cuts = set()
    for index in removed:
        for node in nodes_of(elements[index]):
            for other_node, other in touching[index]:
                if other not in removed and other_node == node:
                    cuts.add(node)
    kept_pieces = []
    for number, piece in enumerate(pieces):
        members = [index for index, element in enumerate(elements) if element["piece"] == number]
        kept = [index for index in members if index not in removed]
        if len(kept) == len(members):
            kept_pieces.append(piece_text(piece))
        else:
            kept_pieces.extend(element_text(elements[index]) for index in kept)
    for index in removed:
        if not removable(elements[index]):
            raise SystemExit(f"trim: net {name} would lose a shape above {TOP_LAYER}")
    if not cuts:
        raise SystemExit(f"trim: net {name} keeps no wiring to join")
    return kept_pieces, len(removed), count, sorted(cuts)


def piece_text(piece):
    words = [piece["layer"]]
    for x, y in piece["points"]:
        words.append(f"( {x} {y} )")
    if piece["via"]:
        words.append(piece["via"])
    if piece["rect"]:
        words.append("RECT ( %d %d %d %d )" % piece["rect"])
    return " ".join(words)


def element_text(element):
    if element["kind"] == "wire":
        return "%s ( %d %d ) ( %d %d )" % ((element["layer"],) + element["from"] + element["to"])
    if element["kind"] == "via":
        return "%s ( %d %d ) %s" % ((element["layer"],) + element["at"] + (element["name"],))
    return "%s ( %d %d ) RECT ( %d %d %d %d )" % ((element["layer"],) + element["at"] + element["rect"])


def main():
    edited_path, changed_path, tech_lef, output_path, cuts_path = sys.argv[1:6]
    cut_lines = []
    text = open(edited_path).read()
    vias = via_layers(tech_lef, text)
    kept, lost, pins = [], {}, {}
    for line in open(changed_path):
        words = line.split()
        if len(words) == 2 and words[1] == "keep":
            kept.append(words[0])
        elif len(words) == 6 and words[1] in ("lost", "pin"):
            target = lost if words[1] == "lost" else pins
            target.setdefault(words[0], []).append(tuple(int(value) for value in words[2:]))
    lines = text.splitlines(keepends=True)
    entries = net_entries(lines)
    replacements = {}
    for name in kept:
        if name not in entries:
            raise SystemExit(f"trim: net {name} missing from {edited_path}")
        begin, end = entries[name]
        entry = "".join(lines[begin:end])
        if "+ ROUTED" not in entry:
            raise SystemExit(f"trim: kept net {name} has no wiring")
        head, routing = entry.split("+ ROUTED", 1)
        if name not in lost:
            print(f"trim: {name} keeps all its wiring")
            continue
        pieces, removed, count, cuts = trim("+ ROUTED" + routing, lost[name], pins.get(name, []), vias, name)
        cut_lines.extend(f"{name} cut {layer} {x} {y}\n" for layer, x, y in cuts)
        routed = "      + ROUTED " + "\n      NEW ".join(pieces) + " ;\n"
        replacements[begin] = (end, head.rstrip() + "\n" + routed)
        print(f"trim: {name} loses {removed} of {count} wires and vias")
    write_lines(output_path, lines, replacements)
    with open(cuts_path, "w") as output:
        output.write("".join(cut_lines))


if __name__ == "__main__":
    main()
