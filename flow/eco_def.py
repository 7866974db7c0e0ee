"""DEF routines of the metal-only ECO's scripts: the layer order, the layer that its wiring must
stay at or below (ECO_TOP_LAYER), the metal layers of each via, the pieces of a net's routing and
the entries of the NETS section."""

import os
import re

LEVELS = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}


def top_layer():
    layer = os.environ.get("ECO_TOP_LAYER", "")
    if layer not in LEVELS:
        raise SystemExit(f"eco: ECO_TOP_LAYER must name a routing layer, not '{layer}'")
    return layer


def via_layers(tech_lef, def_text):
    """Bottom and top metal of each via, from the technology LEF and the DEF's VIAS section."""
    layers = {}
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            layers[name] = []
        elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].rstrip(";") in LEVELS:
            layers[name].append(words[1].rstrip(";"))
        elif name and words[:2] == ["END", name]:
            name = None
    if "\nVIAS " in def_text:
        section = def_text[def_text.index("\nVIAS "):def_text.index("END VIAS")]
        for entry in section.split("\n    - ")[1:]:
            via = entry.split()[0]
            found = [word for word in re.findall(r"\b(li1|met[1-5])\b", entry)]
            layers[via] = found
    return {via: sorted(set(found), key=LEVELS.get) for via, found in layers.items() if found}


def parse_routing(text):
    """Pieces of a net's routing: each with its layer, points, via and rectangle."""
    pieces = []
    for chunk in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = chunk.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        layer = tokens[0]
        points, via, rect = [], None, None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if rect is not None and rect == "pending":
                    rect = tuple(int(value) for value in values)
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = end + 1
            elif token == "RECT":
                rect = "pending"
                index += 1
            elif token == "+":
                break
            else:
                via = token
                index += 1
        pieces.append({"layer": layer, "points": points, "via": via, "rect": rect})
    return pieces


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and start is None:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    return entries


def write_lines(path, lines, replacements):
    """Writes the lines, with each entry that starts at a key of REPLACEMENTS, up to its end,
    replaced by the text given with it."""
    with open(path, "w") as output:
        number = 0
        while number < len(lines):
            if number in replacements:
                end, text = replacements[number]
                output.write(text)
                number = end
            else:
                output.write(lines[number])
                number += 1
