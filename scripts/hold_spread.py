#!/usr/bin/env python3
"""Compares hold slack end by end between two extractions of one layout.

usage: hold_spread.py FLOW_LIST SIGNOFF_LIST BELOW_PS
"""

import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            name, slack = line.split()
            slacks[name] = float(slack)
    return slacks


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    flow = read(sys.argv[1])
    signoff = read(sys.argv[2])
    below = float(sys.argv[3])
    if set(flow) != set(signoff):
        raise SystemExit("hold_spread: the two lists time different ends")
    ends = [name for name in flow if min(flow[name], signoff[name]) < below]
    if not ends:
        raise SystemExit(f"hold_spread: no end under {below} ps")
    differences = sorted(signoff[name] - flow[name] for name in ends)
    worst = min(ends, key=lambda name: signoff[name] - flow[name])
    print(f"{len(ends)} of {len(flow)} ends under {below:g} ps in either extraction")
    print(f"sign-off less flow: {differences[0]:+.2f} to {differences[-1]:+.2f} ps, "
          f"mean {statistics.mean(differences):+.2f}, 0.1% below {differences[len(differences) // 1000]:+.2f}")
    print(f"most worse at sign-off: {worst}, {flow[worst]:.2f} ps in the flow, {signoff[worst]:.2f} ps at sign-off")
    print(f"worst end: flow {min(flow.values()):.2f} ps, sign-off {min(signoff.values()):.2f} ps")


if __name__ == "__main__":
    main()
