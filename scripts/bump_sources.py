#!/usr/bin/env python3
"""Bump feed points for sign-off

Writes the [power] sources of signoff/fbc.toml from the feed points that the
top's power grid stage lists in build/fbc/bumps.txt (net, layer, x, y).
"""
import sys
from collections import defaultdict

bumps_path = sys.argv[1] if len(sys.argv) > 1 else "build/fbc/bumps.txt"
config_path = sys.argv[2] if len(sys.argv) > 2 else "signoff/fbc.toml"
begin = "# Bump feed points, written by scripts/bump_sources.py from the grid stage's list"
end = "# End of bump feed points"

# Read the feed points by net
points = defaultdict(list)
with open(bumps_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"bump_sources: {bumps_path}:{number}: expected net, layer, x and y")
        net, layer, x, y = fields
        points[net].append((layer, float(x), float(y)))
for net in ("VDD", "VDD_ENC", "VSS"):
    if not points[net]:
        sys.exit(f"bump_sources: no feed point for {net} in {bumps_path}")

# Replace the section between the markers, or append it
lines = [begin, "[power]"]
for net in sorted(points):
    entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
    lines.append(f"sources.{net} = [{entries}]")
lines.append(end)
text = open(config_path).read()
if begin in text:
    head, rest = text.split(begin, 1)
    tail = rest.split(end, 1)[1]
    text = head + "\n".join(lines) + tail
else:
    text = text.rstrip("\n") + "\n\n" + "\n".join(lines) + "\n"
open(config_path, "w").write(text)
print(f"bump_sources: {sum(len(v) for v in points.values())} feed points written to {config_path}")
