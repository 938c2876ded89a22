#!/usr/bin/env python3
"""Judge input ready and register access times of the bench runs against the interface rules.

Each log comes from tests/port_rules/port_rules_tb.sv on one bench run and must hold
the bench's pass line, READY_HELD, READY_HELD_FOUR and ACCESSES once each, and an
ACCESS or ACCESS_EXCLUDED line for every access it counted. The rules, from the
interface specification (Flow control; Register handshake):

- ready: with ENABLE at 1, no vector open at the input and fewer than five vectors
  taken still to leave both outputs, weight_in_ready is high within READY cycles of
  taking the last beam of a vector or a word that aborted one. A READY_LATE line
  of N cycles with N >= READY breaks it.
- access: an access takes ACCESS_MIN to ACCESS_MAX reg_clk cycles from reg_req
  rising to reg_ack rising, one of the top's own registers at most TOP_MAX.

The runs together must have held the ready condition with four vectors waiting,
and must have timed accesses of both kinds, or the check fails as untested.
"""
import argparse
import re
import sys

PATTERNS = {
    "late": re.compile(r"READY_LATE (\d+) at \d+"),
    "held": re.compile(r"READY_HELD (\d+)"),
    "four": re.compile(r"READY_HELD_FOUR (\d+)"),
    "total": re.compile(r"ACCESSES (\d+)"),
    "access": re.compile(r"ACCESS (top|panel) (\d+) address [0-9a-f]{4} write [01]"),
    "excluded": re.compile(r"ACCESS_EXCLUDED (core_reset|register_reset|first_after_register_reset|scan_shift)"),
}
PREFIXES = ("READY_", "ACCESS")


def read_log(path):
    lines = open(path, errors="replace").read().splitlines()
    if "BENCH PASS" not in lines:
        raise ValueError(f"{path}: the bench did not pass")
    found = {key: [] for key in PATTERNS}
    for line in lines:
        if not line.startswith(PREFIXES):
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.fullmatch(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    for key in ("held", "four", "total"):
        if len(found[key]) != 1:
            raise ValueError(f"{path}: expected one {key} line, found {len(found[key])}")
    total = int(found["total"][0][0])
    if len(found["access"]) + len(found["excluded"]) != total:
        raise ValueError(f"{path}: {len(found['access'])} timed and {len(found['excluded'])} excluded accesses, "
                         f"and the run counted {total}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--ready", type=int, default=13)
    parser.add_argument("--access-min", type=int, default=5)
    parser.add_argument("--access-max", type=int, default=8)
    parser.add_argument("--top-max", type=int, default=6)
    args = parser.parse_args()
    misses = []
    held = four = 0
    kinds = {"top": [], "panel": []}
    latest = -1
    try:
        for path in args.logs:
            found = read_log(path)
            held += int(found["held"][0][0])
            four += int(found["four"][0][0])
            for (cycles,) in found["late"]:
                latest = max(latest, int(cycles))
                if int(cycles) >= args.ready:
                    misses.append(f"{path}: ready low {cycles} cycles after the last vector or abort")
            for kind, cycles in found["access"]:
                cycles = int(cycles)
                kinds[kind].append(cycles)
                high = args.top_max if kind == "top" else args.access_max
                if not args.access_min <= cycles <= high:
                    misses.append(f"{path}: a {kind} register access took {cycles} reg_clk cycles")
    except (OSError, ValueError) as error:
        print(f"PORT RULES FAIL: {error}")
        return 1
    if four == 0 or not kinds["top"] or not kinds["panel"]:
        print(f"PORT RULES FAIL: untested: {four} cycles with four vectors waiting, "
              f"{len(kinds['top'])} top and {len(kinds['panel'])} panel accesses timed")
        return 1
    print(f"{len(args.logs)} runs: ready condition held {held} cycles ({four} with four vectors waiting), "
          f"ready high at most {latest + 1 if latest >= 0 else 0} cycles after the last vector or abort "
          f"(bound {args.ready})")
    for kind, times in kinds.items():
        print(f"{kind} register accesses: {len(times)}, {min(times)} to {max(times)} reg_clk cycles")
    if misses:
        for miss in misses[:10]:
            print(f"  {miss}")
        print(f"PORT RULES FAIL: {len(misses)} misses")
        return 1
    print("PORT RULES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
