#!/usr/bin/env python3
"""Deliberate test damage: moves the one instance whose name matches a pattern in a DEF."""

import re
import sys

path, pattern, dx, dy = sys.argv[1], re.compile(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
lines = open(path).read().split("\n")
placed = re.compile(r"^(\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
moved = []
for index, line in enumerate(lines):
    match = placed.match(line)
    if match and pattern.search(match.group(2)):
        x, y = int(match.group(3)) + dx, int(match.group(4)) + dy
        lines[index] = f"{match.group(1)}{x} {y}{match.group(5)}"
        moved.append(match.group(2))
if len(moved) != 1:
    raise SystemExit(f"move_instance: {len(moved)} instances match {sys.argv[2]} in {path}")
open(path, "w").write("\n".join(lines))
print(f"move_instance: {moved[0]} moved by ({dx}, {dy}) database units")
