#!/usr/bin/env python3
"""Deliberate test damage: delays the clock wire of chain 0's last register by 5 ns in an SDF."""

import re
import sys

chains_path, sdf_path = sys.argv[1], sys.argv[2]
last = None
for line in open(chains_path):
    words = line.split()
    if words[:2] == ["chain", "0"]:
        last = words[-1]
if last is None:
    raise SystemExit(f"late_chain_clock: no chain 0 in {chains_path}")

# the chain file keeps the database's escapes; the SDF escapes the hierarchy dots and the dollar too
name = re.sub(r"(?<!\\)([.$])", r"\\\1", last)
pattern = re.compile(r"^(\s*\(INTERCONNECT \S+ " + re.escape(name) + r"/CLK) \([0-9.:]*\) \([0-9.:]*\)\)$")
lines = open(sdf_path).read().split("\n")
changed = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        lines[index] = match.group(1) + " (5.000::5.000) (5.000::5.000))"
        changed += 1
if changed != 1:
    raise SystemExit(f"late_chain_clock: {changed} clock wires of {last} in {sdf_path}")
open(sdf_path, "w").write("\n".join(lines))
print(f"late_chain_clock: {last} clock 5 ns late")
