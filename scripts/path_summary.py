#!/usr/bin/env python3
"""Path summary of a timing report."""
import re
import sys

report = open(sys.argv[1]).read()
paths = report.split("Startpoint: ")[1:]
if not paths:
    sys.exit("path_summary: no paths in " + sys.argv[1])
print(f"{'slack':>8}  {'depth':>5}  {'startpoint':<48}  endpoint")
for path in paths:
    start = path.split()[0]
    end = re.search(r"Endpoint: (\S+)", path).group(1)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path)
    if not slack:
        sys.exit("path_summary: a path without slack, ending at " + end)
    cells = re.findall(r"^\s.*\s[\^v] (\S+)/\S+ \((\S+)\)", path, re.M)
    # Count the combinational cells between the launching register and the endpoint
    depth = max(0, len({name for name, _ in cells}) - 1)
    print(f"{float(slack.group(1)):8.1f}  {depth:5d}  {start:<48}  {end}")
