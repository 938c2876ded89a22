#!/usr/bin/env python3
"""Judge the bench runs made with every panel at one lane count.

tests/lanes/lanes.sv builds the bench's design with all eight panels at another
LANES than the RTL's default, and a probe bound into each panel prints
'PANEL expander_tb.dut.u_panelK.u_lanes_probe LANES N' at the start. Each log
passes when all eight panels print the lane count asked for, no line reports a
bench failure or a simulator error, and its last line is 'BENCH PASS'. Every
'FIGURE cycles_per_vector' line must give the cycles a vector asked for, and at
least one run (the workload run) must print it. The number of logs must be the
number of bench runs.
"""
import argparse
import re
import sys

PROBE = re.compile(r"PANEL expander_tb\.dut\.u_panel([0-7])\.u_lanes_probe LANES (\d+)")
FIGURE = re.compile(r"FIGURE cycles_per_vector (\d+)")
PANELS = 8


def judge(path, lanes, vector_cycles):
    """Return the faults of one log and the cycles a vector that it printed."""
    faults = []
    lines = [line.rstrip() for line in open(path, errors="replace").read().splitlines()]
    built = {}
    figures = []
    for line in lines:
        probe = PROBE.fullmatch(line)
        if probe:
            panel = int(probe.group(1))
            if panel in built:
                faults.append(f"panel {panel} printed its lane count twice")
            built[panel] = int(probe.group(2))
            continue
        if line.startswith("PANEL "):
            faults.append(f"unparsed probe line '{line}'")
        figure = FIGURE.fullmatch(line)
        if figure:
            figures.append(int(figure.group(1)))
        elif line.startswith("FIGURE cycles_per_vector"):
            faults.append(f"unparsed figure line '{line}'")
        if line.startswith("BENCH FAIL") or line.startswith("ERROR"):
            faults.append(f"failure: {line}")
    missing = [panel for panel in range(PANELS) if panel not in built]
    if missing:
        faults.append(f"no lane count from panel(s) {', '.join(map(str, missing))}")
    wrong = {panel: count for panel, count in built.items() if count != lanes}
    if wrong:
        faults.append(
            "built at another lane count: " + ", ".join(f"panel {p} LANES {c}" for p, c in sorted(wrong.items())))
    for figure in figures:
        if figure != vector_cycles:
            faults.append(f"{figure} cycles a vector, expected {vector_cycles}")
    last = next((line for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        faults.append(f"last line is '{last}', not 'BENCH PASS'")
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, required=True, help="lane count that every panel must be built with")
    parser.add_argument("--vector-cycles", type=int, required=True, help="cycles a vector of the workload run")
    parser.add_argument("--runs", type=int, required=True, help="number of bench runs, one log each")
    parser.add_argument("logs", nargs="*", help="simulator logs, one a bench run")
    args = parser.parse_args()

    failed = False
    if len(args.logs) != args.runs or not args.logs:
        print(f"LANES {args.lanes}: {len(args.logs)} logs for {args.runs} bench runs")
        failed = True
    printed = []
    for path in args.logs:
        try:
            faults, figures = judge(path, args.lanes, args.vector_cycles)
        except OSError as error:
            faults, figures = [str(error)], []
        printed += figures
        if faults:
            failed = True
            print(f"{path}: FAIL")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  and {len(faults) - 10} more")
        else:
            cycles = f", {figures[0]} cycles a vector" if figures else ""
            print(f"{path}: {PANELS} panels at LANES {args.lanes}, BENCH PASS{cycles}")
    if not printed:
        print(f"LANES {args.lanes}: no run printed its cycles a vector")
        failed = True
    print(f"LANES {args.lanes} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
