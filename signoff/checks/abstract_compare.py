#!/usr/bin/env python3
"""Compares two abstracts of los_engine: outline, pins, their direction and use, and every pin shape."""

import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pins[pin]["shapes"].append((layer, *numbers))
    if size is None or not pins:
        raise SystemExit(f"FAIL abstract: {path} has no outline or no pins")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def side(shape, size):
    layer, x0, y0, x1, y1 = shape
    width, height = float(size[0]), float(size[1])
    if x0 <= 0.0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0.0:
        return "south"
    if y1 >= height:
        return "north"
    return "inside"


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: abstract_compare.py REFERENCE.lef NEW.lef")
    reference_size, reference = read_abstract(sys.argv[1])
    size, pins = read_abstract(sys.argv[2])
    faults = []
    if size != reference_size:
        faults.append(f"outline {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference) - set(pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins) - set(reference)):
        faults.append(f"pin {name} not in the reference")
    for name in sorted(set(pins) & set(reference)):
        old, new = reference[name], pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                faults.append(f"pin {name} {key} {new[key]}, reference {old[key]}")
        if old["shapes"] != new["shapes"]:
            where = side(new["shapes"][0], size) if new["shapes"] else "none"
            faults.append(f"pin {name} shapes differ ({len(new['shapes'])} against {len(old['shapes'])},"
                          f" first {new['shapes'][:1]} on the {where} edge, reference {old['shapes'][:1]})")
    signal = [name for name in pins if pins[name]["use"] == "SIGNAL"]
    shapes = sum(len(entry["shapes"]) for entry in pins.values())
    print(f"abstract: outline {size[0]} x {size[1]}, {len(pins)} pins ({len(signal)} signal), {shapes} shapes")
    for fault in faults[:40]:
        print(f"FAIL abstract: {fault}")
    if len(faults) > 40:
        print(f"FAIL abstract: {len(faults) - 40} more differences")
    if faults:
        print(f"ABSTRACT COMPARE FAIL: {len(faults)} differences")
        return 1
    print("ABSTRACT COMPARE PASS: outline, pins and pin shapes equal to the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
