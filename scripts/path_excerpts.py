#!/usr/bin/env python3
"""Short excerpts of the first paths of timing reports in OpenSTA's format.

usage: path_excerpts.py UNIT COUNT TITLE REPORT [TITLE REPORT ...]

UNIT is the time unit of the reports, ns or ps; excerpts are in ps.
"""

import re
import sys

STAGE = re.compile(r"([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        kind = re.search(r"Path Type: (\w+)", block).group(1)
        launch = block.split("data arrival time")[0]
        stages = []
        clock_done = False
        for line in launch.splitlines():
            match = STAGE.search(line)
            if not match:
                continue
            delay, pin, cell = match.groups()
            if pin.endswith(("/CLK", "/clk")) or pin == "clk":
                clock_done = pin != "clk"
                continue
            if clock_done and not pin.startswith(end + "/"):
                stages.append((float(delay), pin, cell))
        slack = [m for m in (SLACK.match(l) for l in block.splitlines()) if m]
        if not slack:
            raise SystemExit(f"path_excerpts: no slack for the path from {start}")
        yield start, end, kind, stages, float(slack[0].group(1))


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0 or sys.argv[1] not in ("ns", "ps"):
        raise SystemExit(__doc__)
    scale = 1000.0 if sys.argv[1] == "ns" else 1.0
    count = int(sys.argv[2])
    for title, report in zip(sys.argv[3::2], sys.argv[4::2]):
        with open(report) as source:
            found = list(paths(source.read()))[:count]
        if len(found) < count:
            raise SystemExit(f"path_excerpts: {report} holds {len(found)} paths, not {count}")
        print(title)
        print()
        for start, end, kind, stages, slack in found:
            main_stages = sorted(stages, reverse=True)[:3]
            named = ", ".join(f"{cell} {delay * scale:.1f}" for delay, pin, cell in main_stages)
            print(f"- {slack * scale:+.1f} ps, {start} to {end}, {len(stages)} stages; largest: {named}")
        print()


if __name__ == "__main__":
    main()
