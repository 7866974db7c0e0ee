#!/usr/bin/env python3
"""Takes the changed nets' wiring from the ECO's routing session into the edited DEF.

Usage: eco_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS TECH_LEF OUTPUT_DEF

Every other line of the edited DEF is kept as it is. A changed net must have the same pins in
both files and wires in the routed one, on ECO_TOP_LAYER and below. A net routed anew takes the routed
wiring; a net that keeps its wiring adds the routed branches to it.
"""

import re
import sys

from eco_def import LEVELS, net_entries, parse_routing, top_layer, via_layers, write_lines


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                  if not (pin[0] == "PIN" and pin[1].startswith("eco_cut_")))


def routing(text):
    """The wiring of an entry, as NEW pieces."""
    body = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
    return "      NEW " + body + "\n"


def reaches_above(text, vias, top):
    """Whether a wire or via of an entry's routing lies above the top layer."""
    for piece in parse_routing(text):
        layers = [piece["layer"]] + vias.get(piece["via"], [])
        if any(LEVELS[layer] > LEVELS[top] for layer in layers if layer in LEVELS):
            return True
    return False


def main():
    edited_path, routed_path, changed_path, tech_lef, output_path = sys.argv[1:6]
    top = top_layer()
    routed_text = open(routed_path).read()
    vias = via_layers(tech_lef, routed_text)
    edited = open(edited_path).read().splitlines(keepends=True)
    routed = routed_text.splitlines(keepends=True)
    changed = {}
    for line in open(changed_path):
        words = line.split()
        if len(words) == 2 and words[1] in ("route", "keep"):
            changed[words[0]] = words[1]
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in changed:
        if name not in edited_entries or name not in routed_entries:
            raise SystemExit(f"splice: net {name} missing from a DEF")
        old = "".join(edited[slice(*edited_entries[name])])
        new = "".join(routed[slice(*routed_entries[name])])
        if changed[name] == "route" and pins(old) != pins(new) or not set(pins(new)) <= set(pins(old)):
            raise SystemExit(f"splice: net {name} has other pins in the routed DEF")
        if "ROUTED" not in new:
            raise SystemExit(f"splice: net {name} has no wires in the routed DEF")
        if reaches_above(new, vias, top):
            raise SystemExit(f"splice: net {name} is routed above {top} in the routed DEF")
        if changed[name] == "keep":
            # the kept wiring of the edited DEF, then the new branches
            if "ROUTED" not in old:
                raise SystemExit(f"splice: kept net {name} has no wiring in the edited DEF")
            new = old.rstrip().rstrip(";").rstrip() + "\n" + routing(new).rstrip() + " ;\n"
        replacements[edited_entries[name][0]] = (edited_entries[name][1], new)

    write_lines(output_path, edited, replacements)
    print(f"splice: {len(replacements)} nets taken from {routed_path}")


if __name__ == "__main__":
    main()
