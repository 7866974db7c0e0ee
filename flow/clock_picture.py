"""Picture of the core clock's gated branches, drawn from the final DEF with KLayout.

Usage: clock_picture.py FINAL_DEF SRAM_LEF OUTPUT_PNG
"""

import re
import sys

from def_picture import Design, Picture, footprint, macro_size, pins

GATE_MASTER = "sky130_fd_sc_hd__sdlclkp_4"
COLOURS = {"macro": 0xdce4ee, "tree": 0xb4b4b4, "gated": 0xf08c00, "branch": 0x1f4fd0, "gate": 0x000000,
           "gate_mark": 0xffffff, "die": 0x404040}
WIDTHS = {"tree": 6.0, "gated": 3.0, "branch": 8.0}
GATE_BRANCH = re.compile(r"clock_branch_gates_\d+(_repeater_\d+)?_out$")
TREE = re.compile(r"clock_(trunk_\d+|trunk_hub_\d+|branch_\w+)_out$")


def fail(message):
    raise SystemExit(f"clock picture: {message}")


def main():
    def_path, sram_lef, output = sys.argv[1:4]
    design = Design(def_path)
    size = macro_size(sram_lef)

    picture = Picture("gated_clock", COLOURS)
    picture.outline("die", design.die, 4)

    gates = {}
    for name, master, x, y, orient in design.components():
        if master.startswith("sky130_sram_"):
            picture.box("macro", *footprint(x, y, orient, size))
        elif master == GATE_MASTER:
            gates[name] = (x, y)
    if not gates:
        fail(f"no cell of {GATE_MASTER} in {def_path}")

    # nets by role
    # The trunk starts on the clock mux's net, found by the first trunk inverter on it. A balance
    # buffer ahead of a gate group's driver stands at the central tap, and its net goes with the
    # gate group's branch.
    roles = {}
    entries = {}
    gate_clocks = {}
    gated_clocks = {}
    buffer_input = {}
    net_driver = {}
    for name, entry in design.nets():
        connections = pins(entry)
        for instance, pin in connections:
            if instance.startswith("clock_balance_"):
                if pin == "A":
                    buffer_input[instance] = name
                elif pin == "X":
                    net_driver[name] = instance
            if instance in gates and pin == "CLK":
                gate_clocks[instance] = name
            elif instance in gates and pin == "GCLK":
                gated_clocks[instance] = name
                roles[name] = "gated"
                entries[name] = entry
        instances = {instance for instance, pin in connections}
        if GATE_BRANCH.match(name):
            role = "branch"
        elif name.startswith("clock_balance_net_"):
            gate_side = any(re.match(r"clock_(branch|balance)_gates_\d+", instance) for instance in instances)
            role = "branch" if gate_side else "tree"
        elif TREE.match(name) or "clock_trunk_0" in instances:
            role = "tree"
        elif name.startswith("clock_gate_leaf_"):
            role = "gated"
        else:
            continue
        roles[name] = role
        entries[name] = entry

    # gates on their branches
    # Every gate must take its clock from a gate group's branch, directly or through the balance
    # buffers ahead of its own clock pin, or the picture would show the gates fed by a net that
    # it draws as part of the ungated tree.
    for gate in sorted(gates):
        if gate not in gate_clocks or gate not in gated_clocks:
            fail(f"gate {gate} has no net on its CLK or GCLK pin")
        net = gate_clocks[gate]
        while net in net_driver and net_driver[net] in buffer_input:
            roles[net] = "branch"
            net = buffer_input[net_driver[net]]
        if not GATE_BRANCH.match(net):
            fail(f"gate {gate} takes its clock from {gate_clocks[gate]}, not from a gate group's branch")
        gate_clocks[gate] = net

    # wires
    segments = {role: 0 for role in WIDTHS}
    for net, role in roles.items():
        wires = design.wires(entries[net])
        if role == "branch" and not wires:
            fail(f"gate branch {net} has no routed wire")
        for layer, start, end in wires:
            picture.wire(role, start, end, WIDTHS[role])
        segments[role] += len(wires)

    for x, y in gates.values():
        picture.square("gate", x, y, 10)
        picture.square("gate_mark", x, y, 4)

    groups = {re.match(r"clock_branch_(gates_\d+)", net).group(1) for net in gate_clocks.values()}
    counts = {role: list(roles.values()).count(role) for role in WIDTHS}
    print(f"clock picture: {len(gates)} gates in {len(groups)} groups, "
          + ", ".join(f"{role} {counts[role]} nets with {segments[role]} segments" for role in WIDTHS))
    picture.save(output, design.die, 1560, 1040)


if __name__ == "__main__":
    main()
