#!/usr/bin/env python3
"""Copies a stitched netlist without the spare flops that only scan data pins read.

With scan_en held at 0 such a flop shows at no port and in no register, and eqcheck's register
pairing has no partner for it. Its output net is held at 0 instead, which the scan data pins
ignore while scan_en is 0. Buffers, delay cells and inverters that repair put into a chain are
followed. A spare flop that a fix has put to use drives logic and is kept.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
statements = text.split(";")
outputs = ("Q", "Q_N", "X", "Y", "L_HI", "L_LO")
passing = re.compile(r"sg13g2_(buf|dlygate|inv)\w*$")

instances = {}
loads = {}
for statement in statements:
    match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
    if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
        continue
    cell, name = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement))
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin not in outputs:
            loads.setdefault(net, []).append((name, pin))
ports = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\w+)", text))
ports |= {target_net for target_net, _ in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)", text)}


def read_by_scan_only(net, depth=0):
    if net.split("[")[0] in ports or depth > 32:
        return False
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if pin == "SCD":
            continue
        if passing.match(cell) and pin == "A":
            driven = pins.get("X") or pins.get("Y")
            if driven and read_by_scan_only(driven, depth + 1):
                continue
        return False
    return True


dropped = []
kept = []
for statement in statements:
    match = re.match(r"\s*sg13g2_sdfrbpq_\w+\s+(spare_\w+_flop_\d+)\s*\(", statement)
    if match:
        output = re.search(r"\.Q\(\s*([^()]*?)\s*\)", statement)
        if output and read_by_scan_only(output.group(1)):
            dropped.append(match.group(1))
            kept.append(f"\n assign {output.group(1)} = 1'b0")
            continue
    kept.append(statement)

open(target, "w").write(";".join(kept))
print(f"drop_spare_flops: {len(dropped)} spare flops read only by scan data pins left out of {target}")
