#!/usr/bin/env python3
"""Feed points of the supply nets at both ends of their met5 straps, as sign-off sources."""

import argparse
import os
import re
import sys

LAYER = "met5"
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class SourceError(Exception):
    pass


def special_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise SourceError(f"no units in {path}")
    body = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS\b", text, re.S | re.M)
    if not body:
        raise SourceError(f"no SPECIALNETS section in {path}")
    nets = {}
    for entry in body.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            nets[words[1]] = entry
    return int(units.group(1)), nets


# The wiring of a net splits into pieces at ROUTED, FIXED, COVER, SHIELD and NEW. A piece is a
# layer, a width, its options and a path of points, where * repeats the last coordinate.
def strap_segments(entry):
    segments = []
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", entry)[1:]:
        words = piece.split()
        if len(words) < 2 or words[0] != LAYER:
            continue
        shape = re.search(r"\+\s*SHAPE\s+(\w+)", piece)
        if shape and shape.group(1) != "STRIPE":
            continue
        width = int(words[1])
        points = []
        for x, y in POINT.findall(piece):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if y0 != y1:
                raise SourceError(f"{LAYER} strap from ({x0}, {y0}) to ({x1}, {y1}) does not run east to west")
            segments.append((y0, width, min(x0, x1), max(x0, x1)))
    return segments


# collinear pieces that touch are one strap
def straps(segments):
    merged = []
    for y, width, west, east in sorted(segments):
        if merged and merged[-1][:2] == [y, width] and west <= merged[-1][3]:
            merged[-1][3] = max(merged[-1][3], east)
        else:
            merged.append([y, width, west, east])
    return merged


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="final DEF")
    parser.add_argument("output", help="TOML file for the sign-off configuration to include")
    args = parser.parse_args()

    # no stale feed is left for sign-off to read if this run fails
    if os.path.exists(args.output):
        os.remove(args.output)

    dbu, nets = special_nets(args.def_path)
    if not nets:
        raise SourceError(f"no power or ground net in the SPECIALNETS of {args.def_path}")

    lines = [f"# feed points at both ends of every {LAYER} strap, from {args.def_path}", "[power]"]
    for net in sorted(nets):
        found = straps(strap_segments(nets[net]))
        if not found:
            raise SourceError(f"{net} has no {LAYER} strap in {args.def_path}")
        points = []
        for y, _width, west, east in found:
            points += [f'["{LAYER}", {west / dbu:.3f}, {y / dbu:.3f}]', f'["{LAYER}", {east / dbu:.3f}, {y / dbu:.3f}]']
        lines.append(f"sources.{net} = [")
        lines += [f"  {point}," for point in points]
        lines.append("]")
        print(f"power sources: {net} {len(found)} straps, {len(points)} points, "
              f"x {min(s[2] for s in found) / dbu:.3f} to {max(s[3] for s in found) / dbu:.3f} um")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SourceError, OSError, ValueError) as error:
        print(f"power sources: {error}", file=sys.stderr)
        sys.exit(1)
