#!/usr/bin/env python3
"""Copy of a gatesyn reference in which register bits that reset to 1 hold their complement.

usage: ref_complement.py REFERENCE OUTPUT (prints each complemented bit)

Each $adff with such bits keeps its Q net, so eqcheck still pairs it by name. Its reset value
becomes 0, and its D input and the net that its readers now see pass through an XOR with the
mask of those bits, so the copy computes what the reference computes.
"""

import re
import sys

CELL = re.compile(r"^  \\\$adff  #\(\n(?P<params>(?:    \..*\n)+?)  \) (?P<cell>\S+) \(\n"
                  r"(?P<pins>(?:    \..*\n)+?)  \);\n", re.M)
FIELD = re.compile(r"^\.(\w+)\((.*)\),?$")
CONSTANT = re.compile(r"^(\d+)'([hbd])([0-9a-fA-F_]+)$")
NAMED_NET = re.compile(r"^\\(\S+) $")


def fail(message):
    sys.exit(f"ref_complement.py: {message}")


def constant(text):
    match = CONSTANT.match(text)
    if not match:
        fail(f"unreadable constant {text}")
    width, base, digits = match.groups()
    return int(width), int(digits.replace("_", ""), {"h": 16, "b": 2, "d": 10}[base])


def fields(block):
    found = {}
    for line in block.splitlines():
        match = FIELD.match(line.strip())
        if not match:
            fail(f"unreadable line {line.strip()}")
        found[match.group(1)] = match.group(2)
    return found


def rename(text, names):
    """Every use of the escaped names, as a whole identifier, moves to name$value."""
    for name in names:
        pattern = re.compile(r"(?<=[\s(,{])\\" + re.escape(name) + r" ")
        text = pattern.sub(lambda _: f"\\{name}$value ", text)
    return text


def xor_cell(cell, width, a, b, y):
    return (f"  \\$xor  #(\n"
            f"    .A_SIGNED(32'd0),\n"
            f"    .A_WIDTH(32'd{width}),\n"
            f"    .B_SIGNED(32'd0),\n"
            f"    .B_WIDTH(32'd{width}),\n"
            f"    .Y_WIDTH(32'd{width})\n"
            f"  ) {cell} (\n"
            f"    .A({a}),\n"
            f"    .B({b}),\n"
            f"    .Y({y})\n"
            f"  );\n")


def main():
    if len(sys.argv) != 3:
        fail("usage: ref_complement.py REFERENCE OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # registers with bits that reset to 1
    turned = []
    for match in CELL.finditer(text):
        params = fields(match.group("params"))
        pins = fields(match.group("pins"))
        width, reset = constant(params["ARST_VALUE"])
        if reset == 0:
            continue
        cell = match.group("cell")
        if constant(params["WIDTH"]) != (32, width):
            fail(f"{cell}: the reset value and the register differ in width")
        named = NAMED_NET.match(pins["Q"])
        if not named:
            fail(f"{cell}: Q is {pins['Q']}, not one named net")
        name = named.group(1)
        if re.search(r"^  (input|output|inout) .*\\" + re.escape(name) + r" ;", text, re.M):
            fail(f"{name} is a port")
        if text.count(f"  wire [{width - 1}:0] \\{name} ;\n") != 1:
            fail(f"{name} has no single declaration of {width} bits")
        turned.append((match.group(0), cell, name, width, reset, params, pins))
    names = [name for _, _, name, *_ in turned]

    # readers
    for index, (old, *_) in enumerate(turned):
        text = text.replace(old, f"\0{index}\0")
    text = rename(text, names)

    # flops, masks and declarations
    for index, (old, cell, name, width, reset, params, pins) in enumerate(turned):
        stored = f"\\{name} "
        true_value = f"\\{name}$value "
        next_value = f"\\{name}$next "
        mask = f"{width}'h{reset:x}"
        params["ARST_VALUE"] = f"{width}'h0"
        pins["D"], data = next_value, rename("(" + pins["D"], names)[1:]
        pins["Q"] = stored
        new = ("  \\$adff  #(\n"
               + ",\n".join(f"    .{key}({value})" for key, value in params.items())
               + f"\n  ) {cell} (\n"
               + ",\n".join(f"    .{key}({value})" for key, value in pins.items())
               + "\n  );\n")
        new += xor_cell(f"{cell}_next", width, data, mask, next_value)
        new += xor_cell(f"{cell}_value", width, stored, mask, true_value)
        text = text.replace(f"\0{index}\0", new)
        text = text.replace(f"  wire [{width - 1}:0] {true_value};\n",
                            f"  wire [{width - 1}:0] {true_value};\n"
                            f"  wire [{width - 1}:0] {stored};\n"
                            f"  wire [{width - 1}:0] {next_value};\n")
        for bit in range(width):
            if reset >> bit & 1:
                print(f"{name}[{bit}]")

    with open(sys.argv[2], "w") as output:
        output.write(text)


main()
