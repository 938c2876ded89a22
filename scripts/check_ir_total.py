#!/usr/bin/env python3
"""Static IR drop of the top and of a panel added together, against the specification's 3%.

The drops of the two levels add, because a panel's cells see the top's drop at the
panel's supply pins plus the panel's own. Each level's figure comes from the
report.json of its sign-off run, whole or of the power and drop checks alone.
"""

import argparse
import json
import sys


def drop_of(path):
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no ir_drop_pct figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top level's report.json")
    parser.add_argument("--panel", required=True, help="the panel's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply")
    arguments = parser.parse_args()

    try:
        top = drop_of(arguments.top)
        panel = drop_of(arguments.panel)
    except (OSError, ValueError) as error:
        print(f"check_ir_total: {error}", file=sys.stderr)
        return 2

    total = top + panel
    verdict = "within" if total <= arguments.limit else "over"
    print(f"IR drop: top {top:.2f}% + panel {panel:.2f}% = {total:.2f}%, {verdict} the limit of {arguments.limit:.1f}%")
    return 0 if total <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
