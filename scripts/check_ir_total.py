#!/usr/bin/env python3
"""Static IR drop of the top and of a panel added together, against the specification's 3%.

The drops of the two levels add, because a panel's cells see the top's drop at the
panel's supply pins plus the panel's own. Each level's figure comes from the
report.json of its sign-off run, whole or of the power and drop checks alone.
"""

import argparse
import json
import sys


def figure_of(path, name):
    with open(path) as stream:
        report = json.load(stream)
    figure = report.get("figures", {}).get(name)
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no {name} figure")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top level's report.json")
    parser.add_argument("--panel", required=True, help="the panel's report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply")
    parser.add_argument("--panels", type=int, default=0,
                        help="also require the top's macro power to be this many times the panel's power")
    arguments = parser.parse_args()

    try:
        top = figure_of(arguments.top, "ir_drop_pct")
        panel = figure_of(arguments.panel, "ir_drop_pct")
        if arguments.panels:
            macros = figure_of(arguments.top, "macro_power_mw")
            panel_power = figure_of(arguments.panel, "power_mw")
    except (OSError, ValueError) as error:
        print(f"check_ir_total: {error}", file=sys.stderr)
        return 2

    # The top's drop must rest on the panels' power of the same pair of runs.
    if arguments.panels:
        expected = arguments.panels * panel_power
        print(f"Panels at the top: {macros:.2f} mW, against {arguments.panels} x {panel_power:.3f} = {expected:.2f} mW")
        if abs(macros - expected) > 0.01 * expected:
            print("FAILED the top's run counts the panels at another power than the panel's run")
            return 1

    total = top + panel
    verdict = "within" if total <= arguments.limit else "over"
    print(f"IR drop: top {top:.2f}% + panel {panel:.2f}% = {total:.2f}%, {verdict} the limit of {arguments.limit:.1f}%")
    return 0 if total <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
