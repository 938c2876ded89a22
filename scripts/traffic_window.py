#!/usr/bin/env python3
"""Check the power window of the traffic variants against the workload run's traffic.

tests/traffic_window/traffic_window_tb.sv runs the expander bench's workload run and
prints one line 'TRAFFIC WINDOW FROM TO' with the times in ns of the first word of
vector 8 and of the last vector on output 0, the span over which the bench measures
its 64 cycles a vector. Each --window pairs such a log with a configuration that must
take power over exactly that window ([power] from_ns and to_ns). The logs come from
different simulators running the same bench, which samples and drives the design away
from the clock edges, so all windows must be the same. The check fails on a log
without a passing bench, without exactly one window line, on a configuration whose
window differs or is missing, or on logs whose windows differ.
"""
import argparse
import re
import sys
import tomllib

WINDOW = re.compile(r"^TRAFFIC WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?)$")
TOLERANCE_NS = 0.001


def read_window(path):
    lines = open(path).read().splitlines()
    if "BENCH PASS" not in lines:
        raise ValueError(f"{path}: the bench did not pass")
    failures = [line for line in lines if line.startswith("TRAFFIC WINDOW FAIL")]
    if failures:
        raise ValueError(f"{path}: {failures[0]}")
    windows = [WINDOW.match(line) for line in lines if line.startswith("TRAFFIC WINDOW")]
    if len(windows) != 1 or windows[0] is None:
        raise ValueError(f"{path}: expected one line 'TRAFFIC WINDOW FROM TO', found {len(windows)}")
    start, end = float(windows[0].group(1)), float(windows[0].group(2))
    if end <= start:
        raise ValueError(f"{path}: the window ends at {end} ns, before it starts at {start} ns")
    return start, end


def read_config_window(path):
    with open(path, "rb") as stream:
        power = tomllib.load(stream).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        raise ValueError(f"{path}: [power] has no from_ns and to_ns")
    return float(power["from_ns"]), float(power["to_ns"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", nargs=2, action="append", required=True, metavar=("LOG", "CONFIG"),
                        help="log of traffic_window_tb on the workload run, and a configuration timed like it")
    args = parser.parse_args()
    wrong = 0
    windows = set()
    try:
        for log, config in args.window:
            start, end = read_window(log)
            windows.add((round(start, 3), round(end, 3)))
            config_start, config_end = read_config_window(config)
            same = abs(config_start - start) <= TOLERANCE_NS and abs(config_end - end) <= TOLERANCE_NS
            print(f"{log}: traffic {start:.3f} to {end:.3f} ns ({end - start:.1f} ns); "
                  f"{config}: {config_start:.3f} to {config_end:.3f} ns: {'same' if same else 'DIFFERENT'}")
            wrong += not same
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"TRAFFIC WINDOW FAIL: {error}")
        return 1
    if wrong:
        print(f"TRAFFIC WINDOW FAIL: {wrong} configuration(s) take power over another window")
        return 1
    if len(windows) != 1:
        listed = ", ".join(f"{start:.3f} to {end:.3f}" for start, end in sorted(windows))
        print(f"TRAFFIC WINDOW FAIL: the simulators give different windows: {listed} ns")
        return 1
    print("TRAFFIC WINDOW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
