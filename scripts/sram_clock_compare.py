#!/usr/bin/env python3
"""Compare the SRAM clock pins of two designs, flat, at every corner.

Reads the logs of scripts/sram_clock.tcl for a reference design and a changed one at
each corner. Every SRAM clock pin of the changed design must arrive within --limit-ps of
the reference at every corner, every clock gate's enable must meet its setup check at
the slow corner, and every SRAM input must meet hold at the fast corner.
"""

import argparse
import re
import sys

LINE = re.compile(
    r"^SRAM (?P<name>\S+) arrival (?P<arrival>-?[\d.]+) hold (?P<hold>-?[\d.]+) gate "
    r"(?:none|(?P<gate>\S+) clock (?P<clock>-?[\d.]+) enable_setup (?P<setup>-?[\d.]+))$")
COUNT = re.compile(r"^SRAM clock pins at (\w+): (\d+)$")


def read_log(path, corner):
    pins = {}
    counted = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line.startswith("SRAM "):
                continue
            match = LINE.match(line)
            if match:
                pins[match["name"]] = match.groupdict()
                continue
            match = COUNT.match(line)
            if match and match[1] == corner:
                counted = int(match[2])
                continue
            sys.exit(f"{path}: unparsed line: {line}")
    if counted is None:
        sys.exit(f"{path}: no closing count line for corner {corner}; the run did not finish")
    if counted != len(pins) or counted == 0:
        sys.exit(f"{path}: {len(pins)} SRAM lines against a count of {counted}")
    return pins


def position(name):
    """The SRAM's place in its panel, without the panel (u_beam_buffer/u_bank0)."""
    parts = name.split("/")
    return "/".join(parts[1:-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="log pattern with {corner}")
    parser.add_argument("--changed", required=True, help="log pattern with {corner}")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--limit-ps", type=float, default=5.0)
    args = parser.parse_args()

    failures = []
    rows = []
    for corner in args.corners:
        reference = read_log(args.reference.format(corner=corner), corner)
        changed = read_log(args.changed.format(corner=corner), corner)
        if set(reference) != set(changed):
            failures.append(f"{corner}: the designs hold different SRAMs")
            continue

        by_position = {}
        for name in sorted(changed):
            before = float(reference[name]["arrival"])
            after = float(changed[name]["arrival"])
            delta = after - before
            if abs(delta) > args.limit_ps:
                failures.append(f"{corner} {name}: {before:.2f} -> {after:.2f} ps ({delta:+.2f})")
            if changed[name]["gate"] is None:
                failures.append(f"{corner} {name}: no clock gate in the changed design")
                continue
            setup = float(changed[name]["setup"])
            hold = float(changed[name]["hold"])
            if corner == "SS" and setup < 0:
                failures.append(f"SS {name}: enable setup slack {setup:.2f} ps")
            if corner == "FF" and hold < 0:
                failures.append(f"FF {name}: input hold slack {hold:.2f} ps")
            entry = by_position.setdefault(position(name), [])
            entry.append((before, after, delta, float(changed[name]["clock"]), setup,
                          float(reference[name]["hold"]), hold, changed[name]["gate"]))

        for place, entries in sorted(by_position.items()):
            deltas = [entry[2] for entry in entries]
            leads = [entry[1] - entry[3] for entry in entries]
            rows.append((corner, place, entries[0][7], min(entry[0] for entry in entries),
                         max(entry[0] for entry in entries), min(deltas), max(deltas), min(leads),
                         max(leads), min(entry[4] for entry in entries),
                         min(entry[5] for entry in entries), min(entry[6] for entry in entries)))

    print(f"{'corner':6} {'SRAM':22} {'gate cell':20} {'reference ps':>15} {'change ps':>15} "
          f"{'gate lead ps':>13} {'enable setup':>12} {'hold before':>11} {'hold after':>10}")
    for row in rows:
        corner, place, gate, low, high, least, most, lead_low, lead_high, setup, hold_before, hold_after = row
        print(f"{corner:6} {place:22} {gate:20} {low:7.1f}-{high:7.1f} {least:+7.2f}/{most:+7.2f} "
              f"{lead_low:6.1f}-{lead_high:6.1f} {setup:12.1f} {hold_before:11.1f} {hold_after:10.1f}")

    for failure in failures:
        print(f"FAILED {failure}")
    if failures:
        sys.exit(1)
    print(f"SRAM clock pins: every pin within {args.limit_ps:.1f} ps of the reference at "
          f"{', '.join(args.corners)}, every enable meets setup at SS, every input meets hold at FF")


if __name__ == "__main__":
    main()
