#!/usr/bin/env python3
"""Compare the register accesses of one bench run in two simulators.

tests/reg_access/reg_access_tb.sv prints a line 'ACCESS N address A write W request
cycle C acknowledge cycle D' for every register access of the run, and 'ACCESSES N'
at its end. Both logs must come from a passing bench, hold the same number of accesses
as their last line states, and agree line by line, so that every access starts and
ends in the same reg_clk cycle in both simulators.
"""
import argparse
import sys

ACCESS = "ACCESS "
TOTAL = "ACCESSES "


def read_accesses(path):
    lines = open(path, errors="replace").read().splitlines()
    if "BENCH PASS" not in lines:
        raise ValueError(f"{path}: the bench did not pass")
    totals = [line for line in lines if line.startswith(TOTAL)]
    if len(totals) != 1:
        raise ValueError(f"{path}: expected one line '{TOTAL}N', found {len(totals)}")
    accesses = [line for line in lines if line.startswith(ACCESS)]
    if len(accesses) != int(totals[0].split()[1]) or not accesses:
        raise ValueError(f"{path}: {len(accesses)} access lines, and the run counted {totals[0].split()[1]}")
    return accesses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="log of reg_access_tb in one simulator")
    parser.add_argument("second", help="log of the same run in another simulator")
    args = parser.parse_args()
    try:
        first = read_accesses(args.first)
        second = read_accesses(args.second)
    except (OSError, ValueError) as error:
        print(f"ACCESS CYCLES FAIL: {error}")
        return 1
    differing = [index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]]
    if len(first) != len(second) or differing:
        print(f"ACCESS CYCLES FAIL: {len(first)} and {len(second)} accesses, {len(differing)} of them in other cycles")
        if differing:
            print(f"  first: {first[differing[0]]}")
            print(f"  second: {second[differing[0]]}")
        return 1
    print(f"{len(first)} accesses in the same cycles: {first[-1]}")
    print("ACCESS CYCLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
