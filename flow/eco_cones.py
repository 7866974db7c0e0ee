#!/usr/bin/env python3
"""Cones of a functional ECO: what the patched netlist adds to the routed one.

Usage: eco_cones.py NEW_NETLIST ROUTED_NETLIST REGISTER_LIST EDITS_TCL LEF...

NEW_NETLIST is the synthesized netlist of the patched RTL, ROUTED_NETLIST the netlist of the
routed database that the ECO starts from. The registers to rebuild are those of the new netlist
that the routed one lacks, and those that REGISTER_LIST names (one pattern a line, * as the only
wildcard). Their fan-in cones are copied from the new netlist back to points that the routed
netlist already holds. The edits are written as Tcl lists for the layout stage.
"""

import re
import sys

# a register, a latch or a macro ends a cone
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl)|sky130_sram_")
GENERATED = re.compile(r"^_\d+_$|\$")
PREFIX = "eco1_"


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def database_name(token):
    """Name as the database keeps it: escaped identifiers get escaped brackets."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return token


def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part for part in (p.strip() for p in text[1:-1].split(",")) if part]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    insts = {}
    inputs = set()
    # an escaped identifier ends at white space, so it may hold any other character
    statement = []
    statements = []
    for token in re.findall(r"\\\S+\s|[^;\\]+|;", text):
        if token == ";":
            statements.append("".join(statement))
            statement = []
        else:
            statement.append(token)
    for body in statements:
        body = body.strip()
        if not body:
            continue
        head = body.split(None, 1)[0]
        if head in ("module", "endmodule", "output", "wire", "inout"):
            continue
        if head == "input":
            match = re.match(r"input\s*(\[(\d+):(\d+)\])?\s*(.+)$", body, re.S)
            for name in match.group(4).split(","):
                name = name.strip()
                if match.group(1):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name}[{bit}]")
                else:
                    inputs.add(name)
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            raise SystemExit(f"eco: unread statement in {path}: {body[:80]}")
        master, name, ports = match.group(1), database_name(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", ports):
            nets = split_connection(connection)
            if len(nets) == 1 and not connection.strip().startswith("{"):
                pins[pin] = database_name(nets[0])
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = database_name(net)
        insts[name] = (master, pins)
    return insts, inputs


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_direction(directions, master, pin):
    table = directions.get(master)
    if table is None:
        raise SystemExit(f"eco: no abstract of {master}")
    if pin in table:
        return table[pin]
    if bus_base(pin) in table:
        return table[bus_base(pin)]
    raise SystemExit(f"eco: {master} has no pin {pin}")


def connectivity(insts, directions):
    drivers = {}
    loads = {}
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if pin_direction(directions, master, pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    new_path, routed_path, list_path, edits_path = sys.argv[1:5]
    directions = read_lef_directions(sys.argv[5:])
    new, new_inputs = read_netlist(new_path)
    routed, routed_inputs = read_netlist(routed_path)
    new_drivers, new_loads = connectivity(new, directions)
    routed_drivers, _ = connectivity(routed, directions)

    with open(list_path) as handle:
        patterns = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    # names in the list are written as the netlists print them, brackets unescaped
    plain = {name: name.replace("\\[", "[").replace("\\]", "]") for name in new}
    registers = [name for name, (master, _) in new.items() if SEQUENTIAL.match(master)]
    added = [name for name in registers if name not in routed]
    changed = []
    for pattern in patterns:
        regex = pattern_regex(pattern)
        found = [name for name in registers if name in routed and regex.match(plain[name])]
        if not found:
            raise SystemExit(f"eco: no register matches {pattern}")
        changed.extend(found)
    changed = sorted(set(changed))
    for name in added:
        if not new[name][0].startswith("sky130_fd_sc_hd__df"):
            raise SystemExit(f"eco: new sequential cell {name} ({new[name][0]}) is not a plain flop")

    # Nets in the fan-out of a new register may carry a changed function, so they are never
    # taken from the routed design, even where a net of the same name exists there.
    tainted = set()
    waiting = [net for name in added for pin, net in new[name][1].items()
               if pin_direction(directions, new[name][0], pin) == "OUTPUT"]
    while waiting:
        net = waiting.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for inst, pin in new_loads.get(net, []):
            master, pins = new[inst]
            if SEQUENTIAL.match(master):
                continue
            for out_pin, out_net in pins.items():
                if pin_direction(directions, master, out_pin) == "OUTPUT":
                    waiting.append(out_net)

    cells = {}
    net_names = {}
    leaves = set()
    counter = [0]

    def new_net_name(net):
        if net not in net_names:
            if not GENERATED.search(net) and net not in routed_drivers and net not in routed_inputs:
                net_names[net] = net
            else:
                counter[0] += 1
                net_names[net] = f"{PREFIX}net_{counter[0]}"
        return net_names[net]

    def routed_net(net):
        """The routed design's net for a net of the new netlist, or None if it must be built."""
        if net in new_inputs:
            return net
        driver = new_drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco: net {net} of the new netlist has no driver")
        inst, pin = driver
        if SEQUENTIAL.match(new[inst][0]) and inst in routed:
            mapped = routed[inst][1].get(pin)
            if mapped is None:
                raise SystemExit(f"eco: {inst}/{pin} is unconnected in the routed design")
            return mapped
        if net in tainted or GENERATED.search(net) or SEQUENTIAL.match(new[inst][0]):
            return None
        if net in routed_drivers:
            return net
        return None

    def trace(net):
        mapped = routed_net(net)
        if mapped is not None:
            leaves.add(mapped)
            return mapped
        name = new_net_name(net)
        inst, _ = new_drivers[net]
        if inst in cells or SEQUENTIAL.match(new[inst][0]):
            return name
        master, pins = new[inst]
        cells[inst] = None
        mapped_pins = []
        for pin, pin_net in sorted(pins.items()):
            if pin_direction(directions, master, pin) == "OUTPUT":
                mapped_pins += [pin, new_net_name(pin_net)]
            else:
                mapped_pins += [pin, trace(pin_net)]
        cells[inst] = (master, mapped_pins)
        return name

    flops = []
    for name in added:
        master, pins = new[name]
        mapped_pins = []
        clock = None
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                clock = net
            elif pin_direction(directions, master, pin) == "OUTPUT":
                mapped_pins += [pin, new_net_name(net)]
            else:
                mapped_pins += [pin, trace(net)]
        if clock is None:
            raise SystemExit(f"eco: new flop {name} has no clock")
        flops.append((name, master, mapped_pins, clock))

    reconnect = []
    for name in changed:
        master, pins = new[name]
        if "D" not in pins:
            raise SystemExit(f"eco: changed register {name} has no D pin")
        reconnect.append((name, "D", trace(pins["D"])))

    renamed = {}
    for index, inst in enumerate(sorted(cells)):
        renamed[inst] = f"{PREFIX}cell_{index}"
    with open(edits_path, "w") as out:
        out.write(f"# generated by flow/eco_cones.py from {new_path} and {routed_path}\n")
        out.write("set eco_cells {\n")
        for inst in sorted(cells):
            master, mapped_pins = cells[inst]
            out.write(f"  {{{renamed[inst]} {master} {{{' '.join(tcl_word(p) for p in mapped_pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name, master, mapped_pins, clock in flops:
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(tcl_word(p) for p in mapped_pins)}}} {tcl_word(clock)}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n")
        out.write("set eco_new_nets {\n")
        for net in sorted(set(net_names.values())):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
        out.write("set eco_leaf_nets {\n")
        for net in sorted(leaves):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
    print(f"eco: {len(added)} new registers, {len(changed)} changed registers, "
          f"{len(cells)} cone cells, {len(set(net_names.values()))} new nets, {len(leaves)} nets taken from the routed design")


if __name__ == "__main__":
    main()
