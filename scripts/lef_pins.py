#!/usr/bin/env python3
"""Compare the signal pins of two LEF views of one macro: name, direction, layer and shapes."""
import re
import sys


def signal_pins(path):
    pins = {}
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^  PIN (\S+)$", line)
            if match:
                name, lines = match.group(1), []
            elif name and re.match(r"^  END ", line):
                if not any(re.match(r"^    USE (POWER|GROUND) ;", text) for text in lines):
                    pins[name] = [" ".join(text.split()) for text in lines]
                name = None
            elif name:
                lines.append(line)
    return pins


reference, other = signal_pins(sys.argv[1]), signal_pins(sys.argv[2])
failures = [f"{name}: missing in {sys.argv[2]}" for name in sorted(set(reference) - set(other))]
failures += [f"{name}: not in {sys.argv[1]}" for name in sorted(set(other) - set(reference))]
failures += [f"{name}: shapes differ" for name in sorted(set(reference) & set(other)) if reference[name] != other[name]]
if not reference:
    failures.append(f"no signal pin in {sys.argv[1]}")
for failure in failures[:10]:
    print(f"FAIL {failure}")
if len(failures) > 10:
    print(f"FAIL and {len(failures) - 10} more")
print(f"signal pins: {len(reference)} in {sys.argv[1]}, {len(other)} in {sys.argv[2]}, {len(failures)} differences")
sys.exit(1 if failures else 0)
