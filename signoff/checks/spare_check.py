#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF against their floorplan and their reach."""

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        raise CheckError("no macro in " + " ".join(paths))
    return macros


def section(text, name, path):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise CheckError(f"no {name} section in {path}")
    return match.group(1)


def read_def(path, with_nets):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise CheckError(f"no units in {path}")
    dbu = float(units.group(1))
    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unparsed component in {path}: {entry.strip()[:80]}")
        placement = PLACEMENT.search(entry)
        if placement:
            status, x, y, orient = placement.groups()
            components[words[1]] = (words[2], status, int(x) / dbu, int(y) / dbu, orient)
        elif re.search(r"\+\s+UNPLACED", entry) or "+" not in entry:
            components[words[1]] = (words[2], "UNPLACED", None, None, None)
        else:
            raise CheckError(f"unparsed component in {path}: {entry.strip()[:80]}")
    nets = {}
    if with_nets:
        for entry in section(text, "NETS", path).split(";"):
            head = entry.split("+", 1)[0]
            words = head.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise CheckError(f"unparsed net in {path}: {entry.strip()[:80]}")
            nets[words[1]] = CONNECTION.findall(head)
    return components, nets


def centre(component, macros):
    master, _status, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def is_physical(master, macros):
    kind = macros[master]["class"]
    return (kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))
            or re.search(r"__(fill|decap|tapvpwrvgnd)", master) is not None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan that placed the spares")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro abstracts")
    parser.add_argument("--chains", help="scan chain list of the flow")
    parser.add_argument("--bound", type=float, default=200.0, help="worst distance to a cluster centre, um")
    parser.add_argument("--list", dest="list_path", help="spare list to write")
    parser.add_argument("--used", default="", help="spares that a change has put to use, comma-separated")
    args = parser.parse_args()

    failures = []

    def report(name, ok, value, limit):
        print(f"{'PASS' if ok else 'FAIL'} {name} {value} {limit}")
        if not ok:
            failures.append(name)

    def detail(text):
        print(f"  {text}")

    macros = read_lef(args.lef)
    components, nets = read_def(args.def_path, True)
    floorplan, _ = read_def(args.floorplan, False)
    for name, component in components.items():
        if component[0] not in macros:
            raise CheckError(f"{name}: no abstract for {component[0]}")

    spares = {name: component for name, component in components.items() if SPARE.match(name)}
    planned = {name: component for name, component in floorplan.items() if SPARE.match(name)}
    if not planned:
        raise CheckError(f"no spare cell in {args.floorplan}")
    used = {name for name in args.used.split(",") if name}
    if used - set(planned):
        raise CheckError(f"used spares not in the floorplan: {' '.join(sorted(used - set(planned)))}")

    # mix and count
    mix = collections.Counter(component[0] for component in spares.values())
    ties = {name for name, component in spares.items() if "__conb_" in component[0]}
    function = [name for name, component in components.items()
                if name not in spares and macros[component[0]]["class"].startswith("CORE")
                and not is_physical(component[0], macros)]
    gates = len(spares) - len(ties)
    print(f"spare cells: {len(spares)}, {gates} gates and {len(ties)} ties")
    for master, count in sorted(mix.items()):
        print(f"  {count:5d} {master}")
    print(f"function cells: {len(function)}, spare cells {100.0 * len(spares) / max(1, len(function)):.2f}% "
          f"and spare gates {100.0 * gates / max(1, len(function)):.2f}% of them")

    # against the floorplan
    removed = sorted(set(planned) - set(spares))
    added = sorted(set(spares) - set(planned))
    for name in removed[:10]:
        detail(f"{name} removed")
    for name in added[:10]:
        detail(f"{name} not in the floorplan")
    report("spares_kept", not removed and not added, f"{len(removed)}_removed_{len(added)}_added", "0_0")

    # every cluster of the floorplan with the same roles and cells
    planned_mix = collections.defaultdict(set)
    for name, component in planned.items():
        planned_mix[SPARE.match(name).group(1)].add((name.rsplit("_", 1)[1], component[0]))
    common, _count = collections.Counter(frozenset(mix) for mix in planned_mix.values()).most_common(1)[0]
    print(f"cluster mix: {' '.join(f'{role}={master}' for role, master in sorted(common))}")
    odd = sorted(cluster for cluster, mix in planned_mix.items() if mix != common)
    for cluster in odd[:10]:
        detail(f"cluster {cluster}: {' '.join(sorted(f'{r}={m}' for r, m in planned_mix[cluster] ^ common))} differs")
    report("spare_mix", not odd, len(odd), 0)
    changed = unplaced = loose = 0
    for name in sorted(set(planned) & set(spares)):
        master, status, x, y, orient = spares[name]
        if status not in ("FIXED", "PLACED", "COVER"):
            unplaced += 1
            detail(f"{name} unplaced")
            continue
        if status != "FIXED":
            loose += 1
            detail(f"{name} {status}, not FIXED")
        plan = planned[name]
        if master != plan[0] or (x, y, orient) != plan[2:]:
            changed += 1
            if changed <= 10:
                detail(f"{name} {master} at ({x:.3f}, {y:.3f}) {orient}, "
                       f"floorplan {plan[0]} at ({plan[2]:.3f}, {plan[3]:.3f}) {plan[4]}")
    report("spares_placed", unplaced == 0, unplaced, 0)
    report("spares_fixed", loose == 0, loose, 0)
    report("spares_unchanged", changed == 0, changed, 0)

    # connections: inputs on a spare tie's nets, outputs open
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in spares:
                pin_net[(inst, pin)] = net
    tie_nets = {}
    wrong = 0
    for name in sorted(ties):
        for pin in ("HI", "LO"):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            loads = [(inst, load) for inst, load in nets[net] if (inst, load) != (name, pin)]
            foreign = [(inst, load) for inst, load in loads
                       if inst not in spares or inst in ties
                       or macros[spares[inst][0]]["pins"].get(load, {}).get("direction") != "INPUT"]
            if foreign:
                wrong += 1
                detail(f"tie net {net} of {name} reaches {' '.join(f'{i}/{p}' for i, p in foreign[:4])}")
            tie_nets[net] = len(loads)
    # A spare that a change has put to use drives a function net and takes one on at least one
    # input; an input that the gate holds constant may stay on its cluster's tie.
    for name in sorted(used & set(spares)):
        master = spares[name][0]
        cluster = name.rsplit("_", 1)[0]
        taken = 0
        for pin, facts in macros[master]["pins"].items():
            if facts["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if facts["direction"] != "INPUT":
                if net is None or net in tie_nets:
                    wrong += 1
                    detail(f"{name}/{pin} drives {net or 'no net'}, though the spare is used")
            elif net is None:
                wrong += 1
                detail(f"{name}/{pin} on no net, though the spare is used")
            elif net in tie_nets:
                if net not in (f"{cluster}_hi", f"{cluster}_lo"):
                    wrong += 1
                    detail(f"{name}/{pin} on {net}, another cluster's tie")
            else:
                taken += 1
        if taken == 0:
            wrong += 1
            detail(f"{name} is used but takes no function net")
    for name in sorted(set(spares) - ties - used):
        master = spares[name][0]
        for pin, facts in macros[master]["pins"].items():
            if facts["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if facts["direction"] == "INPUT" and net not in tie_nets:
                wrong += 1
                detail(f"{name}/{pin} on {net or 'no net'}, not on a spare tie's net")
            elif facts["direction"] != "INPUT" and net is not None:
                wrong += 1
                detail(f"{name}/{pin} drives {net}")
    report("spare_connections", wrong == 0, wrong, 0)
    fanout = max(tie_nets.values(), default=0)
    print(f"tie nets: {len(tie_nets)}, largest fanout {fanout}")

    # scan chains, as the flow lists them
    if args.chains:
        listed = set()
        with open(args.chains) as handle:
            for line in handle:
                listed.update(word.replace("\\", "") for word in line.split())
        chained = sorted(name for name in spares if name in listed)
        report("spares_off_chains", not chained, len(chained), 0)

    # reach
    clusters = collections.defaultdict(list)
    for name, component in spares.items():
        if component[2] is not None:
            clusters[SPARE.match(name).group(1)].append(centre(component, macros))
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in clusters.values()]
    sizes = collections.Counter(len(points) for points in clusters.values())
    print(f"clusters: {len(centres)}, cells per cluster {dict(sorted(sizes.items()))}")
    if not centres:
        raise CheckError("no placed spare cluster")

    def nearest(x, y):
        return min(abs(x - cx) + abs(y - cy) for cx, cy in centres)

    worst, worst_name = 0.0, "none"
    for name in function:
        if components[name][2] is None:
            continue
        distance = nearest(*centre(components[name], macros))
        if distance > worst:
            worst, worst_name = distance, name
    detail(f"farthest cell {worst_name}")
    report("spare_reach_um", worst <= args.bound, f"{worst:.1f}", f"<={args.bound:g}")

    # beside each macro's south edge, 5 um below it
    edge_worst = 0.0
    for name, component in sorted(components.items()):
        if macros[component[0]]["class"] != "BLOCK" or component[2] is None:
            continue
        master, _status, x, y, orient = component
        width = macros[master]["size"][1 if orient in ("E", "W", "FE", "FW") else 0]
        points = [x + step * 10.0 for step in range(int(width // 10.0) + 1)]
        distance = max(nearest(px, y - 5.0) for px in points)
        detail(f"south edge of {name} within {distance:.1f} um")
        edge_worst = max(edge_worst, distance)
    report("spare_reach_south_edges_um", edge_worst <= args.bound, f"{edge_worst:.1f}", f"<={args.bound:g}")

    if args.list_path:
        with open(args.list_path, "w") as handle:
            handle.write("# spare cells: name, cell, lower left x and y in um, orientation, tie nets of the cluster,"
                         " free or used\n")
            for name in sorted(spares):
                master, _status, x, y, orient = spares[name]
                cluster = SPARE.match(name).group(1)
                tie = next((n for n in ties if SPARE.match(n).group(1) == cluster), None)
                nets_of_tie = ",".join(pin_net.get((tie, pin), "-") for pin in ("HI", "LO")) if tie else "-"
                state = "used" if name in used else "free"
                handle.write(f"{name} {master} {x:.3f} {y:.3f} {orient} {nets_of_tie} {state}\n")
        print(f"spare list: {args.list_path}")

    if failures:
        print(f"spare check: {len(failures)} failed")
        return 1
    print("spare check: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL spare_check {type(error).__name__}: {error}")
        print("spare check: could not run")
        sys.exit(1)
