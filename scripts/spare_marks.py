#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_marks.py  Circle drawing commands for the spare clusters
# ---------------------------------------------------------------------------

"""Usage: spare_marks.py SPARES.csv DIE_UM IMAGE_PX  (prints an ImageMagick -draw string)"""

import sys
from collections import defaultdict

table, die, pixels = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
clusters = defaultdict(list)
for line in open(table):
    if line.startswith("#") or line.startswith("instance,") or not line.strip():
        continue
    fields = line.rstrip("\n").split(",")
    clusters[(fields[4], fields[6])].append((float(fields[2]), float(fields[3])))
if not clusters:
    sys.exit(f"spare_marks: no spare in {table}")

scale = pixels / die
radius = max(3.0, 12.0 * pixels / 1600)
commands = []
for places in clusters.values():
    x = sum(p[0] for p in places) / len(places) * scale
    y = (die - sum(p[1] for p in places) / len(places)) * scale
    commands.append(f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}")
print(" ".join(commands))
