#!/usr/bin/env python3
"""Finds where release 3.2's register change attaches to release 3.1's routed netlist.

Every net of the netlist is simulated on random values of the flops, ports and macro outputs,
with the cell functions from Liberty, so that nets are found by the function that they carry and
not by the names that synthesis gave them. Writes a Tcl file of settings for the ECO stage.
"""

import argparse
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def liberty_cells(path):
    """{cell: {"outputs": {pin: function or None}, "inputs": [pins], "sequential": bool}}"""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    pin_depth = None
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
        if match:
            cell = {"outputs": {}, "inputs": [], "sequential": False}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match:
                pin = match.group(1)
                pin_depth = depth
                cell.setdefault("_pins", {})[pin] = {}
            elif re.match(r'(ff|latch|statetable)\s*\(', stripped):
                cell["sequential"] = True
            elif pin is not None:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]+)"?\s*;', stripped)
                if match:
                    cell["_pins"][pin][match.group(1)] = match.group(2).strip()
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            for name, attributes in cell.pop("_pins", {}).items():
                if attributes.get("direction") == "output":
                    cell["outputs"][name] = attributes.get("function")
                elif attributes.get("direction") == "input":
                    cell["inputs"].append(name)
            cell = None
    return cells


def python_expression(function):
    text = function.replace("*", " & ").replace("+", " | ").replace("!", " ~").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", text)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module"):]
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.strip()
        instances[name.strip()] = (cell, connections)
    assigns = re.findall(r"\n\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body)
    ports = {}
    for direction, declaration in re.findall(r"\n\s*(input|output)\s+([^;]+);", body):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration.strip())
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[declaration.strip()] = direction
    return instances, assigns, ports


def clean(net):
    return net.replace(" ", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("out")
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    instances, assigns, ports = read_netlist(args.netlist)
    rng = random.Random(1)

    # drivers and loads
    driver = {}
    loads = {}
    for name, (cell, connections) in instances.items():
        outputs = library.get(cell, {}).get("outputs", {})
        for pin, net in connections.items():
            net = clean(net)
            if pin in outputs:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # free values: ports, flop and macro outputs
    value_of = {}
    for port, direction in ports.items():
        if direction == "input":
            value_of[port] = rng.getrandbits(WIDTH)
    for name, (cell, connections) in instances.items():
        entry = library.get(cell)
        if entry is None or entry["sequential"]:
            for pin, net in connections.items():
                net = clean(net)
                if driver.get(net) == (name, pin):
                    value_of[net] = rng.getrandbits(WIDTH)
    assigned = {}
    for target, source in assigns:
        loads.setdefault(clean(source), []).append(("assign", clean(target)))
        assigned[clean(target)] = clean(source)

    # Random addresses would almost never decode a register, so the register file's address
    # and the table address take their edge values in most samples.
    def drive_register(register, width, values):
        words = [rng.choice(values) if rng.random() < 0.75 else rng.getrandbits(width) for _ in range(WIDTH)]
        for bit in range(width):
            flop = [name for name in instances if name.startswith("\\" + f"{register}[{bit}]$")]
            if len(flop) != 1:
                raise SystemExit(f"eco_patch: {len(flop)} flops for {register}[{bit}]")
            net = clean(instances[flop[0]][1]["Q"])
            value_of[net] = sum(1 << sample for sample, word in enumerate(words) if word >> bit & 1)

    drive_register("u_regs.data_address", 12, list(range(0, 0x50, 4)))
    drive_register("u_regs.table_address", 9, [0x0FF, 0x1FF, 0x0FE, 0x1FE, 0x000, 0x100])

    # combinational nets, in order
    sys.setrecursionlimit(100000)
    pending = {}
    for name, (cell, connections) in instances.items():
        entry = library.get(cell)
        if entry is None or entry["sequential"]:
            continue
        for pin, function in entry["outputs"].items():
            if pin in connections:
                pending[clean(connections[pin])] = (name, cell, connections, pin, function)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value_of:
                stack.pop()
                continue
            if current not in pending:
                source = assigned.get(current)
                if source is None:
                    # macro outputs and undriven nets
                    value_of[current] = rng.getrandbits(WIDTH)
                    stack.pop()
                elif source in value_of:
                    value_of[current] = value_of[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            name, cell, connections, pin, function = pending[current]
            missing = [clean(connections[p]) for p in library[cell]["inputs"]
                       if p in connections and clean(connections[p]) not in value_of]
            if missing:
                stack.extend(missing)
                continue
            if function is None:
                raise SystemExit(f"eco_patch: {cell}/{pin} has no function")
            value = {p: value_of[clean(connections[p])] if p in connections else 0 for p in library[cell]["inputs"]}
            value_of[current] = eval(python_expression(function)) & MASK
            stack.pop()

    for net in list(pending):
        evaluate(net)

    def flop_q(register):
        for name, (cell, connections) in instances.items():
            if name.startswith("\\" + register + "$") and "Q" in connections:
                return name, clean(connections["Q"])
        raise SystemExit(f"eco_patch: no flop for {register}")

    # ID: the select of offset 0x000, as the read mux decodes it
    address_bits = []
    for name, (cell, connections) in instances.items():
        match = re.match(r"\\u_regs\.data_address\[(\d+)\]\$", name)
        if match:
            address_bits.append((int(match.group(1)), clean(connections["Q"])))
    if not address_bits:
        raise SystemExit("eco_patch: no u_regs.data_address flops")
    select = MASK
    for bit, net in address_bits:
        select &= ~value_of[net] & MASK
    select_nets = sorted(net for net, value in value_of.items() if value == select and net in driver)
    if not select_nets:
        raise SystemExit("eco_patch: no net carries the decode of offset 0x000")

    # ahb_hrdata[0]: the cell that drives the port, whose input takes the OR
    port = "ahb_hrdata[0]"
    if port not in driver:
        raise SystemExit(f"eco_patch: nothing drives {port}")
    port_cell, _ = driver[port]
    port_input = clean(instances[port_cell][1]["A"])

    # TABLE_ADDR bit 8: the XOR with the carry out of bits 7:0, whose carry input is held at the
    # value that it has without a carry
    _, page_bit = flop_q("u_regs.table_address[8]")
    carry = MASK
    for bit in range(8):
        carry &= value_of[flop_q(f"u_regs.table_address[{bit}]")[1]]
    found = []
    for name, (cell, connections) in instances.items():
        if not re.match(r"sg13g2_x(n)?or2_", cell):
            continue
        inputs = {pin: clean(connections[pin]) for pin in ("A", "B")}
        for pin, net in inputs.items():
            other_pin = "B" if pin == "A" else "A"
            other = inputs[other_pin]
            if net != page_bit:
                continue
            if value_of[other] == carry:
                found.append((name, other_pin, other, 0))
            elif value_of[other] == ~carry & MASK:
                found.append((name, other_pin, other, 1))
    if len(found) != 1:
        raise SystemExit(f"eco_patch: {len(found)} XOR cells take the page bit and the carry, expected one: {found}")
    xor_cell, carry_pin, carry_net, level = found[0]

    # The XOR must feed nothing but the page bit's flop.
    page_flop, _ = flop_q("u_regs.table_address[8]")
    reached = set()
    frontier = [clean(instances[xor_cell][1]["X" if "X" in instances[xor_cell][1] else "Y"])]
    while frontier:
        net = frontier.pop()
        for load, pin in loads.get(net, []):
            if load == "assign":
                reached.add(("port", pin))
                continue
            cell, connections = instances[load]
            entry = library.get(cell)
            if entry is None or entry["sequential"]:
                reached.add((load, pin))
            else:
                frontier.extend(clean(connections[p]) for p in entry["outputs"] if p in connections)
    if reached != {(page_flop, "D")}:
        raise SystemExit(f"eco_patch: the XOR reaches {sorted(reached)}, not only {page_flop}/D")

    def tcl(name):
        return "{" + name.lstrip("\\") + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_patch.py from " + args.netlist + "\n")
        out.write(f"set eco_select_nets [list {' '.join(tcl(n) for n in select_nets)}]\n")
        out.write(f"set eco_port_cell {tcl(port_cell)}\n")
        out.write(f"set eco_port_input {tcl(port_input)}\n")
        out.write(f"set eco_xor_cell {tcl(xor_cell)}\n")
        out.write(f"set eco_carry_pin {carry_pin}\n")
        out.write(f"set eco_carry_net {tcl(carry_net)}\n")
        out.write(f"set eco_carry_level {level}\n")
    print(f"eco_patch: {len(select_nets)} nets carry the decode of offset 0x000: {' '.join(select_nets[:6])}")
    print(f"eco_patch: {port} is driven by {port_cell} from {port_input}")
    print(f"eco_patch: {xor_cell} pin {carry_pin} takes the carry on {carry_net}; it is tied to {level}")


if __name__ == "__main__":
    main()
