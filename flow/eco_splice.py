#!/usr/bin/env python3
"""Takes the changed nets' wiring from the ECO's routing session into the edited DEF.

Usage: eco_splice.py EDITED_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF

Every other line of the edited DEF is kept as it is. A changed net must have the same pins in
both files and wires in the routed one, on met3 and below. A net routed anew takes the routed
wiring; a net that keeps its wiring adds the routed branches to it.
"""

import re
import sys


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


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(pin for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                  if not (pin[0] == "PIN" and pin[1].startswith("eco_cut_")))


def routing(text):
    """The wiring of an entry, as NEW pieces."""
    body = text.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
    return "      NEW " + body + "\n"


# layers and vias that the ECO's wiring must not reach
ABOVE = re.compile(r"\b(met4|met5|M3M4\w*|M4M5\w*)\b")


def main():
    edited_path, routed_path, changed_path, output_path = sys.argv[1:5]
    edited = open(edited_path).read().splitlines(keepends=True)
    routed = open(routed_path).read().splitlines(keepends=True)
    changed = {}
    for line in open(changed_path):
        words = line.split()
        if len(words) == 2 and words[1] in ("route", "keep"):
            changed[words[0]] = words[1]
    edited_entries = net_entries(edited)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in changed:
        key = name.replace("[", "\\[").replace("]", "\\]")
        key = key if key in edited_entries else name
        if key not in edited_entries or key not in routed_entries:
            raise SystemExit(f"splice: net {name} missing from a DEF")
        old = "".join(edited[slice(*edited_entries[key])])
        new = "".join(routed[slice(*routed_entries[key])])
        if changed[name] == "route" and pins(old) != pins(new) or not set(pins(new)) <= set(pins(old)):
            raise SystemExit(f"splice: net {name} has other pins in the routed DEF")
        if "ROUTED" not in new:
            raise SystemExit(f"splice: net {name} has no wires in the routed DEF")
        if ABOVE.search(new.split("+ ROUTED", 1)[1]):
            raise SystemExit(f"splice: net {name} is routed above met3 in the routed DEF")
        if changed[name] == "keep":
            # the kept wiring of the edited DEF, then the new branches
            if "ROUTED" not in old:
                raise SystemExit(f"splice: kept net {name} has no wiring in the edited DEF")
            new = old.rstrip().rstrip(";").rstrip() + "\n" + routing(new).rstrip() + " ;\n"
        replacements[edited_entries[key][0]] = (edited_entries[key][1], new)

    with open(output_path, "w") as output:
        number = 0
        while number < len(edited):
            if number in replacements:
                end, text = replacements[number]
                output.write(text)
                number = end
            else:
                output.write(edited[number])
                number += 1
    print(f"splice: {len(replacements)} nets taken from {routed_path}")


if __name__ == "__main__":
    main()
