#!/usr/bin/env python3
"""Power by group from sign-off reports, as a reStructuredText table.

Each column is one sign-off report (report.json) given as LABEL=PATH. For a top level,
--top-own LABEL adds a row with the power of the level's own cells, the total less the
macros (the panels). A missing figure stops the script.
"""

import argparse
import json
import sys

GROUPS = [
    ("power_mw", "Total"),
    ("clock_power_mw", "Clock network"),
    ("sequential_power_mw", "Sequential"),
    ("combinational_power_mw", "Combinational"),
    ("macro_power_mw", "Macros"),
    ("leakage_power_mw", "Leakage, within the groups above (a top's panels are under Macros)"),
]


def figures_of(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"power_table: cannot read {path}: {error}")
    figures = report.get("figures", {})
    for key, _ in GROUPS:
        if not isinstance(figures.get(key), (int, float)):
            sys.exit(f"power_table: {path} has no figure {key}")
    return report.get("name", "?"), figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("columns", nargs="+", help="LABEL=PATH of a report.json")
    parser.add_argument("--top-own", action="append", default=[], help="label of a top-level column")
    args = parser.parse_args()

    columns = []
    for column in args.columns:
        label, separator, path = column.partition("=")
        if not separator:
            sys.exit(f"power_table: {column} is not LABEL=PATH")
        name, figures = figures_of(path)
        columns.append((label, name, figures))
    labels = [label for label, _, _ in columns]
    for label in args.top_own:
        if label not in labels:
            sys.exit(f"power_table: --top-own {label} names no column")

    rows = [(title, [f"{figures[key]:.2f}" for _, _, figures in columns]) for key, title in GROUPS]
    if args.top_own:
        rows.append(("Top's own cells (total less macros)",
                     [f"{figures['power_mw'] - figures['macro_power_mw']:.2f}" if label in args.top_own else ""
                      for label, _, figures in columns]))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - mW")
    for label, name, _ in columns:
        print(f"     - {label} ({name})")
    for title, values in rows:
        print(f"   * - {title}")
        for value in values:
            print(f"     - {value}")


if __name__ == "__main__":
    main()
