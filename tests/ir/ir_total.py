#!/usr/bin/env python3
"""Sum the static IR drop of the tile and the top on each rail, against the whole budget.

Sign-off holds each level to its own share. A tile's supply pins sit on the top's grid, so the
drop that a tile cell sees is the top's drop at those pins plus the tile's own. We take the worst
figure of each level, which bounds that sum from above.
"""
import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?)\s*%")


def rail_drops(path):
    """Worst drop in percent of each rail, from the ir check of one sign-off report."""
    with open(path) as report_file:
        report = json.load(report_file)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or "items" not in check:
        raise ValueError(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check ended as {check.get('status')!r}")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unread item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="whole budget per rail, percent")
    args = parser.parse_args()

    try:
        tile = rail_drops(args.tile)
        top = rail_drops(args.top)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  ir total: {error}")
        return 1

    failed = 0
    for rail in RAILS:
        total = tile[rail] + top[rail]
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  ir total {rail}: tile {tile[rail]:.3f} % + top {top[rail]:.3f} % "
              f"= {total:.3f} % (at most {args.limit:g} %)")
    print(f"read {args.tile} and {args.top}; {failed} of {len(RAILS)} rails over the budget")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
