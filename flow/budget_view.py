#!/usr/bin/env python3
"""A tile timing view for the top's layout, with the tile's input budgets in it.

The top times each tile input against the setup and hold arcs of the tile's view, which follow
the tile's own path from the pin. Where that path is short, the top may bring the data much later
than the tile's maximum budget, or earlier than its minimum. In the slow copy every setup value
of an input with a budget is at least period - uncertainty - mean clock arrival - (budget -
margin), and in the fast copy (--hold) every hold value is at least mean clock arrival + budget +
margin, so the top's layout keeps the data within the budgets and the margin. Sign-off and the
hand-off read the tile's own views.
"""

import argparse
import re


def read_budgets(paths, kind):
    budgets = {}
    pattern = re.compile(r"^set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -%s .*\[get_ports \{(\S+)\}\]$" % kind)
    for path in paths:
        for line in open(path):
            match = pattern.match(line.strip())
            if match:
                value = float(match.group(1))
                name = match.group(2)
                budgets[name] = min(value, budgets.get(name, value)) if kind == "min" else max(value, budgets.get(name, value))
    return budgets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("budgets", help="budget files, separated by commas")
    parser.add_argument("latency")
    parser.add_argument("out")
    parser.add_argument("--period", type=float, default=0.0)
    parser.add_argument("--uncertainty", type=float, default=0.0)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--hold", action="store_true", help="raise the hold arcs to the minimum budgets")
    args = parser.parse_args()

    budgets = read_budgets(args.budgets.split(","), "min" if args.hold else "max")
    if not budgets:
        raise SystemExit(f"budget view: no input budget in {args.budgets}")
    if not args.hold and args.period <= 0.0:
        raise SystemExit("budget view: the setup arcs need --period")
    latency = float(open(args.latency).read().split()[0])
    arc = "hold_rising" if args.hold else "setup_rising"

    pin = None
    setup = False
    raised = {}
    out = []
    for line in open(args.view):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            setup = False
        if "timing_type" in line:
            setup = arc in line
        if setup and pin in budgets and ("values(" in line or re.match(r'\s*"[-0-9.,]+"', line)):
            if args.hold:
                floor = latency + budgets[pin] + args.margin
            else:
                floor = args.period - args.uncertainty - latency - (budgets[pin] - args.margin)

            def raise_value(number):
                value = float(number.group(0))
                if value < floor:
                    raised[pin] = max(raised.get(pin, 0.0), floor - value)
                    return f"{floor:.5f}"
                return number.group(0)

            head, quote, rest = line.partition('"')
            line = head + quote + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", raise_value, rest)
        out.append(line)

    with open(args.out, "w") as view:
        view.write("".join(out))
    timed = sum(1 for name in budgets if name in raised)
    print(f"budget view: mean clock arrival {latency:.3f} ns, {len(budgets)} input budgets, "
          f"{timed} pins whose {arc} arcs rose, by up to {max(raised.values(), default=0.0):.3f} ns")


if __name__ == "__main__":
    main()
